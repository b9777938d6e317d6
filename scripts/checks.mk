# ------------------------------------------------------------------
# checks.mk  Own checks of the latest placed or routed design
# ------------------------------------------------------------------

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3

ifndef PNR_EXE
include $(CHECKS_ROOT)/tools/tools.mk
endif
ifndef SIM_CMD
include $(CHECKS_ROOT)/tools/sim.mk
endif

# ==================================================================
# Design under check
# ==================================================================

CONFIG_BUILD   ?= build
CHECKS_BUILD    = $(CONFIG_BUILD)/checks
CHECKS_DEFS     = $(CONFIG_BUILD)/flow/def
CHECKS_RESULTS  = $(CONFIG_BUILD)/flow/results/asap7/cbf/base
CHECKS_LOGS     = $(CONFIG_BUILD)/flow/logs/asap7/cbf/base

# The latest stage DEF unless one is given. A netlist is written from
# it unless one is given, and the SPEF of the same stage is read where
# the flow wrote one.
CHECKS_STAGES  ?= 3_place 4_cts 5_1_grt 5_route 6_final
CHECKS_DEF     ?= $(lastword $(wildcard $(foreach stage,$(CHECKS_STAGES),$(CHECKS_DEFS)/$(stage).def)))
CHECKS_STAGE    = $(basename $(notdir $(CHECKS_DEF)))
CHECKS_SPEF    ?= $(wildcard $(CHECKS_RESULTS)/$(CHECKS_STAGE).spef)
CHECKS_NETLIST ?=
CHECKS_SIM_NETLIST = $(or $(CHECKS_NETLIST),$(CHECKS_BUILD)/netlist/$(CHECKS_STAGE).v)

# Functional timing at SS
CHECKS_SDC  = constraints/cbf_func.sdc
CHECKS_LIBS = $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)

# Clock tree limits at SS, ps
CHECKS_INSERTION_LIMIT ?= 300
CHECKS_SKEW_LIMIT      ?= 40

# Simulation runs
CHECKS_STITCH_LOG  ?= $(CHECKS_LOGS)/3_1_place_gp_skip_io.log
CHECKS_SCAN_CHAINS  = 8
CHECKS_SCAN_SEED   ?= 1
CHECKS_RESET_SEEDS ?= 1 2 3

# Checks and tool calls
CHECKS = check-scan check-reset check-clock check-register-file check-utilization check-vt check-spares

CHECKS_LAYOUT = $(PNR_EXE) -no_init -threads $(TOOL_THREADS) -exit
CHECKS_TIMING = CBF_LIBS="$(CHECKS_LIBS)" CBF_SDC=$(CHECKS_SDC) CBF_SPEF=$(CHECKS_SPEF)

# Stage DEF present
define checks_need_def
	@test -n "$(CHECKS_DEF)" -a -f "$(CHECKS_DEF)" \
	    || { echo "checks: no stage DEF ($(CHECKS_DEF)), run the flow first"; exit 1; }
	@echo "checks: $@ on $(CHECKS_DEF)"
endef

# Run a layout script: $(1) variables, $(2) script, $(3) log, $(4) its
# closing line. It passes on status 0 with the closing line.
define checks_layout_run
mkdir -p $(dir $(3)); \
	$(1) $(CHECKS_LAYOUT) $(2) > $(3) 2>&1; status=$$?; \
	grep -E '^$(basename $(notdir $(2))): ' $(3); \
	test $$status -eq 0 && grep -qE '$(4)' $(3)
endef

# Closing lines with commas
CHECKS_CLOCK_PASS       = ^clock_tree: [0-9]+ passed, 0 failed$$
CHECKS_UTILIZATION_PASS = ^utilization: overall +[0-9.]+ +[0-9.]+ +[0-9.]+%$$

.PHONY: checks checks-test checks-netlist $(CHECKS) $(addsuffix -test,$(CHECKS)) sram-clock sram-clock-test

# ==================================================================
# Netlist and cell models
# ==================================================================

# Netlist of the stage
checks-netlist:
	$(checks_need_def)
	mkdir -p $(CHECKS_BUILD)/netlist
	test -n "$(CHECKS_NETLIST)" || CBF_DEF=$(CHECKS_DEF) CBF_NETLIST=$(CHECKS_SIM_NETLIST) \
	    $(CHECKS_LAYOUT) scripts/netlist.tcl > $(CHECKS_BUILD)/netlist/$(CHECKS_STAGE).log 2>&1 \
	    || { tail -20 $(CHECKS_BUILD)/netlist/$(CHECKS_STAGE).log; exit 1; }

