# ------------------------------------------------------------------
# unit.mk  Infrastructure unit testbenches
# ------------------------------------------------------------------

UNIT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

ifndef SIM_CMD
include $(UNIT_ROOT)/tools/sim.mk
endif

# ==================================================================
# Runs
# ==================================================================

UNIT_INFRA_FILES  = tests/unit/infra.f
UNIT_INFRA_BUILD  = build/infra
UNIT_INFRA_SEEDS ?= 1 2 3

# Bench, then plusargs joined by a colon
UNIT_INFRA_RUNS = tb_cbf_sram \
                  tb_cbf_clock_gate \
                  tb_cbf_reset_sync \
                  tb_cbf_fabric \
                  tb_cbf_fabric:+fast_hclk

UNIT_INFRA_BENCHES = tb_cbf_sram tb_cbf_clock_gate tb_cbf_reset_sync tb_cbf_fabric

# Verilator starts every register at a random value.
UNIT_VERILATOR       ?= verilator
UNIT_VERILATOR_FLAGS  = $(SLOTS_DEFINE) --binary --timing --timescale 1ps/1ps -Wno-INITIALDLY \
                        --x-initial unique --x-assign unique -j 4
UNIT_VERILATOR_RUN    = +verilator+rand+reset+2 +verilator+seed+

