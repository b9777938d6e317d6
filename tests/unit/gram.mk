# ------------------------------------------------------------------
# gram.mk  Gram unit and Gram buffer testbench runs
# ------------------------------------------------------------------

GRAM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

ifndef SIM_CMD
include $(GRAM_ROOT)/tools/sim.mk
endif

GRAM_FILES    = tests/unit/gram.f
GRAM_BENCH    = cbf_gram_tb
GRAM_BUILD    = build/unit/gram
GRAM_SEEDS   ?= 1 2 3
GRAM_TESTS    = values limits ring reset
GRAM_PYTHON  ?= python3

# Verilator starts every register at a random value.
GRAM_VERILATOR       ?= verilator
GRAM_VERILATOR_FLAGS  = $(SLOTS_DEFINE) --binary --timing --assert --timescale 1ps/1ps \
                        --x-initial unique --x-assign unique -j 4
GRAM_VERILATOR_RUN    = +verilator+rand+reset+2 +verilator+seed+

GRAM_GENERATOR = tests/unit/gen_gram_vectors.py
GRAM_VECTORS   = $(GRAM_BUILD)/vectors
GRAM_WRONG     = tie exponent reset overflow partial config syntax

# ==================================================================
# Vectors
# ==================================================================

$(GRAM_ROOT)/$(GRAM_VECTORS)/.done: $(GRAM_ROOT)/$(GRAM_GENERATOR) $(GRAM_ROOT)/model/cbf_model.py
	cd $(GRAM_ROOT) && $(GRAM_PYTHON) $(GRAM_GENERATOR) $(GRAM_VECTORS)
	touch $@

# Wrong expectations, one kind to a set of files
$(GRAM_ROOT)/$(GRAM_VECTORS)/.wrong: $(GRAM_ROOT)/$(GRAM_GENERATOR) $(GRAM_ROOT)/model/cbf_model.py
	cd $(GRAM_ROOT) && $(GRAM_PYTHON) $(GRAM_GENERATOR) $(GRAM_VECTORS)/wrong \
	  $(foreach wrong,$(GRAM_WRONG),--fault $(wrong)) > /dev/null
	touch $@

# ==================================================================
# Runs
# ==================================================================

# A run passes on exit status 0 with the line UNIT PASS.
# $(1) run name, $(2) command
define gram_loop
	@mkdir -p $(GRAM_ROOT)/$(GRAM_BUILD)/logs
	@cd $(GRAM_ROOT) && failed=0; \
	for test in $(GRAM_TESTS); do \
	  for seed in $(GRAM_SEEDS); do \
	    log=$(GRAM_BUILD)/logs/$(1)-$$test-$$seed.log; \
	    $(2) +vectors=$(GRAM_VECTORS)/gram_$$test.vec > $$log 2>&1; \
	    if [ $$? -eq 0 ] && grep -qx 'UNIT PASS' $$log; then \
	      echo "pass  $(1)  $$test  seed $$seed  $$(grep -E '^beats' $$log)"; \
	    else \
	      echo "FAIL  $(1)  $$test  seed $$seed  see $$log"; \
	      failed=1; \
	    fi; \
	  done; \
	done; \
	exit $$failed
endef

.PHONY: unit-gram unit-gram-sim unit-gram-verilator unit-gram-faults

unit-gram: unit-gram-sim unit-gram-verilator unit-gram-faults

unit-gram-sim: $(GRAM_ROOT)/$(GRAM_VECTORS)/.done
	$(call gram_loop,sim,$(call SIM_CMD,$(GRAM_FILES),$(GRAM_BENCH),$$seed))