# Cell models by flavour
$(CHECKS_BUILD)/cells/models.f: scripts/cell_models.py $(wildcard tests/models/ICG*.sv)
	$(PYTHON) scripts/cell_models.py --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell \
	    --gates tests/models --out $(CHECKS_BUILD)/cells

# Netlist run files: $(1) netlist, $(2) bench, $(3) list
define checks_netlist_files
	mkdir -p $(dir $(3))
	{ cat $(CHECKS_BUILD)/cells/models.f; ls tests/models/fakeram*.sv; echo $(1); echo $(2); } > $(3)
endef

# ==================================================================
# Scan shift through every chain
# ==================================================================

# The chain lengths come from the stitch log, not from the netlist
# under test. A run passes only with every chain passing: $(1) file
# list, $(2) log
define checks_scan_run
lengths=$$(sed -n 's/.*scan chain \([0-9]*\): \([0-9]*\) flops.*/+length\1=\2/p' $(CHECKS_STITCH_LOG)); \
	$(call SIM_CMD,$(1),cbf_scan_tb,$(CHECKS_SCAN_SEED)) $(SIM_NETLIST_FLAGS) $$lengths > $(2) 2>&1; \
	status=$$?; grep '^scan: ' $(2); \
	test $$status -eq 0 && grep -qx 'scan: $(CHECKS_SCAN_CHAINS) passed, 0 failed' $(2)
endef

check-scan: checks-netlist $(CHECKS_BUILD)/cells/models.f
	$(call checks_netlist_files,$(CHECKS_SIM_NETLIST),tests/scan/cbf_scan_tb.sv,$(CHECKS_BUILD)/scan/shift.f)
	@$(call checks_scan_run,$(CHECKS_BUILD)/scan/shift.f,$(CHECKS_BUILD)/scan/shift.log)

# One flop bypassed
check-scan-test: checks-netlist $(CHECKS_BUILD)/cells/models.f
	mkdir -p $(CHECKS_BUILD)/scan
	$(PYTHON) scripts/scan_fault.py $(CHECKS_SIM_NETLIST) $(CHECKS_BUILD)/scan/bypassed.v
	$(call checks_netlist_files,$(CHECKS_BUILD)/scan/bypassed.v,tests/scan/cbf_scan_tb.sv,$(CHECKS_BUILD)/scan/bypassed.f)
	@! { $(call checks_scan_run,$(CHECKS_BUILD)/scan/bypassed.f,$(CHECKS_BUILD)/scan/bypassed.log); }
	grep -E '^scan: [0-9]+ passed, 1 failed$$' $(CHECKS_BUILD)/scan/bypassed.log

# ==================================================================
# Control outputs known after reset
# ==================================================================

# One run: $(1) file list, $(2) seed, $(3) log, $(4) options
define checks_reset_run
$(call SIM_CMD,$(1),cbf_xcheck_tb,$(2)) $(4) > $(3) 2>&1; \
	status=$$?; summary=$$(grep -E '^xcheck: [0-9]+ passed' $(3)); \
	echo "$(notdir $(3)): $${summary:-no verdict}"; \
	grep -E '^xcheck: .* FAIL' $(3); \
	test $$status -eq 0 && grep -qx 'xcheck: 6 passed, 0 failed' $(3)
endef

