# ------------------------------------------------------------------
# eco.mk  Patched copy of the RTL and testbench, and its benches
# ------------------------------------------------------------------

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

ifndef SIM_CMD
include $(ECO_ROOT)/tools/sim.mk
endif

# The frozen design keeps rtl/ and tests/ as they are. Make copies them
# into the build folder and applies the change there.
ECO_PATCH  = eco/report_events.patch
ECO_SOURCE = build/eco/src
ECO_BUILD  = build/eco

.PHONY: eco-source eco-bench-test

eco-source: $(ECO_SOURCE)/applied

$(ECO_BUILD)/source.sha: flow_always
	@mkdir -p $(dir $@)
	@cat rtl/*.sv tests/tb/*.sv $(ECO_PATCH) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $(notdir $@)"; fi

$(ECO_SOURCE)/applied: $(ECO_BUILD)/source.sha
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl $(ECO_SOURCE)/rtl
	cp -r tests/tb $(ECO_SOURCE)/tests/tb
	cd $(ECO_SOURCE) && patch -p1 --forward --no-backup-if-mismatch < $(abspath $(ECO_PATCH))
	touch $@

# ==================================================================
# Patched testbench on the released and the patched RTL
# ==================================================================

# The cut report runs alone: on the RTL of release 2.1 it must fail on
# the done bit that the cut report raised, and on the patched RTL it
# must pass, as must the compute reset run that holds it.
ECO_BENCH_RUN   = +test=cut_report +seed=4
ECO_BENCH_RESET = +test=reset_compute +seed=4
ECO_BENCH_BUILD = $(ECO_BUILD)/bench
ECO_PERIOD      = 1.041

eco-bench-test: eco-source
	mkdir -p $(ECO_BENCH_BUILD)
	{ python3 scripts/design_files.py --list | tr ' ' '\n'; ls tests/models/*.sv; \
	  echo $(ECO_SOURCE)/tests/tb/cbf_tb.sv; } > $(ECO_BENCH_BUILD)/released.f
	{ python3 scripts/design_files.py --design design_eco.json --list | tr ' ' '\n'; ls tests/models/*.sv; \
	  echo $(ECO_SOURCE)/tests/tb/cbf_tb.sv; } > $(ECO_BENCH_BUILD)/patched.f
	$(call SIM_CMD,$(ECO_BENCH_BUILD)/released.f,cbf_tb,1) $(ECO_BENCH_RUN) +period_ns=$(ECO_PERIOD) \
	    > $(ECO_BENCH_BUILD)/released.log 2>&1; \
	    status=$$?; grep -E '^cut report|IRQ_STATUS bit 0 set|^BENCH' $(ECO_BENCH_BUILD)/released.log | head -5; \
	    test $$status -ne 0 && grep -q 'IRQ_STATUS bit 0 set with no event behind it' $(ECO_BENCH_BUILD)/released.log \
	    || { echo "eco-bench-test: FAIL, the patched bench did not fail on the released RTL's done bit"; exit 1; }
	$(call SIM_CMD,$(ECO_BENCH_BUILD)/patched.f,cbf_tb,1) $(ECO_BENCH_RUN) +period_ns=$(ECO_PERIOD) \
	    > $(ECO_BENCH_BUILD)/patched.log 2>&1; \
	    status=$$?; grep -E '^cut report|^BENCH' $(ECO_BENCH_BUILD)/patched.log | head -5; \
	    test $$status -eq 0 && grep -qx 'BENCH PASS' $(ECO_BENCH_BUILD)/patched.log \
	    || { echo "eco-bench-test: FAIL, the patched bench did not pass on the patched RTL"; exit 1; }
	$(call SIM_CMD,$(ECO_BENCH_BUILD)/patched.f,cbf_tb,1) $(ECO_BENCH_RESET) +period_ns=$(ECO_PERIOD) \
	    > $(ECO_BENCH_BUILD)/patched_reset_compute.log 2>&1; \
	    status=$$?; grep -E '^cut report|^BENCH' $(ECO_BENCH_BUILD)/patched_reset_compute.log | head -5; \
	    test $$status -eq 0 && grep -qx 'BENCH PASS' $(ECO_BENCH_BUILD)/patched_reset_compute.log \
	    || { echo "eco-bench-test: FAIL, the compute reset run did not pass on the patched RTL"; exit 1; }
	@echo "eco-bench-test: PASS, the cut report fails the released RTL and passes the patched one"
