# ------------------------------------------------------------------
# engine.mk  Register-file and Jacobi-engine unit testbenches
# ------------------------------------------------------------------

ENGINE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

ifndef SIM_CMD
include $(ENGINE_ROOT)/tools/sim.mk
endif

ENGINE_FILES    = tests/unit/engine.f
ENGINE_BUILD    = build/unit/engine
ENGINE_SEEDS   ?= 1 2 3
ENGINE_PYTHON  ?= python3

ENGINE_GENERATOR = tests/unit/gen_engine_vectors.py
ENGINE_VECTORS   = $(ENGINE_BUILD)/engine.vec
ENGINE_ANGLES    = $(ENGINE_BUILD)/angles.vec
ENGINE_WRONG     = lambda v exponent codebook offset format end order garble

# Bench, then plusargs joined by colons. A run without +vectors takes
# the default vectors.
ENGINE_RUNS = cbf_register_file_tb \
              cbf_jacobi_engine_tb:+stall=0 \
              cbf_jacobi_engine_tb:+stall=1 \
              cbf_jacobi_engine_tb:+stall=0:+vectors=$(ENGINE_ANGLES)

ENGINE_BENCHES = cbf_register_file_tb cbf_jacobi_engine_tb

# Verilator starts every register at a random value.
ENGINE_VERILATOR       ?= verilator
ENGINE_JOBS            ?= 4
ENGINE_VERILATOR_FLAGS  = $(SLOTS_DEFINE) --binary --timing --timescale 1ps/1ps \
                          --x-initial unique --x-assign unique -j $(ENGINE_JOBS)
ENGINE_VERILATOR_RUN    = +verilator+rand+reset+2 +verilator+seed+

# ==================================================================
# Vectors
# ==================================================================

$(ENGINE_ROOT)/$(ENGINE_VECTORS): $(ENGINE_ROOT)/$(ENGINE_GENERATOR) $(ENGINE_ROOT)/model/cbf_model.py
	cd $(ENGINE_ROOT) && $(ENGINE_PYTHON) $(ENGINE_GENERATOR) $(ENGINE_VECTORS)

# Four groups in flight with four different angles
$(ENGINE_ROOT)/$(ENGINE_ANGLES): $(ENGINE_ROOT)/$(ENGINE_GENERATOR) $(ENGINE_ROOT)/model/cbf_model.py
	cd $(ENGINE_ROOT) && $(ENGINE_PYTHON) $(ENGINE_GENERATOR) --angles --groups 32 $(ENGINE_ANGLES)

# One expected value in each file is wrong
$(ENGINE_ROOT)/$(ENGINE_BUILD)/wrong/%.vec: $(ENGINE_ROOT)/$(ENGINE_GENERATOR) $(ENGINE_ROOT)/model/cbf_model.py
	cd $(ENGINE_ROOT) && $(ENGINE_PYTHON) $(ENGINE_GENERATOR) --corrupt $* $(ENGINE_BUILD)/wrong/$*.vec

# ==================================================================
# Runs
# ==================================================================

# A run passes on exit status 0 with the line UNIT PASS.
# $(1) run name, $(2) command
define engine_loop
	@mkdir -p $(ENGINE_ROOT)/$(ENGINE_BUILD)/logs
	@cd $(ENGINE_ROOT) && failed=0; \
	for run in $(ENGINE_RUNS); do \
	  bench=$${run%%:*}; \
	  plusargs=$$(echo $$run | sed -n 's/^[^:]*://p' | tr ':' ' '); \
	  case "$$plusargs" in *+vectors=*) vectors= ;; *) vectors=+vectors=$(ENGINE_VECTORS) ;; esac; \
	  for seed in $(ENGINE_SEEDS); do \
	    log=$(ENGINE_BUILD)/logs/$(1)-$$bench-$$seed$$(echo $$plusargs | sed 's#[^ ]*/##g; s#\.vec##g' | tr -d '+ =').log; \
	    $(2) $$vectors +seed=$$seed $$plusargs > $$log 2>&1; \
	    if [ $$? -eq 0 ] && grep -qx 'UNIT PASS' $$log; then \
	      echo "pass  $(1)  $$bench  seed $$seed $$plusargs  $$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	    else \
	      echo "FAIL  $(1)  $$bench  seed $$seed $$plusargs  see $$log"; \
	      failed=1; \
	    fi; \
	  done; \
	done; \
	exit $$failed
endef

.PHONY: unit-engine unit-engine-sim unit-engine-verilator unit-engine-wrong unit-engine-table \
        unit-engine-assertions

unit-engine: unit-engine-sim unit-engine-verilator unit-engine-wrong unit-engine-assertions

unit-engine-sim: $(ENGINE_ROOT)/$(ENGINE_VECTORS) $(ENGINE_ROOT)/$(ENGINE_ANGLES)
	$(call engine_loop,sim,$(call SIM_CMD,$(ENGINE_FILES),$$bench,$$seed))

