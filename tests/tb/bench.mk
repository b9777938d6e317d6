# ------------------------------------------------------------------
# bench.mk  Top-level testbench self-tests
# ------------------------------------------------------------------

BENCH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

ifndef SIM_CMD
include $(BENCH_ROOT)/tools/sim.mk
endif

BENCH_BUILD          = build/bench
BENCH_RTL            = $(shell cd $(BENCH_ROOT) && python3 scripts/design_files.py --list)
BENCH_FILES          = $(BENCH_RTL) tests/models/*.sv tests/tb/cbf_tb.sv
BENCH_STALL_PERIODS ?= 20

# ==================================================================
# Throughput check on lost step periods
# ==================================================================

# The workload runs twice, as it is and with step periods lost at its
# first sounding boundary. The target passes when the first run passes
# and the second fails on throughput alone.
.PHONY: bench-stall-test

bench-stall-test:
	@mkdir -p $(BENCH_ROOT)/$(BENCH_BUILD)
	@cd $(BENCH_ROOT) && { echo '+define+CBF_BENCH_STALL'; \
	    for file in $(BENCH_FILES); do echo $$file; done; } > $(BENCH_BUILD)/stall.f
	@cd $(BENCH_ROOT) && \
	$(call SIM_CMD,$(BENCH_BUILD)/stall.f,cbf_tb,1) +test=workload \
	    > $(BENCH_BUILD)/stall_none.log 2>&1; \
	status=$$?; \
	grep -E '^(workload|FIGURE)' $(BENCH_BUILD)/stall_none.log | sed 's/^/as it is:  /'; \
	if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(BENCH_BUILD)/stall_none.log; then \
	    echo "bench-stall-test: FAIL, the workload without a stall did not pass (see $(BENCH_BUILD)/stall_none.log)"; \
	    exit 1; \
	fi
	@cd $(BENCH_ROOT) && \
	$(call SIM_CMD,$(BENCH_BUILD)/stall.f,cbf_tb,1) +test=workload +stall_periods=$(BENCH_STALL_PERIODS) \
	    > $(BENCH_BUILD)/stall.log 2>&1; \
	status=$$?; \
	grep -E '^(stall|workload|FIGURE)' $(BENCH_BUILD)/stall.log | sed 's/^/stalled:   /'; \
	checks=$$(grep -c 'BENCH FAIL at' $(BENCH_BUILD)/stall.log); \
	if [ $$status -ne 0 ] && grep -q '^stall: ' $(BENCH_BUILD)/stall.log \
	    && grep -q '^BENCH FAIL: 1 checks failed' $(BENCH_BUILD)/stall.log \
	    && [ "$$checks" -eq 1 ] && grep -q 'BENCH FAIL at .*: workload: throughput' $(BENCH_BUILD)/stall.log; then \
	    span_none=$$(sed -n 's/^workload: \([0-9]*\) cycles for .*/\1/p' $(BENCH_BUILD)/stall_none.log); \
	    span_stall=$$(sed -n 's/^workload: \([0-9]*\) cycles for .*/\1/p' $(BENCH_BUILD)/stall.log); \
	    echo "stalled:   span longer by $$((span_stall - span_none)) cycles"; \
	    echo "bench-stall-test: PASS, $(BENCH_STALL_PERIODS) lost periods fail the throughput check"; \
	else \
	    echo "bench-stall-test: FAIL, the stalled workload did not fail on throughput alone (see $(BENCH_BUILD)/stall.log)"; \
	    exit 1; \
	fi
