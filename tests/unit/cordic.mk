# ------------------------------------------------------------------
# cordic.mk  Angle-unit and rotation-lane unit testbenches
# ------------------------------------------------------------------

CORDIC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

ifndef SIM_CMD
include $(CORDIC_ROOT)/tools/sim.mk
endif

CORDIC_FILES    = tests/unit/cordic.f
CORDIC_BUILD    = build/unit/cordic
CORDIC_SEEDS   ?= 1 2 3
CORDIC_PYTHON  ?= python3

# Bench and the vector file it reads
CORDIC_BENCHES  = cbf_angle_unit_tb:angle_vectors.txt \
                  cbf_rotation_lane_tb:lane_vectors.txt

# Verilator starts every register at a random value and checks the
# RTL assertions.
CORDIC_VERILATOR       ?= verilator
CORDIC_VERILATOR_FLAGS  = $(SLOTS_DEFINE) --binary --timing --timescale 1ps/1ps --assert \
                          --x-initial unique --x-assign unique -j 4
CORDIC_VERILATOR_RUN    = +verilator+rand+reset+2 +verilator+seed+

CORDIC_GENERATOR = tests/unit/gen_cordic_vectors.py
CORDIC_VECTORS   = $(CORDIC_BUILD)/vectors/angle_vectors.txt
CORDIC_WRONG     = $(CORDIC_BUILD)/wrong/angle_vectors.txt
CORDIC_ANGLE_BIN = $(CORDIC_BUILD)/verilator/cbf_angle_unit_tb/cbf_angle_unit_tb

# ==================================================================
# Vectors
# ==================================================================

$(CORDIC_ROOT)/$(CORDIC_VECTORS): $(CORDIC_ROOT)/$(CORDIC_GENERATOR) $(CORDIC_ROOT)/model/cbf_model.py
	cd $(CORDIC_ROOT) && $(CORDIC_PYTHON) $(CORDIC_GENERATOR) --output $(CORDIC_BUILD)/vectors

# One expected bit of one vector in each file is flipped.
$(CORDIC_ROOT)/$(CORDIC_WRONG): $(CORDIC_ROOT)/$(CORDIC_GENERATOR) $(CORDIC_ROOT)/model/cbf_model.py
	cd $(CORDIC_ROOT) && $(CORDIC_PYTHON) $(CORDIC_GENERATOR) --output $(CORDIC_BUILD)/wrong --corrupt

# ==================================================================
# Runs
# ==================================================================

