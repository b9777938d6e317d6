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
# and the second fails on its two throughput checks alone, the rate over
# the run and the drift of the tiles after the boundary.
.PHONY: bench-stall-test

bench-stall-test:
	@cd $(BENCH_ROOT) && mkdir -p $(BENCH_BUILD)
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
	    && grep -q '^BENCH FAIL: 2 checks failed' $(BENCH_BUILD)/stall.log && [ "$$checks" -eq 2 ] \
	    && grep -q 'BENCH FAIL at .*: workload: throughput' $(BENCH_BUILD)/stall.log \
	    && grep -q 'BENCH FAIL at .*: workload: time lost' $(BENCH_BUILD)/stall.log; then \
	    span_none=$$(sed -n 's/^workload: \([0-9]*\) cycles for .*/\1/p' $(BENCH_BUILD)/stall_none.log); \
	    span_stall=$$(sed -n 's/^workload: \([0-9]*\) cycles for .*/\1/p' $(BENCH_BUILD)/stall.log); \
	    echo "stalled:   span longer by $$((span_stall - span_none)) cycles"; \
	    echo "bench-stall-test: PASS, $(BENCH_STALL_PERIODS) lost periods fail both throughput checks"; \
	else \
	    echo "bench-stall-test: FAIL, the stalled workload did not fail on both throughput checks alone (see $(BENCH_BUILD)/stall.log)"; \
	    exit 1; \
	fi

# ==================================================================
# Bench runs of design.json
# ==================================================================

# Every plusargs entry of design.json, named as the sign-off names it and
# given the first clock's period last, as the sign-off does. The seconds
# are those of the simulator command, its build included.
BENCH_RUN_LIST = python3 -c 'import json; bench = json.load(open("design.json"))["bench"]; \
                 print("\n".join(bench["plusargs"]))'
BENCH_PERIOD   = python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])'

.PHONY: bench-runs

bench-runs:
	@cd $(BENCH_ROOT) && mkdir -p $(BENCH_BUILD)/runs_k$(SLOTS)
	@cd $(BENCH_ROOT) && for file in $(BENCH_FILES); do echo $$file; done > $(BENCH_BUILD)/runs_k$(SLOTS).f
	@cd $(BENCH_ROOT) && $(BENCH_RUN_LIST) > $(BENCH_BUILD)/runs_k$(SLOTS)/plusargs.txt
	@cd $(BENCH_ROOT) && period=$$($(BENCH_PERIOD)); runs=0; failed=0; \
	while read -r plusargs <&3; do \
	    name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	    log=$(BENCH_BUILD)/runs_k$(SLOTS)/$$name.log; \
	    start=$$(date +%s%N); \
	    $(call SIM_CMD,$(BENCH_BUILD)/runs_k$(SLOTS).f,cbf_tb,1) $$plusargs +period_ns=$$period \
	        < /dev/null > "$$log" 2>&1; \
	    status=$$?; \
	    milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    figures=$$(sed -n 's/^FIGURE //p' "$$log" | paste -s -d ' ' -); \
	    runs=$$((runs + 1)); \
	    verdict=PASS; \
	    if [ $$status -ne 0 ] || [ "$$(tail -n 1 "$$log")" != "BENCH PASS" ] \
	        || grep -q 'BENCH FAIL' "$$log"; then \
	        verdict=FAIL; failed=$$((failed + 1)); \
	    fi; \
	    line=$$(printf '%-32s %-4s %4d.%01d s' "$$name" $$verdict $$((milliseconds / 1000)) \
	        $$((milliseconds % 1000 / 100))); \
	    [ -z "$$figures" ] || line="$$line  $$figures"; \
	    [ $$verdict = PASS ] || line="$$line  log $$log"; \
	    echo "$$line"; \
	done 3< $(BENCH_BUILD)/runs_k$(SLOTS)/plusargs.txt; \
	echo "bench-runs: $$runs runs at K=$(SLOTS), $$failed failed"; \
	test $$runs -gt 0 && test $$failed -eq 0

# ==================================================================
# One bench run
# ==================================================================

# make SLOTS=3 bench-test BENCH_TEST="+test=four_empty_runs" runs one
# entry at the first clock's period and prints its case lines and verdict.
BENCH_TEST ?= +test=workload

.PHONY: bench-test

bench-test:
	@cd $(BENCH_ROOT) && mkdir -p $(BENCH_BUILD)
	@cd $(BENCH_ROOT) && for file in $(BENCH_FILES); do echo $$file; done > $(BENCH_BUILD)/test_k$(SLOTS).f
	@cd $(BENCH_ROOT) && name=$$(echo "$(BENCH_TEST)" | sed 's/^+//; s/ +/,/g'); \
	log=$(BENCH_BUILD)/test_k$(SLOTS)_$$name.log; \
	$(call SIM_CMD,$(BENCH_BUILD)/test_k$(SLOTS).f,cbf_tb,1) $(BENCH_TEST) +period_ns=$$($(BENCH_PERIOD)) \
	    < /dev/null > "$$log" 2>&1; \
	status=$$?; \
	grep -E '^[a-z_0-9]+: |^FIGURE|^BENCH' "$$log"; \
	test $$status -eq 0 && [ "$$(tail -n 1 "$$log")" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$$log"

# ==================================================================
# Runs of empty soundings beyond K + 1
# ==================================================================

# Runs of four, five and eight empty soundings lose step periods, which
# the specification allows. The case is checked bit-exact, and its
# throughput and drift are printed only.
.PHONY: bench-empty-report

bench-empty-report:
	@cd $(BENCH_ROOT) && mkdir -p $(BENCH_BUILD)
	@cd $(BENCH_ROOT) && for file in $(BENCH_FILES); do echo $$file; done > $(BENCH_BUILD)/empty_report.f
	@cd $(BENCH_ROOT) && \
	$(call SIM_CMD,$(BENCH_BUILD)/empty_report.f,cbf_tb,1) +test=long_empty_runs \
	    > $(BENCH_BUILD)/empty_report_k$(SLOTS).log 2>&1; \
	status=$$?; \
	grep -E '^long_empty_runs: ' $(BENCH_BUILD)/empty_report_k$(SLOTS).log; \
	test $$status -eq 0 && [ "$$(tail -n 1 $(BENCH_BUILD)/empty_report_k$(SLOTS).log)" = "BENCH PASS" ]