unit-engine-verilator: $(ENGINE_ROOT)/$(ENGINE_VECTORS) $(ENGINE_ROOT)/$(ENGINE_ANGLES)
	@mkdir -p $(ENGINE_ROOT)/$(ENGINE_BUILD)/verilator
	@cd $(ENGINE_ROOT) && for bench in $(ENGINE_BENCHES); do \
	  $(ENGINE_VERILATOR) $(ENGINE_VERILATOR_FLAGS) --Mdir $(ENGINE_BUILD)/verilator/$$bench \
	    -f $(ENGINE_FILES) --top-module $$bench -o $$bench \
	    > $(ENGINE_BUILD)/verilator/$$bench.log 2>&1 \
	    || { tail -20 $(ENGINE_BUILD)/verilator/$$bench.log; exit 1; }; \
	done
	$(call engine_loop,verilator,$(ENGINE_BUILD)/verilator/$$bench/$$bench $(ENGINE_VERILATOR_RUN)$$seed)

# Reservation table of one period for each slot count and latency set
unit-engine-table:
	@mkdir -p $(ENGINE_ROOT)/$(ENGINE_BUILD)/logs
	@cd $(ENGINE_ROOT) && $(call SIM_CMD,$(ENGINE_FILES),cbf_schedule_table,1) \
	  > $(ENGINE_BUILD)/logs/table.log 2>&1; \
	  status=$$?; grep '^TABLE' $(ENGINE_BUILD)/logs/table.log; \
	  test $$status -eq 0 && grep -qx 'UNIT PASS' $(ENGINE_BUILD)/logs/table.log

# The bench must reject a search that ignores the read-port cap
	@cd $(ENGINE_ROOT) && mkdir -p $(ENGINE_BUILD)/mutants && \
	sed 's/> read_ports)/> READ_PORTS)/' rtl/cbf_schedule_pkg.sv > $(ENGINE_BUILD)/mutants/no_cap.sv && \
	sed 's#^rtl/cbf_schedule_pkg.sv$$#$(ENGINE_BUILD)/mutants/no_cap.sv#' $(ENGINE_FILES) \
	  > $(ENGINE_BUILD)/mutants/no_cap.f && \
	$(call SIM_CMD,$(ENGINE_BUILD)/mutants/no_cap.f,cbf_schedule_table,1) \
	  > $(ENGINE_BUILD)/mutants/no_cap.log 2>&1; \
	if grep -qx 'UNIT FAIL' $(ENGINE_BUILD)/mutants/no_cap.log \
	   && grep -q 'has a schedule where none was expected' $(ENGINE_BUILD)/mutants/no_cap.log; then \
	  echo "seen  search without the read-port cap  fails the table bench"; \
	else \
	  echo "MISS  search without the read-port cap  see $(ENGINE_BUILD)/mutants/no_cap.log"; exit 1; \
	fi

# ==================================================================
# Wrong vectors
# ==================================================================

# Each check is seen to fail once: bench, plusargs and the check that
# must report it.
ENGINE_FAULTS = \
  cbf_jacobi_engine_tb:+vectors=$(ENGINE_BUILD)/wrong/lambda.vec:eigenvalues \
  cbf_jacobi_engine_tb:+vectors=$(ENGINE_BUILD)/wrong/v.vec:V \
  cbf_jacobi_engine_tb:+vectors=$(ENGINE_BUILD)/wrong/exponent.vec:exponent \
  cbf_jacobi_engine_tb:+vectors=$(ENGINE_BUILD)/wrong/codebook.vec:codebook \
  cbf_jacobi_engine_tb:+vectors=$(ENGINE_BUILD)/wrong/offset.vec:offset \
  cbf_jacobi_engine_tb:+vectors=$(ENGINE_BUILD)/wrong/format.vec:format \
  cbf_jacobi_engine_tb:+vectors=$(ENGINE_BUILD)/wrong/end.vec:end_record \
  cbf_jacobi_engine_tb:+vectors=$(ENGINE_BUILD)/wrong/order.vec:order \
  cbf_jacobi_engine_tb:+vectors=$(ENGINE_BUILD)/wrong/garble.vec:vectors \
  cbf_jacobi_engine_tb:+vectors=$(ENGINE_VECTORS)+wrong_reservation:reservation \
  cbf_jacobi_engine_tb:+vectors=$(ENGINE_VECTORS)+cycles_per_group_limit=200:throughput \
  cbf_register_file_tb:+inject_read=500:read \
  cbf_register_file_tb:+inject_gate=700:gate \
  cbf_register_file_tb:+read_percent=0:coverage