# A run passes on exit status 0 with the line UNIT PASS.
# $(1) run name, $(2) command, $(3) vector folder
define cordic_loop
	@mkdir -p $(CORDIC_ROOT)/$(CORDIC_BUILD)/logs
	@cd $(CORDIC_ROOT) && failed=0; \
	for entry in $(CORDIC_BENCHES); do \
	  bench=$${entry%%:*}; \
	  vectors=$(3)/$${entry#*:}; \
	  for seed in $(CORDIC_SEEDS); do \
	    log=$(CORDIC_BUILD)/logs/$(1)-$$bench-$$seed.log; \
	    $(2) +vectors=$$vectors +seed=$$seed > $$log 2>&1; \
	    if [ $$? -eq 0 ] && grep -qx 'UNIT PASS' $$log; then \
	      echo "pass  $(1)  $$bench  seed $$seed  $$(grep -E 'mismatches$$' $$log)"; \
	    else \
	      echo "FAIL  $(1)  $$bench  seed $$seed  see $$log"; \
	      failed=1; \
	    fi; \
	  done; \
	done; \
	exit $$failed
endef

.PHONY: unit-cordic unit-cordic-sim unit-cordic-verilator unit-cordic-wrong unit-cordic-spacing \
        cordic-verilator-build

unit-cordic: unit-cordic-sim unit-cordic-verilator unit-cordic-wrong unit-cordic-spacing

unit-cordic-sim: $(CORDIC_ROOT)/$(CORDIC_VECTORS)
	$(call cordic_loop,sim,$(call SIM_CMD,$(CORDIC_FILES),$$bench,$$seed),$(CORDIC_BUILD)/vectors)

cordic-verilator-build:
	@mkdir -p $(CORDIC_ROOT)/$(CORDIC_BUILD)/verilator
	@cd $(CORDIC_ROOT) && for entry in $(CORDIC_BENCHES); do \
	  bench=$${entry%%:*}; \
	  $(CORDIC_VERILATOR) $(CORDIC_VERILATOR_FLAGS) --Mdir $(CORDIC_BUILD)/verilator/$$bench \
	    -f $(CORDIC_FILES) --top-module $$bench -o $$bench \
	    > $(CORDIC_BUILD)/verilator/$$bench.log 2>&1 \
	    || { tail -20 $(CORDIC_BUILD)/verilator/$$bench.log; exit 1; }; \
	done

unit-cordic-verilator: $(CORDIC_ROOT)/$(CORDIC_VECTORS) cordic-verilator-build
	$(call cordic_loop,verilator,$(CORDIC_BUILD)/verilator/$$bench/$$bench $(CORDIC_VERILATOR_RUN)$$seed,$(CORDIC_BUILD)/vectors)

# Each bench must report the flipped bit and end with UNIT FAIL.
unit-cordic-wrong: $(CORDIC_ROOT)/$(CORDIC_WRONG)
	@mkdir -p $(CORDIC_ROOT)/$(CORDIC_BUILD)/logs
	@cd $(CORDIC_ROOT) && failed=0; \
	for entry in $(CORDIC_BENCHES); do \
	  bench=$${entry%%:*}; \
	  log=$(CORDIC_BUILD)/logs/wrong-$$bench.log; \
	  $(call SIM_CMD,$(CORDIC_FILES),$$bench,1) +vectors=$(CORDIC_BUILD)/wrong/$${entry#*:} \
	    > $$log 2>&1; \
	  if grep -qx 'UNIT FAIL' $$log && grep -q '^mismatch: ' $$log; then \
	    echo "seen  $$bench  fails on the wrong vector: $$(grep '^mismatch: ' $$log | head -1)"; \
	  else \
	    echo "MISS  $$bench  passed a wrong vector  see $$log"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# ==================================================================
# Angle-unit input spacing
# ==================================================================

# Inputs exactly as close as the angle unit allows must give every
# result. One cycle closer, the unit's spacing assertion must fire and
# the run must fail.
unit-cordic-spacing: $(CORDIC_ROOT)/$(CORDIC_VECTORS) cordic-verilator-build
	@mkdir -p $(CORDIC_ROOT)/$(CORDIC_BUILD)/logs
	@cd $(CORDIC_ROOT) && failed=0; \
	for run in sim verilator; do \
	  if [ $$run = sim ]; then \
	    command="$(call SIM_CMD,$(CORDIC_FILES),cbf_angle_unit_tb,1)"; \
	  else \
	    command="$(CORDIC_ANGLE_BIN) $(CORDIC_VERILATOR_RUN)1"; \
	  fi; \
	  log=$(CORDIC_BUILD)/logs/spacing-limit-$$run.log; \
	  $$command +vectors=$(CORDIC_VECTORS) +seed=1 +spacing=limit > $$log 2>&1; \
	  if [ $$? -eq 0 ] && grep -qx 'UNIT PASS' $$log; then \
	    echo "pass  $$run  cbf_angle_unit_tb  at the spacing limit  $$(grep -E 'mismatches$$' $$log)"; \
	  else \
	    echo "FAIL  $$run  cbf_angle_unit_tb  at the spacing limit  see $$log"; \
	    failed=1; \
	  fi; \
	  log=$(CORDIC_BUILD)/logs/spacing-below-$$run.log; \
	  $$command +vectors=$(CORDIC_VECTORS) +seed=1 +spacing=below_limit > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q 'inputs closer than' $$log; then \
	    echo "seen  $$run  cbf_angle_unit_tb  fails below the limit: $$(grep -m 1 -o 'angle unit: inputs closer than.*' $$log)"; \
	  else \
	    echo "MISS  $$run  cbf_angle_unit_tb  took inputs below the limit  see $$log"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