# A run passes on exit status 0 with the line UNIT PASS.
define unit_infra_loop
	@mkdir -p $(UNIT_INFRA_BUILD)/logs
	@cd $(UNIT_ROOT) && failed=0; \
	for run in $(UNIT_INFRA_RUNS); do \
	  bench=$${run%%:*}; \
	  plusargs=$$(echo $$run | sed -n 's/^[^:]*://p'); \
	  for seed in $(UNIT_INFRA_SEEDS); do \
	    log=$(UNIT_INFRA_BUILD)/logs/$(1)-$$bench-$$seed$${plusargs:+-$${plusargs#+}}.log; \
	    $(2) $$plusargs > $$log 2>&1; \
	    if [ $$? -eq 0 ] && grep -qx 'UNIT PASS' $$log; then \
	      echo "pass  $(1)  $$bench  seed $$seed $$plusargs"; \
	    else \
	      echo "FAIL  $(1)  $$bench  seed $$seed $$plusargs  see $$log"; \
	      failed=1; \
	    fi; \
	  done; \
	done; \
	exit $$failed
endef

.PHONY: unit-infra unit-infra-sim unit-infra-verilator unit-infra-faults

unit-infra: unit-infra-sim unit-infra-verilator

unit-infra-sim:
	$(call unit_infra_loop,sim,$(call SIM_CMD,$(UNIT_INFRA_FILES),$$bench,$$seed))

unit-infra-verilator:
	@mkdir -p $(UNIT_INFRA_BUILD)/verilator
	@cd $(UNIT_ROOT) && for bench in $(UNIT_INFRA_BENCHES); do \
	  $(UNIT_VERILATOR) $(UNIT_VERILATOR_FLAGS) --Mdir $(UNIT_INFRA_BUILD)/verilator/$$bench \
	    -f $(UNIT_INFRA_FILES) --top-module $$bench -o $$bench \
	    > $(UNIT_INFRA_BUILD)/verilator/$$bench.log 2>&1 \
	    || { tail -20 $(UNIT_INFRA_BUILD)/verilator/$$bench.log; exit 1; }; \
	done
	$(call unit_infra_loop,verilator,$(UNIT_INFRA_BUILD)/verilator/$$bench/$$bench $(UNIT_VERILATOR_RUN)$$seed)

# ==================================================================
# Injected faults
# ==================================================================

# Each check is seen to fail once: bench, fault and the check that must
# report it. The two unknown-value checks need four states.
UNIT_INFRA_FAULTS = \
  tb_cbf_sram:sram_unknown:gram_unknown_at_start \
  tb_cbf_sram:sram_unknown:tile_unknown_at_start \
  tb_cbf_sram:sram_overwrite:gram_overwrite \
  tb_cbf_sram:sram_overwrite:tile_overwrite \
  tb_cbf_sram:sram_overwrite:gram_read_back \
  tb_cbf_sram:sram_overwrite:tile_read_back \
  tb_cbf_sram:sram_read_during_write:gram_read_during_write \
  tb_cbf_sram:sram_read_during_write:tile_read_during_write \
  tb_cbf_sram:sram_lost_write:gram_write_landed \
  tb_cbf_sram:sram_lost_write:tile_write_landed \
  tb_cbf_sram:sram_idle:gram_held_while_disabled \
  tb_cbf_sram:sram_idle:tile_held_while_disabled \
  tb_cbf_sram:sram_test_clock:gram_unknown_in_test \
  tb_cbf_sram:sram_test_clock:tile_unknown_in_test \
  tb_cbf_sram:sram_disabled_write:gram_disabled_write_ignored \
  tb_cbf_sram:sram_disabled_write:tile_disabled_write_ignored \
  tb_cbf_clock_gate:gate_glitch:gate_follows_latched_enable \
  tb_cbf_clock_gate:gate_enable:gate_off_when_disabled \
  tb_cbf_clock_gate:gate_on_when_enabled:gate_on_when_enabled \
  tb_cbf_clock_gate:gate_test_enable:gate_on_in_test \
  tb_cbf_reset_sync:reset_registered:reset_registered \
  tb_cbf_reset_sync:fabric_reset_direct:fabric_reset_direct \
  tb_cbf_reset_sync:both_reset:both_reset \
  tb_cbf_reset_sync:reset_assert_latency:reset_assert_latency \
  tb_cbf_reset_sync:reset_release_latency:reset_release_latency \
  tb_cbf_reset_sync:reset_view_hclk:reset_view_hclk \
  tb_cbf_reset_sync:reset_view_clk:reset_view_clk \
  tb_cbf_reset_sync:sync_latency:sync_latency \
  tb_cbf_reset_sync:sync_clear:sync_clear \
  tb_cbf_fabric:outputs_known_after_reset:outputs_known_after_reset \
  tb_cbf_fabric:reg_id:reg_id \
  tb_cbf_fabric:reg_config_rw:reg_config_rw \
  tb_cbf_fabric:reg_status_pending:reg_status_pending \
  tb_cbf_fabric:reg_narrow_ignored:reg_narrow_ignored \
  tb_cbf_fabric:reg_unmapped_zero:reg_unmapped_zero \
  tb_cbf_fabric:reg_irq_enable:reg_irq_enable \
  tb_cbf_fabric:reg_hready_low_ignored:reg_hready_low_ignored \
  tb_cbf_fabric:reg_idle_ignored:reg_idle_ignored \
  tb_cbf_fabric:reg_back_to_back:reg_back_to_back \
  tb_cbf_fabric:reg_irq:reg_irq \
  tb_cbf_fabric:reg_irq_registered:reg_irq_registered \
  tb_cbf_fabric:reg_w1c:reg_w1c \
  tb_cbf_fabric:reg_w1c_same_cycle:reg_w1c_same_cycle \
  tb_cbf_fabric:reg_ready_okay:reg_ready_okay \
  tb_cbf_fabric:config_lost_write:config_transfer \
  tb_cbf_fabric:config_lost_write:config_rapid_writes \
  tb_cbf_fabric:config_lost_write:config_landed \
  tb_cbf_fabric:config_lost_write:pending_means_landed \
  tb_cbf_fabric:config_not_torn:config_not_torn \
  tb_cbf_fabric:config_invalid_in_reset:config_invalid_in_reset \
  tb_cbf_fabric:capture_after_request:capture_after_request \
  tb_cbf_fabric:hold_stable_config:hold_stable_config \
  tb_cbf_fabric:hold_stable_events:hold_stable_events \
  tb_cbf_fabric:event_capture_after_request:event_capture_after_request \
  tb_cbf_fabric:event_delivery:event_delivery \
  tb_cbf_fabric:event_accumulate:event_accumulate \
  tb_cbf_fabric:event_during_fabric_reset:event_during_fabric_reset \
  tb_cbf_fabric:event_after_reset:event_after_reset \
  tb_cbf_fabric:resend_after_rst_n:resend_after_rst_n \
  tb_cbf_fabric:write_after_compute_reset:write_after_compute_reset \
  tb_cbf_fabric:resend_after_hresetn:resend_after_hresetn \
  tb_cbf_fabric:first_cycle_after_hresetn:first_cycle_after_hresetn \
  tb_cbf_fabric:no_event_after_reset:no_event_after_reset \
  tb_cbf_fabric:no_spurious_event:no_spurious_event \
  tb_cbf_fabric:resets_meet_transfers:resets_meet_transfers

# A fault run passes when the bench ends with UNIT FAIL and names the check.
unit-infra-faults:
	@mkdir -p $(UNIT_INFRA_BUILD)/faults
	@touch $(UNIT_INFRA_BUILD)/faults/.start
	@cd $(UNIT_ROOT) && failed=0; \
	for entry in $(UNIT_INFRA_FAULTS); do \
	  bench=$${entry%%:*}; \
	  rest=$${entry#*:}; \
	  fault=$${rest%%:*}; \
	  check=$${rest#*:}; \
	  log=$(UNIT_INFRA_BUILD)/faults/$$bench-$$fault.log; \
	  if [ ! -f $$log ] || [ $$log -ot $(UNIT_INFRA_BUILD)/faults/.start ]; then \
	    $(call SIM_CMD,$(UNIT_INFRA_FILES),$$bench,1) +fault=$$fault > $$log 2>&1; \
	  fi; \
	  if grep -qx 'UNIT FAIL' $$log && grep -q "^CHECK $$check FAIL" $$log; then \
	    echo "seen  $$check  fails under $$fault"; \
	  else \
	    echo "MISS  $$check  did not fail under $$fault  see $$log"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