# A fault run passes when the bench ends with UNIT FAIL and names the check.
unit-engine-wrong: $(ENGINE_ROOT)/$(ENGINE_VECTORS) \
                   $(foreach name,$(ENGINE_WRONG),$(ENGINE_ROOT)/$(ENGINE_BUILD)/wrong/$(name).vec)
	@mkdir -p $(ENGINE_ROOT)/$(ENGINE_BUILD)/wrong/logs
	@cd $(ENGINE_ROOT) && failed=0; \
	for entry in $(ENGINE_FAULTS); do \
	  bench=$${entry%%:*}; \
	  rest=$${entry#*:}; \
	  plusargs=$$(echo $${rest%%:*} | sed 's/+/ +/g'); \
	  check=$${rest#*:}; \
	  log=$(ENGINE_BUILD)/wrong/logs/$$bench-$$check.log; \
	  $(call SIM_CMD,$(ENGINE_FILES),$$bench,1) $$plusargs > $$log 2>&1; \
	  if grep -qx 'UNIT FAIL' $$log && grep -q "^CHECK $$check FAIL" $$log; then \
	    echo "seen  $$check  fails on $$plusargs"; \
	  else \
	    echo "MISS  $$check  did not fail on $$plusargs  see $$log"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# ==================================================================
# Assertions
# ==================================================================

# Each sequencer assertion is seen to fail once, on a record stream that
# breaks the stream rule or on a copy of the RTL with one fault.
# $(1) name, $(2) source file, $(3) sed expression, $(4) expected message,
# $(5) vectors if not the default ones
define engine_mutant
	@cd $(ENGINE_ROOT) && mkdir -p $(ENGINE_BUILD)/mutants && \
	sed -e '$(strip $(3))' $(strip $(2)) > $(ENGINE_BUILD)/mutants/$(1).sv && \
	if cmp -s $(strip $(2)) $(ENGINE_BUILD)/mutants/$(1).sv; then \
	  echo "MISS  $(1)  the fault was not applied to $(strip $(2))"; exit 1; \
	fi && \
	sed 's#^$(strip $(2))$$#$(ENGINE_BUILD)/mutants/$(1).sv#' $(ENGINE_FILES) > $(ENGINE_BUILD)/mutants/$(1).f && \
	$(call SIM_CMD,$(ENGINE_BUILD)/mutants/$(1).f,cbf_jacobi_engine_tb,1) \
	  +vectors=$(or $(strip $(5)),$(ENGINE_VECTORS)) > $(ENGINE_BUILD)/mutants/$(1).log 2>&1; \
	if grep -q '$(strip $(4))' $(ENGINE_BUILD)/mutants/$(1).log; then \
	  echo "seen  $(strip $(4))  under $(1)"; \
	else \
	  echo "MISS  $(strip $(4))  not reported under $(1)  see $(ENGINE_BUILD)/mutants/$(1).log"; exit 1; \
	fi
endef

unit-engine-assertions: $(ENGINE_ROOT)/$(ENGINE_VECTORS) $(ENGINE_ROOT)/$(ENGINE_ANGLES)
	@mkdir -p $(ENGINE_ROOT)/$(ENGINE_BUILD)/mutants
	@cd $(ENGINE_ROOT) && log=$(ENGINE_BUILD)/mutants/unstable_record.log; \
	$(call SIM_CMD,$(ENGINE_FILES),cbf_jacobi_engine_tb,1) +vectors=$(ENGINE_VECTORS) \
	  +unstable_record > $$log 2>&1; \
	if grep -q 'group record changed during its load' $$log; then \
	  echo "seen  group record changed during its load  on +unstable_record"; \
	else \
	  echo "MISS  group record changed during its load  see $$log"; exit 1; \
	fi
	$(call engine_mutant,slot_shift,rtl/cbf_sweep_sequencer.sv,\
	  s/(slot \* INTERVAL + offset + PERIOD)/(slot * INTERVAL + offset + 8 * (slot % 2) + PERIOD)/,\
	  read port [0-9] claimed)
	$(call engine_mutant,slot_shift,rtl/cbf_sweep_sequencer.sv,\
	  s/(slot \* INTERVAL + offset + PERIOD)/(slot * INTERVAL + offset + 8 * (slot % 2) + PERIOD)/,\
	  write port [0-9] claimed)
	$(call engine_mutant,slot_shift,rtl/cbf_sweep_sequencer.sv,\
	  s/(slot \* INTERVAL + offset + PERIOD)/(slot * INTERVAL + offset + 8 * (slot % 2) + PERIOD)/,\
	  lane claimed twice)
	$(call engine_mutant,late_write,rtl/cbf_sweep_sequencer.sv,\
	  s/entry(ENTRY_WRITE_CYCLE + item);/entry(ENTRY_WRITE_CYCLE + item) + 20 * (item == 9);/,\
	  writes outstanding)
	$(call engine_mutant,end_stuck,rtl/cbf_sweep_sequencer.sv,\
	  s/assign end_emit = end_due \&\& !group_emit;/assign end_emit = end_due \&\& !end_due;/,\
	  end record and a later group due)
	$(call engine_mutant,lane_latency,rtl/cbf_pkg.sv,\
	  s/\(LANE_LATENCY *= *\)\([0-9]*\)/\1\2 + 1/,\
	  CORDIC unit output out of schedule)
	$(call engine_mutant,theta_shared,rtl/cbf_sweep_sequencer.sv,\
	  s/if (theta_now) begin/if (theta_valid) begin/,\
	  CHECK V FAIL K=4,$(ENGINE_ANGLES))