unit-gram-verilator: $(GRAM_ROOT)/$(GRAM_VECTORS)/.done
	@mkdir -p $(GRAM_ROOT)/$(GRAM_BUILD)/verilator
	@cd $(GRAM_ROOT) && $(GRAM_VERILATOR) $(GRAM_VERILATOR_FLAGS) \
	  --Mdir $(GRAM_BUILD)/verilator -f $(GRAM_FILES) --top-module $(GRAM_BENCH) \
	  -o $(GRAM_BENCH) > $(GRAM_BUILD)/verilator/build.log 2>&1 \
	  || { tail -20 $(GRAM_BUILD)/verilator/build.log; exit 1; }
	$(call gram_loop,verilator,$(GRAM_BUILD)/verilator/$(GRAM_BENCH) $(GRAM_VERILATOR_RUN)$$seed)

# ==================================================================
# Checks seen to fail
# ==================================================================

# Test, then a wrong vector file or an injected fault, then the check
# or design assertion that must report it
GRAM_FAULTS = \
  values:wrong=tie:unit_record \
  values:wrong=tie:ring_record \
  values:wrong=exponent:unit_record \
  values:wrong=config:unit_record \
  reset:wrong=reset:unit_record \
  limits:wrong=overflow:unit_record \
  limits:wrong=partial:unit_record \
  values:wrong=syntax:vector_syntax \
  values:fault=record:unit_record \
  values:fault=ring:ring_record \
  values:fault=extra:unit_unexpected \
  values:fault=extra:ring_unexpected \
  values:fault=missing:records_missing \
  values:fault=stuck:progress \
  values:fault=spacing:beat_spacing \
  values:fault=cfg_hold:ready_without_config \
  reset:fault=ready_lag:ready_in_reset \
  reset:fault=accept_in_reset:no_beat_in_reset \
  reset:fault=quiet:quiet_reset_drained \
  ring:fault=level:ring_level \
  ring:fault=cover:ring_filled \
  ring:fault=waiting:sums_drained_in_time \
  ring:fault=overwrite:record_register_free \
  ring:fault=full:write_into_free_slot \
  ring:fault=slots:ring_within_slots \
  ring:fault=spare_alone:spare_behind_head \
  ring:fault=read_behind_spare:spare_is_last_read \
  ring:fault=read_on_lost:no_read_on_lost_spare \
  ring:fault=spare_read:spare_pair_idle \
  ring:fault=reread:spare_read_once \
  ring:fault=spare_clock:ring_record

# A bench check passes its fault run with UNIT FAIL and a line naming
# it. A design assertion passes with a failed run that reports it.
unit-gram-faults: $(GRAM_ROOT)/$(GRAM_VECTORS)/.done $(GRAM_ROOT)/$(GRAM_VECTORS)/.wrong
	@mkdir -p $(GRAM_ROOT)/$(GRAM_BUILD)/faults
	@cd $(GRAM_ROOT) && failed=0; \
	for entry in $(GRAM_FAULTS); do \
	  test=$${entry%%:*}; \
	  rest=$${entry#*:}; \
	  setting=$${rest%%:*}; \
	  check=$${rest#*:}; \
	  case $$setting in \
	    wrong=*) plusargs="+vectors=$(GRAM_VECTORS)/wrong/gram_$${test}_$${setting#wrong=}.vec" ;; \
	    *)       plusargs="+vectors=$(GRAM_VECTORS)/gram_$$test.vec +$$setting" ;; \
	  esac; \
	  log=$(GRAM_BUILD)/faults/$$test-$$(echo $$setting | tr '=' '-')-$$check.log; \
	  $(call SIM_CMD,$(GRAM_FILES),$(GRAM_BENCH),1) $$plusargs > $$log 2>&1; \
	  status=$$?; \
	  if grep -qx 'UNIT FAIL' $$log && grep -q "^CHECK $$check FAIL" $$log; then \
	    echo "seen  $$check  fails under $$setting"; \
	  elif [ $$status -ne 0 ] && grep -qw "$$check" $$log; then \
	    echo "seen  $$check  fails under $$setting"; \
	  else \
	    echo "MISS  $$check  did not fail under $$setting  see $$log"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
