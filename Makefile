# ------------------------------------------------------------------
# Makefile  Torrevieja-CBF build, tests and layout
# ------------------------------------------------------------------

.DEFAULT_GOAL := ci

# Groups in flight (K) of the simulation targets: make SLOTS=3 unit bench-runs
# builds the benches at K = 3 through the design define CBF_SLOTS. The
# default, 2, is the released design, and the flow builds only that.
SLOTS        ?= 2
SLOTS_DEFINE  = $(if $(filter-out 2,$(SLOTS)),+define+CBF_SLOTS=$(SLOTS))

include flow/flow.mk
include flow/reports.mk
include flow/handoff.mk
-include tests/unit/unit.mk
-include tests/unit/cordic.mk
-include tests/unit/engine.mk
-include tests/unit/gram.mk
-include tests/unit/feedback.mk
-include scripts/checks.mk
-include tests/tb/bench.mk

# ==================================================================
# Model and unit benches
# ==================================================================

.PHONY: model-test vectors unit

model-test:
	python3 model/test_model.py

# The vectors are generated files: regenerate and compare
vectors:
	python3 model/gen_cases.py build/cases
	diff -r -q build/cases tests/cases

unit: unit-infra unit-cordic unit-engine unit-gram unit-feedback