# RTL run files
$(CHECKS_BUILD)/reset/rtl.f: $(or $(CONFIG_DESIGN),design.json)
	mkdir -p $(dir $@)
	{ $(PYTHON) scripts/design_files.py --design $< --list | tr ' ' '\n'; ls tests/models/*.sv; \
	  echo tests/xcheck/cbf_xcheck_tb.sv; } > $@

check-reset: checks-netlist $(CHECKS_BUILD)/cells/models.f $(CHECKS_BUILD)/reset/rtl.f
	$(call checks_netlist_files,$(CHECKS_SIM_NETLIST),tests/xcheck/cbf_xcheck_tb.sv,$(CHECKS_BUILD)/reset/netlist.f)
	@failed=0; \
	for seed in $(CHECKS_RESET_SEEDS); do \
	    { $(call checks_reset_run,$(CHECKS_BUILD)/reset/rtl.f,$$seed,$(CHECKS_BUILD)/reset/rtl_$$seed.log,); } \
	        || failed=1; \
	    { $(call checks_reset_run,$(CHECKS_BUILD)/reset/netlist.f,$$seed,$(CHECKS_BUILD)/reset/netlist_$$seed.log,$(SIM_NETLIST_FLAGS)); } \
	        || failed=1; \
	done; \
	exit $$failed

# Resets never asserted
check-reset-test: checks-netlist $(CHECKS_BUILD)/cells/models.f $(CHECKS_BUILD)/reset/rtl.f
	$(call checks_netlist_files,$(CHECKS_SIM_NETLIST),tests/xcheck/cbf_xcheck_tb.sv,$(CHECKS_BUILD)/reset/netlist.f)
	@! { $(call checks_reset_run,$(CHECKS_BUILD)/reset/rtl.f,1,$(CHECKS_BUILD)/reset/rtl_no_reset.log,+reset_percent=0); }
	grep -E '^xcheck: [0-9]+ passed, [1-9][0-9]* failed' $(CHECKS_BUILD)/reset/rtl_no_reset.log
	@! { $(call checks_reset_run,$(CHECKS_BUILD)/reset/netlist.f,1,$(CHECKS_BUILD)/reset/netlist_no_reset.log,$(SIM_NETLIST_FLAGS) +reset_percent=0); }
	grep -E '^xcheck: [0-9]+ passed, [1-9][0-9]* failed' $(CHECKS_BUILD)/reset/netlist_no_reset.log

# ==================================================================
# Clock insertion and skew
# ==================================================================

CHECKS_CLOCK_LOG ?= $(CHECKS_BUILD)/clock/clock_tree.log

check-clock:
	$(checks_need_def)
	@$(call checks_layout_run,CBF_DEF=$(CHECKS_DEF) $(CHECKS_TIMING) CBF_INSERTION_LIMIT=$(CHECKS_INSERTION_LIMIT) \
	    CBF_SKEW_LIMIT=$(CHECKS_SKEW_LIMIT),scripts/clock_tree.tcl,$(CHECKS_CLOCK_LOG),$(CHECKS_CLOCK_PASS))

# Tighter limits
check-clock-test:
	! $(MAKE) --no-print-directory check-clock CHECKS_INSERTION_LIMIT=10 CHECKS_SKEW_LIMIT=1 \
	    CHECKS_CLOCK_LOG=$(CHECKS_BUILD)/clock/tight.log
	grep -E '^clock_tree: FAIL clk insertion .* limit 10 ps' $(CHECKS_BUILD)/clock/tight.log
	grep -E '^clock_tree: FAIL clk skew .* limit 1 ps' $(CHECKS_BUILD)/clock/tight.log

# ==================================================================
# SRAM clock lead and hold buffers
# ==================================================================

# The FF cell libraries carry the SS names with the corner changed,
# and the SRAM views serve every corner.
CHECKS_FF_LIBS     = $(subst _SS_,_FF_,$(SYNTH_CELL_LIBS)) $(SYNTH_MACRO_LIBS)
CHECKS_FF_MISSING  = $(filter-out $(wildcard $(CHECKS_FF_LIBS)),$(CHECKS_FF_LIBS))
CHECKS_SRAM_LOGS  ?= $(CHECKS_BUILD)/sram_clock
CHECKS_SRAM_GATES ?= 1

# A layout whose SRAM clock pins sit on the tree itself, such as that of
# release 2.0, is read with CHECKS_SRAM_GATES=0.

# On the final layout, each corner reads the sign-off's own extraction
# of that corner where the hand-off has run it on the same DEF (make
# handoff-views), since one SPEF read at both corners leaves the fast
# corner's figures off; elsewhere, or with CHECKS_SRAM_RC= empty, the
# flow's SPEF of the stage serves both.
CHECKS_SRAM_RC ?= $(if $(filter 6_final,$(CHECKS_STAGE)),$(patsubst %/report.json,%,$(wildcard $(CONFIG_BUILD)/handoff/signoff-parasitics/report.json)))
checks_sram_spef = $(if $(CHECKS_SRAM_RC),$(CHECKS_SRAM_RC)/parasitics/$(1).spef,$(CHECKS_SPEF))

# One corner: $(1) corner, $(2) libraries, $(3) more variables
define checks_sram_run
$(call checks_layout_run,CBF_CORNER=$(1) CBF_DEF=$(CHECKS_DEF) CBF_SPEF=$(call checks_sram_spef,$(1)) CBF_SDC=$(CHECKS_SDC) \
	    CBF_LIBS="$(2)" CBF_SRAM_GATES=$(CHECKS_SRAM_GATES) $(3),scripts/sram_clock.tcl,$(CHECKS_SRAM_LOGS)/$(1).log,^sram_clock: $(1) pass$$)
endef

# The DEF and SPEF are checked by the script, so that a missing one
# shows in its log. A sign-off extraction must be of the DEF read.
sram-clock:
	@test -z "$(CHECKS_FF_MISSING)" || { echo "checks: no FF library $(CHECKS_FF_MISSING)"; exit 1; }
	@echo "checks: $@ on $(or $(CHECKS_DEF),no stage DEF)"
	@test -z "$(CHECKS_SRAM_RC)" || $(PYTHON) scripts/handoff.py extraction --folder $(CHECKS_SRAM_RC) --corners SS FF -- $(CHECKS_DEF)
	@failed=0; \
	{ $(call checks_sram_run,SS,$(CHECKS_LIBS),CBF_SRAM_HOLD=1); } || failed=1; \
	{ $(call checks_sram_run,FF,$(CHECKS_FF_LIBS),); } || failed=1; \
	exit $$failed

# Missing DEF, missing SPEF and a missing sign-off extraction
sram-clock-test:
	! $(MAKE) --no-print-directory sram-clock CHECKS_DEF=$(CHECKS_BUILD)/sram_clock/missing.def \
	    CHECKS_SRAM_LOGS=$(CHECKS_BUILD)/sram_clock/missing
	grep -x 'sram_clock: FAIL no DEF ($(CHECKS_BUILD)/sram_clock/missing.def)' $(CHECKS_BUILD)/sram_clock/missing/SS.log
	! $(MAKE) --no-print-directory sram-clock CHECKS_SPEF=$(CHECKS_BUILD)/sram_clock/missing.spef CHECKS_SRAM_RC= \
	    CHECKS_SRAM_LOGS=$(CHECKS_BUILD)/sram_clock/missing
	grep -x 'sram_clock: FAIL no SPEF ($(CHECKS_BUILD)/sram_clock/missing.spef)' $(CHECKS_BUILD)/sram_clock/missing/FF.log
	! $(MAKE) --no-print-directory sram-clock CHECKS_SRAM_RC=$(CHECKS_BUILD)/sram_clock/missing_rc \
	    CHECKS_SRAM_LOGS=$(CHECKS_BUILD)/sram_clock/missing > $(CHECKS_BUILD)/sram_clock/missing/rc.log 2>&1
	grep '^handoff: FAIL' $(CHECKS_BUILD)/sram_clock/missing/rc.log

# ==================================================================
# Register file slack and area
# ==================================================================

check-register-file:
	$(checks_need_def)
	@$(call checks_layout_run,CBF_DEF=$(CHECKS_DEF) $(CHECKS_TIMING),scripts/register_file.tcl,$(CHECKS_BUILD)/register_file/report.log,^register_file: pass)

# Register file renamed
check-register-file-test:
	$(checks_need_def)
	mkdir -p $(CHECKS_BUILD)/register_file
	sed 's/u_engine\.register_file\./u_engine.renamed_file./g' $(CHECKS_DEF) > $(CHECKS_BUILD)/register_file/renamed.def
	@! { $(call checks_layout_run,CBF_DEF=$(CHECKS_BUILD)/register_file/renamed.def $(CHECKS_TIMING),scripts/register_file.tcl,$(CHECKS_BUILD)/register_file/renamed.log,^register_file: pass); }
	grep '^register_file: FAIL no word flops under u_engine.register_file' $(CHECKS_BUILD)/register_file/renamed.log

# ==================================================================
# Utilization and SLVT share
# ==================================================================

check-utilization:
	$(checks_need_def)
	@$(call checks_layout_run,CBF_DEF=$(CHECKS_DEF),scripts/utilization.tcl,$(CHECKS_BUILD)/utilization/report.log,$(CHECKS_UTILIZATION_PASS))

# One Gram SRAM missing
check-utilization-test:
	$(checks_need_def)
	mkdir -p $(CHECKS_BUILD)/utilization
	name=$$(awk '$$3 == "fakeram_256x128" { print $$2; exit }' $(CHECKS_DEF)); \
	    sed -e "/^    - $$name fakeram_256x128 /d" -e "s/ ( $$name [^)]* )//g" $(CHECKS_DEF) \
	    > $(CHECKS_BUILD)/utilization/no_sram.def
	@! { $(call checks_layout_run,CBF_DEF=$(CHECKS_BUILD)/utilization/no_sram.def,scripts/utilization.tcl,$(CHECKS_BUILD)/utilization/no_sram.log,$(CHECKS_UTILIZATION_PASS)); }
	grep '^utilization: 3 Gram SRAMs found, four expected' $(CHECKS_BUILD)/utilization/no_sram.log

check-vt:
	$(checks_need_def)
	@$(call checks_layout_run,CBF_DESIGN=$(CHECKS_DEF),scripts/vt_share.tcl,$(CHECKS_BUILD)/vt/report.log,^vt_share: pass)

# RVT cells turned SLVT
check-vt-test:
	$(checks_need_def)
	mkdir -p $(CHECKS_BUILD)/vt
	sed '/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_R /_ASAP7_75t_SL /' $(CHECKS_DEF) > $(CHECKS_BUILD)/vt/slvt.def
	@! { $(call checks_layout_run,CBF_DESIGN=$(CHECKS_BUILD)/vt/slvt.def,scripts/vt_share.tcl,$(CHECKS_BUILD)/vt/slvt.log,^vt_share: pass); }
	grep '^vt_share: FAIL' $(CHECKS_BUILD)/vt/slvt.log

# ==================================================================
# Spare cells
# ==================================================================

# Every spare input is tied on a base, and tied or on the design's logic
# after an ECO.
CHECKS_SPARE_STAGE ?= $(if $(CONFIG_BASE),eco,base)
CHECKS_SPARE_RUN    = CBF_SPARE_STAGE=$(CHECKS_SPARE_STAGE) FLOW_HOME=$(FLOW_HOME)

check-spares:
	$(checks_need_def)
	@$(call checks_layout_run,$(CHECKS_SPARE_RUN) CBF_DEF=$(CHECKS_DEF),scripts/spare_report.tcl,$(CHECKS_BUILD)/spares/report.log,^spare_report: PASS$$)

# One spare input cut from its tie, one spare flop's scan input cut, and
# one spare flop clocked by the gate of another cluster
check-spares-test:
	$(checks_need_def)
	mkdir -p $(CHECKS_BUILD)/spares
	cluster=$$(grep -o -m 1 'spare_x[0-9]*y[0-9]*\.gate ' $(CHECKS_DEF) | cut -d. -f1); \
	other=$$(grep -o 'spare_x[0-9]*y[0-9]*\.gate ' $(CHECKS_DEF) | cut -d. -f1 | grep -v -x $$cluster | head -1); \
	perl -pe "s/ \( $$cluster\.nand1 B \)//" $(CHECKS_DEF) > $(CHECKS_BUILD)/spares/untied.def; \
	perl -pe "s/ \( $$cluster\.flop2 SI \)//" $(CHECKS_DEF) > $(CHECKS_BUILD)/spares/unchained.def; \
	perl -pe "s/ \( $$cluster\.flop1 CLK \)//; s/^(    - $$other\.gated_clock) /\$$1 ( $$cluster.flop1 CLK ) /" $(CHECKS_DEF) \
	    > $(CHECKS_BUILD)/spares/regated.def; \
	echo "$$cluster $$other" > $(CHECKS_BUILD)/spares/clusters.txt
	@for fault in untied unchained regated; do \
	    ! { $(call checks_layout_run,$(CHECKS_SPARE_RUN) CBF_DEF=$(CHECKS_BUILD)/spares/$$fault.def,scripts/spare_report.tcl,$(CHECKS_BUILD)/spares/$$fault.log,^spare_report: PASS$$); } \
	    > /dev/null || { echo "check-spares-test: the $$fault layout passed"; exit 1; }; \
	done
	read cluster other < $(CHECKS_BUILD)/spares/clusters.txt; \
	grep -x "spare_report: FAIL $$cluster.nand1/B is open" $(CHECKS_BUILD)/spares/untied.log && \
	grep -E "^spare_report: FAIL [0-9]+ spare flops off every scan chain, first $$cluster.flop2$$" $(CHECKS_BUILD)/spares/unchained.log && \
	grep -x "spare_report: FAIL $$cluster.flop1 is clocked by $$other.gate, not by $$cluster.gate" $(CHECKS_BUILD)/spares/regated.log

# ==================================================================
# All checks
# ==================================================================

# Every check runs even after a failure, so that one run shows all.
define checks_all
	@passed=0; failed=0; failures=""; \
	for step in $(1); do \
	    echo "=== checks: $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); failures="$$failures $$step"; \
	    fi; \
	done; \
	test -z "$$failures" || echo "checks: failed:$$failures"; \
	echo "checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

checks:
	$(call checks_all,$(CHECKS))

checks-test:
	$(call checks_all,$(addsuffix -test,$(CHECKS)))
