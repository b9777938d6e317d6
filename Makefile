# ------------------------------------------------------------------
# Makefile  Torrevieja-CBF build, tests and layout
# ------------------------------------------------------------------

.DEFAULT_GOAL := ci

# ==================================================================
# Configurations
# ==================================================================

# cbf holds K = 2 groups in flight and is the default of every target.
# make CONFIG=cbf_k3 TARGET builds the derivative at K = 3 from its own
# design description, flow settings and sign-off configuration, in its
# own folder. cbf_eco and cbf_k3_eco are the metal-only ECO of release
# 2.2 on the final layout of their base (CONFIG_BASE), with the RTL and
# testbench of the patched copy (eco/eco.mk).
CONFIG ?= cbf

ifeq ($(CONFIG),cbf)
CONFIG_BUILD  = build
CONFIG_DESIGN = design.json
CONFIG_LAYOUT = flow/config.mk
CONFIG_VIEWS  = views
CONFIG_IMAGES = doc/images
CONFIG_SLOTS  = 2
else ifeq ($(CONFIG),cbf_k3)
CONFIG_BUILD  = build/cbf_k3
CONFIG_DESIGN = design_k3.json
CONFIG_LAYOUT = flow/config.mk flow/cbf_k3.mk
CONFIG_VIEWS  = views/cbf_k3
CONFIG_IMAGES = doc/images/cbf_k3
CONFIG_SLOTS  = 3
else ifeq ($(CONFIG),cbf_eco)
CONFIG_BUILD  = build/cbf_eco
CONFIG_DESIGN = design_eco.json
CONFIG_LAYOUT = flow/config.mk
CONFIG_VIEWS  = views/cbf_eco
CONFIG_IMAGES = doc/images/cbf_eco
CONFIG_SLOTS  = 2
CONFIG_BASE   = cbf
CONFIG_BASE_VIEWS = views
else ifeq ($(CONFIG),cbf_k3_eco)
CONFIG_BUILD  = build/cbf_k3_eco
CONFIG_DESIGN = design_k3_eco.json
CONFIG_LAYOUT = flow/config.mk flow/cbf_k3.mk
CONFIG_VIEWS  = views/cbf_k3_eco
CONFIG_IMAGES = doc/images/cbf_k3_eco
CONFIG_SLOTS  = 3
CONFIG_BASE   = cbf_k3
CONFIG_BASE_VIEWS = views/cbf_k3
else
$(error CONFIG=$(CONFIG) is not a configuration: cbf, cbf_k3, cbf_eco or cbf_k3_eco)
endif
CONFIG_SIGNOFF = signoff/$(CONFIG).toml

# Defines of the design description, as NAME=VALUE
CONFIG_DEFINES := $(shell python3 scripts/design_files.py --design $(CONFIG_DESIGN) --defines)

# Groups in flight (K) of the simulation targets, the configuration's
# own by default: make SLOTS=4 unit bench-runs builds the benches at
# K = 4 through the design define CBF_SLOTS. The flow takes K from the
# design description alone.
SLOTS        ?= $(CONFIG_SLOTS)
SLOTS_DEFINE  = $(if $(filter-out 2,$(SLOTS)),+define+CBF_SLOTS=$(SLOTS))

include eco/eco.mk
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
-include eco/unit/unit.mk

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

# ==================================================================
# SRAM accesses on the workload
# ==================================================================

# The workload run with access counters bound into the Gram ring and the
# tile buffer, for this checkout and for the RTL, models and bench of an
# earlier commit (SRAM_READS_EARLIER), whose counts it prints beside.
SRAM_READS_BUILD    = build/sram_reads
SRAM_READS_EARLIER ?= 6390fcb

.PHONY: sram-reads

sram-reads:
	rm -rf $(SRAM_READS_BUILD) && mkdir -p $(SRAM_READS_BUILD)/earlier
	git archive $(SRAM_READS_EARLIER) rtl tests/models tests/tb scripts/design_files.py design.json \
	    | tar -x -C $(SRAM_READS_BUILD)/earlier
	cd $(SRAM_READS_BUILD)/earlier && for file in $$(python3 scripts/design_files.py --list) tests/models/*.sv \
	    tests/tb/cbf_tb.sv; do echo $(abspath $(SRAM_READS_BUILD))/earlier/$$file; done > ../earlier.f
	for file in $$(python3 scripts/design_files.py --list) tests/models/*.sv tests/tb/cbf_tb.sv; do \
	    echo $(abspath .)/$$file; done > $(SRAM_READS_BUILD)/now.f
	for run in earlier now; do \
	    echo $(abspath tests/probes/cbf_sram_reads.sv) >> $(SRAM_READS_BUILD)/$$run.f; \
	    $(call SIM_CMD,$(SRAM_READS_BUILD)/$$run.f,cbf_tb,1) +test=workload +period_ns=1.041 \
	        < /dev/null > $(SRAM_READS_BUILD)/$$run.log 2>&1; \
	    status=$$?; \
	    grep -E '^(sram_reads|FIGURE)' $(SRAM_READS_BUILD)/$$run.log | sed "s/^/$$run  /"; \
	    test $$status -eq 0 && grep -qx 'BENCH PASS' $(SRAM_READS_BUILD)/$$run.log || exit 1; \
	done
