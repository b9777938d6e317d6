# ------------------------------------------------------------------
# survivors.mk  Mutant copies of the RTL against the new checks
# ------------------------------------------------------------------

SURVIVOR_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SURVIVOR_BUILD  = build/survivors
COMMA          := ,

ifndef SIM_CMD
include $(SURVIVOR_ROOT)/tools/sim.mk
endif

# ==================================================================
# Top-level testbench
# ==================================================================

# One file of the RTL is rewritten by sed. The run must fail with the
# message given, and the same run on the clean RTL must pass.
# $(1) name, $(2) source file, $(3) sed expression, $(4) plusargs, $(5) message
define survivor_bench
	@cd $(SURVIVOR_ROOT) && mkdir -p $(SURVIVOR_BUILD) && \
	sed -e '$(strip $(3))' $(strip $(2)) > $(SURVIVOR_BUILD)/$(1).sv && \
	if cmp -s $(strip $(2)) $(SURVIVOR_BUILD)/$(1).sv; then \
	  echo "MISS  $(1)  the fault was not applied to $(strip $(2))"; exit 1; \
	fi && \
	{ for file in $$(python3 scripts/design_files.py --list) tests/models/*.sv tests/tb/cbf_tb.sv; do \
	    echo $$file; done; } > $(SURVIVOR_BUILD)/clean_bench.f && \
	sed 's#^$(strip $(2))$$#$(SURVIVOR_BUILD)/$(1).sv#' $(SURVIVOR_BUILD)/clean_bench.f \
	  > $(SURVIVOR_BUILD)/$(1).f && \
	$(call SIM_CMD,$(SURVIVOR_BUILD)/$(1).f,cbf_tb,1) $(4) > $(SURVIVOR_BUILD)/$(1).log 2>&1; \
	if grep -q '$(strip $(5))' $(SURVIVOR_BUILD)/$(1).log && ! grep -qx 'BENCH PASS' $(SURVIVOR_BUILD)/$(1).log; then \
	  echo "seen  $(1)  $$(grep -m 1 '$(strip $(5))' $(SURVIVOR_BUILD)/$(1).log)"; \
	else \
	  echo "MISS  $(1)  not reported  see $(SURVIVOR_BUILD)/$(1).log"; exit 1; \
	fi; \
	$(call SIM_CMD,$(SURVIVOR_BUILD)/clean_bench.f,cbf_tb,1) $(4) > $(SURVIVOR_BUILD)/$(1)_clean.log 2>&1; \
	if [ $$? -eq 0 ] && [ "$$(tail -n 1 $(SURVIVOR_BUILD)/$(1)_clean.log)" = 'BENCH PASS' ]; then \
	  echo "pass  $(1)  clean RTL, $(strip $(4))"; \
	else \
	  echo "FAIL  $(1)  clean RTL, $(strip $(4))  see $(SURVIVOR_BUILD)/$(1)_clean.log"; exit 1; \
	fi
endef

# ==================================================================
# Feedback unit bench
# ==================================================================

# $(1) name, $(2) source file, $(3) sed expression, $(4) check that must fail
define survivor_feedback
	@cd $(SURVIVOR_ROOT) && mkdir -p $(SURVIVOR_BUILD) && \
	sed -e '$(strip $(3))' $(strip $(2)) > $(SURVIVOR_BUILD)/$(1).sv && \
	if cmp -s $(strip $(2)) $(SURVIVOR_BUILD)/$(1).sv; then \
	  echo "MISS  $(1)  the fault was not applied to $(strip $(2))"; exit 1; \
	fi && \
	sed 's#^$(strip $(2))$$#$(SURVIVOR_BUILD)/$(1).sv#' $(FEEDBACK_FILES) > $(SURVIVOR_BUILD)/$(1).f && \
	$(call SIM_CMD,$(SURVIVOR_BUILD)/$(1).f,$(FEEDBACK_BENCH),1) +vectors=$(FEEDBACK_VECTORS) +seed=1 \
	  > $(SURVIVOR_BUILD)/$(1).log 2>&1; \
	if grep -qx 'UNIT FAIL' $(SURVIVOR_BUILD)/$(1).log && grep -q '^CHECK $(strip $(4)) FAIL' $(SURVIVOR_BUILD)/$(1).log; then \
	  echo "seen  $(1)  $$(grep -m 1 '^CHECK $(strip $(4)) FAIL' $(SURVIVOR_BUILD)/$(1).log)"; \
	else \
	  echo "MISS  $(1)  $(strip $(4)) not reported  see $(SURVIVOR_BUILD)/$(1).log"; exit 1; \
	fi
endef

# ==================================================================
# Gram bench
# ==================================================================

# $(1) name, $(2) source file, $(3) sed expression, $(4) test, $(5) check that must fail
define survivor_gram
	@cd $(SURVIVOR_ROOT) && mkdir -p $(SURVIVOR_BUILD) && \
	sed -e '$(strip $(3))' $(strip $(2)) > $(SURVIVOR_BUILD)/$(1).sv && \
	if cmp -s $(strip $(2)) $(SURVIVOR_BUILD)/$(1).sv; then \
	  echo "MISS  $(1)  the fault was not applied to $(strip $(2))"; exit 1; \
	fi && \
	sed 's#^$(strip $(2))$$#$(SURVIVOR_BUILD)/$(1).sv#' $(GRAM_FILES) > $(SURVIVOR_BUILD)/$(1).f && \
	$(call SIM_CMD,$(SURVIVOR_BUILD)/$(1).f,$(GRAM_BENCH),1) +vectors=$(GRAM_VECTORS)/gram_$(strip $(4)).vec \
	  > $(SURVIVOR_BUILD)/$(1).log 2>&1; \
	if grep -qx 'UNIT FAIL' $(SURVIVOR_BUILD)/$(1).log && grep -q '^CHECK $(strip $(5)) FAIL' $(SURVIVOR_BUILD)/$(1).log; then \
	  echo "seen  $(1)  $$(grep -m 1 '^CHECK $(strip $(5)) FAIL' $(SURVIVOR_BUILD)/$(1).log)"; \
	else \
	  echo "MISS  $(1)  $(strip $(5)) not reported  see $(SURVIVOR_BUILD)/$(1).log"; exit 1; \
	fi
endef

.PHONY: unit-survivors unit-survivors-bench unit-survivors-feedback unit-survivors-gram

unit-survivors: unit-survivors-bench unit-survivors-feedback unit-survivors-gram

# End reservations counted down in idle cycles, and the configuration
# left valid through a fabric reset
unit-survivors-bench:
	$(call survivor_bench,lone_release,rtl/cbf_tile_buffer.sv,\
	  /ends_reserved <= ends_reserved/s/- END_BITS'\''(end_release)/- END_BITS'\''(!end_release)/,\
	  +test=tile_boundaries,lone_ends sounding [0-9]* beat)
	$(call survivor_bench,valid_in_fabric_reset,rtl/cbf_config_crossing.sv,\
	  /end else if (hrst_seen_clk) begin/{n;s/1'\''b0/1'\''b1/},\
	  +test=reset_fabric +seed=5,s_axis_tready is 1 [0-9]* clk edges into hresetn)

# Source y of an instruction checked against register 10 (select up to
# 10 and past 23), the CORDIC idle while its last result is out, and
# every operand checked against register 23's busy flag
unit-survivors-feedback: $(FEEDBACK_ROOT)/$(FEEDBACK_VECTORS)
	$(call survivor_feedback,issue_register_ten,rtl/cbf_feedback_unit.sv,\
	  s/!select_busy(busy$(COMMA) instruction.source_y)/!((instruction.source_y <= 5'\''d10 || instruction.source_y >= 5'\''d24) ? busy[10] : select_busy(busy$(COMMA) instruction.source_y))/,\
	  issue_hazard)
	$(call survivor_feedback,busy_without_output,rtl/cbf_feedback_cordic.sv,\
	  s/assign busy = (|valid) || out_valid;/assign busy = (|valid);/,\
	  program_drained)
	$(call survivor_feedback,busy_of_last_register,rtl/cbf_feedback_unit.sv,\
	  /function automatic logic select_busy/$(COMMA)/endfunction/s/if (index == 5'\''(register)) begin/if (1'\''b1) begin/,\
	  issue_hazard)

# A spare dropped although no write took its pair
unit-survivors-gram: $(GRAM_ROOT)/$(GRAM_VECTORS)/.done
	$(call survivor_gram,spare_lost_without_write,rtl/cbf_gram_buffer.sv,\
	  s/assign spare_lost = spare_next && pair_write\[read_pair\];/assign spare_lost = spare_next;/,\
	  ring,spare_read_once)
