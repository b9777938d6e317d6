# ------------------------------------------------------------------
# unit.mk  Report stream unit testbench on the patched RTL
# ------------------------------------------------------------------

ECO_UNIT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

ifndef SIM_CMD
include $(ECO_UNIT_ROOT)/tools/sim.mk
endif

ECO_UNIT_FILES    = eco/unit/report_stream.f
ECO_UNIT_BENCH    = cbf_report_stream_tb
ECO_UNIT_BUILD    = build/eco/unit
ECO_UNIT_RELEASED = $(ECO_UNIT_BUILD)/released.f
ECO_UNIT_SEEDS   ?= 1 2 3

# Verilator starts every register at a random value.
ECO_UNIT_VERILATOR       ?= verilator
ECO_UNIT_VERILATOR_FLAGS  = --binary --timing --timescale 1ps/1ps -Wno-INITIALDLY \
                            --x-initial unique --x-assign unique -j 4
ECO_UNIT_VERILATOR_RUN    = +verilator+rand+reset+2 +verilator+seed+

# The released RTL raises its events at the summary beat. These cases
# must fail on it with the done event at a summary beat, and the others
# must pass, because their reports end at the summary beat.
ECO_UNIT_MUST_FAIL = event_point traffic last_beat_backpressure reset_in_deltas reset_after_last fabric_reset
ECO_UNIT_MUST_PASS = reset_beat empty_sounding

.PHONY: eco-unit eco-unit-test eco-unit-verilator

# ==================================================================
# Patched RTL
# ==================================================================

# A run passes on exit status 0 with the line UNIT PASS.
# $(1) run name, $(2) command
define eco_unit_loop
	@mkdir -p $(ECO_UNIT_ROOT)/$(ECO_UNIT_BUILD)
	@cd $(ECO_UNIT_ROOT) && failed=0; \
	for seed in $(ECO_UNIT_SEEDS); do \
	  log=$(ECO_UNIT_BUILD)/$(1)-$$seed.log; \
	  start=$$(date +%s%N); \
	  $(2) +seed=$$seed > $$log 2>&1; \
	  status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ $$status -eq 0 ] && grep -qx 'UNIT PASS' $$log; then \
	    echo "pass  $(1)  seed $$seed  $$(grep -E '^beats checked' $$log)  $$milliseconds ms"; \
	  else \
	    echo "FAIL  $(1)  seed $$seed  exit status $$status  see $$log"; \
	    grep -m 5 '^UNIT FAIL' $$log; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
endef

eco-unit: eco-source
	$(call eco_unit_loop,patched,$(call SIM_CMD,$(ECO_UNIT_FILES),$(ECO_UNIT_BENCH),$$seed))

eco-unit-verilator: eco-source
	@mkdir -p $(ECO_UNIT_ROOT)/$(ECO_UNIT_BUILD)/verilator
	@cd $(ECO_UNIT_ROOT) && $(ECO_UNIT_VERILATOR) $(ECO_UNIT_VERILATOR_FLAGS) \
	  --Mdir $(ECO_UNIT_BUILD)/verilator -f $(ECO_UNIT_FILES) --top-module $(ECO_UNIT_BENCH) \
	  -o $(ECO_UNIT_BENCH) > $(ECO_UNIT_BUILD)/verilator/build.log 2>&1 \
	  || { tail -20 $(ECO_UNIT_BUILD)/verilator/build.log; exit 1; }
	$(call eco_unit_loop,verilator,$(ECO_UNIT_BUILD)/verilator/$(ECO_UNIT_BENCH) $(ECO_UNIT_VERILATOR_RUN)$$seed)

# ==================================================================
# Checks seen to fail on the released RTL
# ==================================================================

# The bench runs once on rtl/ and must end non-zero, after its last
# case, with the failure lines listed above.
eco-unit-test:
	@mkdir -p $(ECO_UNIT_ROOT)/$(ECO_UNIT_BUILD)
	@cd $(ECO_UNIT_ROOT) && sed -e '/^\/\//d' -e 's|^build/eco/src/rtl/|rtl/|' $(ECO_UNIT_FILES) > $(ECO_UNIT_RELEASED)
	@cd $(ECO_UNIT_ROOT) && log=$(ECO_UNIT_BUILD)/released-1.log; \
	start=$$(date +%s%N); \
	$(call SIM_CMD,$(ECO_UNIT_RELEASED),$(ECO_UNIT_BENCH),1) +seed=1 > $$log 2>&1; \
	status=$$?; \
	milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	echo "released RTL  seed 1  exit status $$status  $$milliseconds ms"; \
	echo "failed cases: $$(grep -o '^UNIT FAIL: [a-z_]*' $$log | sed 's/^UNIT FAIL: //' | sort -u | tr '\n' ' ')"; \
	failed=0; \
	if [ $$status -eq 0 ]; then \
	  echo "MISS  the bench passed the released RTL  see $$log"; \
	  failed=1; \
	fi; \
	if ! grep -q '^beats checked' $$log; then \
	  echo "MISS  the run ended before its last case  see $$log"; \
	  failed=1; \
	fi; \
	for case in $(ECO_UNIT_MUST_FAIL); do \
	  line=$$(grep -m 1 "^UNIT FAIL: $$case: done raised after the summary beat of report" $$log); \
	  if [ -n "$$line" ]; then \
	    echo "seen  $$line"; \
	  else \
	    echo "MISS  $$case  did not fail on the done event at a summary beat  see $$log"; \
	    failed=1; \
	  fi; \
	done; \
	for case in $(ECO_UNIT_MUST_PASS); do \
	  if grep -q "^UNIT FAIL: $$case: " $$log; then \
	    echo "MISS  $$case  failed on the released RTL  see $$log"; \
	    failed=1; \
	  else \
	    echo "pass  $$case  as on the patched RTL"; \
	  fi; \
	done; \
	exit $$failed
