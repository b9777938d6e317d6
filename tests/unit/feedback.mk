# ------------------------------------------------------------------
# feedback.mk  Tile buffer, feedback unit and report stream benches
# ------------------------------------------------------------------

FEEDBACK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

ifndef SIM_CMD
include $(FEEDBACK_ROOT)/tools/sim.mk
endif

FEEDBACK_FILES    = tests/unit/feedback.f
FEEDBACK_BENCH    = cbf_feedback_tb
FEEDBACK_BUILD    = build/unit/feedback
FEEDBACK_SEEDS   ?= 1 2 3
FEEDBACK_PYTHON  ?= python3

# Verilator starts every register at a random value.
FEEDBACK_VERILATOR       ?= verilator
FEEDBACK_VERILATOR_FLAGS  = $(SLOTS_DEFINE) --binary --timing --timescale 1ps/1ps \
                            --x-initial unique --x-assign unique -j 4
FEEDBACK_VERILATOR_RUN    = +verilator+rand+reset+2 +verilator+seed+

FEEDBACK_GENERATOR = tests/unit/gen_feedback_vectors.py
FEEDBACK_VECTORS   = $(FEEDBACK_BUILD)/vectors/feedback_vectors.txt
FEEDBACK_WRONG     = data last missing extra short flags garbage

# ==================================================================
# Vectors
# ==================================================================

$(FEEDBACK_ROOT)/$(FEEDBACK_VECTORS): $(FEEDBACK_ROOT)/$(FEEDBACK_GENERATOR) $(FEEDBACK_ROOT)/model/cbf_model.py
	cd $(FEEDBACK_ROOT) && $(FEEDBACK_PYTHON) $(FEEDBACK_GENERATOR) --out $(FEEDBACK_VECTORS)

# One wrong expectation or line in each file
$(FEEDBACK_ROOT)/$(FEEDBACK_BUILD)/wrong/%.txt: $(FEEDBACK_ROOT)/$(FEEDBACK_GENERATOR) $(FEEDBACK_ROOT)/model/cbf_model.py
	cd $(FEEDBACK_ROOT) && $(FEEDBACK_PYTHON) $(FEEDBACK_GENERATOR) --out $(FEEDBACK_BUILD)/wrong/$*.txt --corrupt $*

# ==================================================================
# Runs
# ==================================================================

# A run passes on exit status 0 with the line UNIT PASS.
# $(1) run name, $(2) command
define feedback_loop
	@mkdir -p $(FEEDBACK_ROOT)/$(FEEDBACK_BUILD)/logs
	@cd $(FEEDBACK_ROOT) && failed=0; \
	for seed in $(FEEDBACK_SEEDS); do \
	  log=$(FEEDBACK_BUILD)/logs/$(1)-$$seed.log; \
	  $(2) +vectors=$(FEEDBACK_VECTORS) +seed=$$seed > $$log 2>&1; \
	  if [ $$? -eq 0 ] && grep -qx 'UNIT PASS' $$log; then \
	    echo "pass  $(1)  seed $$seed  $$(grep -E '^beats checked' $$log)"; \
	  else \
	    echo "FAIL  $(1)  seed $$seed  see $$log"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
endef

.PHONY: unit-feedback unit-feedback-sim unit-feedback-verilator unit-feedback-faults

unit-feedback: unit-feedback-sim unit-feedback-verilator unit-feedback-faults

unit-feedback-sim: $(FEEDBACK_ROOT)/$(FEEDBACK_VECTORS)
	$(call feedback_loop,sim,$(call SIM_CMD,$(FEEDBACK_FILES),$(FEEDBACK_BENCH),$$seed))

unit-feedback-verilator: $(FEEDBACK_ROOT)/$(FEEDBACK_VECTORS)
	@mkdir -p $(FEEDBACK_ROOT)/$(FEEDBACK_BUILD)/verilator
	@cd $(FEEDBACK_ROOT) && $(FEEDBACK_VERILATOR) $(FEEDBACK_VERILATOR_FLAGS) \
	  --Mdir $(FEEDBACK_BUILD)/verilator -f $(FEEDBACK_FILES) --top-module $(FEEDBACK_BENCH) \
	  -o $(FEEDBACK_BENCH) > $(FEEDBACK_BUILD)/verilator/build.log 2>&1 \
	  || { tail -20 $(FEEDBACK_BUILD)/verilator/build.log; exit 1; }
	$(call feedback_loop,verilator,$(FEEDBACK_BUILD)/verilator/$(FEEDBACK_BENCH) $(FEEDBACK_VERILATOR_RUN)$$seed)

# ==================================================================
# Checks seen to fail
# ==================================================================

# Wrong vector file or injected fault, then the check that must report it
FEEDBACK_FAULTS = \
  wrong=data:beat_data \
  wrong=last:beat_last \
  wrong=missing:beat_data \
  wrong=extra:beat_count \
  wrong=short:beat_count \
  wrong=flags:events \
  wrong=garbage:vectors \
  fault=drop_done:events \
  fault=drop_reset_seen:events \
  fault=glitch_tdata:stable_beat \
  fault=valid_in_reset:valid_in_reset \
  fault=hold_valid:beat_offered \
  fault=force_grant:writer_priority \
  fault=no_collide:collision_each_bank \
  fault=stall_reservations:records_used \
  budget=98:group_budget

# A fault run passes when the bench ends with UNIT FAIL and names the check.
unit-feedback-faults: $(foreach wrong,$(FEEDBACK_WRONG),$(FEEDBACK_ROOT)/$(FEEDBACK_BUILD)/wrong/$(wrong).txt) \
                      $(FEEDBACK_ROOT)/$(FEEDBACK_VECTORS)
	@mkdir -p $(FEEDBACK_ROOT)/$(FEEDBACK_BUILD)/faults
	@cd $(FEEDBACK_ROOT) && failed=0; \
	for entry in $(FEEDBACK_FAULTS); do \
	  setting=$${entry%%:*}; \
	  check=$${entry#*:}; \
	  case $$setting in \
	    wrong=*) plusargs="+vectors=$(FEEDBACK_BUILD)/wrong/$${setting#wrong=}.txt" ;; \
	    *)       plusargs="+vectors=$(FEEDBACK_VECTORS) +$$setting" ;; \
	  esac; \
	  log=$(FEEDBACK_BUILD)/faults/$$(echo $$setting | tr '=' '-')-$$check.log; \
	  $(call SIM_CMD,$(FEEDBACK_FILES),$(FEEDBACK_BENCH),1) $$plusargs > $$log 2>&1; \
	  if grep -qx 'UNIT FAIL' $$log && grep -q "^CHECK $$check FAIL" $$log; then \
	    echo "seen  $$check  fails under $$setting"; \
	  else \
	    echo "MISS  $$check  did not fail under $$setting  see $$log"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

-include $(FEEDBACK_ROOT)/tests/unit/survivors.mk
