# ------------------------------------------------------------------
# flow.mk  Synthesis, floorplan, placement and CI targets
# ------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= python3

include tools/tools.mk

.DELETE_ON_ERROR:

# The flow builds K = 2 for cbf and K = 3 for cbf_k3, from the define
# of the configuration's design description. SLOTS serves simulation.
FLOW_GOALS  = synth floorplan global_place place cts global_route route final gds signoff% handoff% views \
              equivalence equivalence-final check% worst-paths images ci
DESIGN_SLOTS = $(or $(patsubst CBF_SLOTS=%,%,$(filter CBF_SLOTS=%,$(CONFIG_DEFINES))),2)
ifneq ($(filter $(FLOW_GOALS),$(MAKECMDGOALS)),)
ifneq ($(DESIGN_SLOTS),$(CONFIG_SLOTS))
$(error $(CONFIG_DESIGN) sets K = $(DESIGN_SLOTS); the flow builds $(CONFIG) at K = $(CONFIG_SLOTS) only)
endif
ifneq ($(SLOTS),$(CONFIG_SLOTS))
$(error SLOTS=$(SLOTS) applies to simulation targets; the flow builds $(CONFIG) at K = $(CONFIG_SLOTS))
endif
endif

# ==================================================================
# Sources and folders
# ==================================================================

RTL_FILES   ?= $(shell $(PYTHON) scripts/design_files.py --design $(CONFIG_DESIGN) --list)
SYNTH_DEFINES = $(CONFIG_DEFINES)
FUNC_SDC     = constraints/cbf_func.sdc
FLOW_CONFIG  = $(CONFIG_LAYOUT)

# A setting of the flow configuration by name, the last one given
flow_setting = $(shell sed -n 's/^export $(1) *= *//p' $(FLOW_CONFIG) | tail -n 1)

# Pin plan of the configuration, none where its setting is empty
PIN_PLAN = $(subst $$(FLOW_SCRIPTS)/,flow/,$(call flow_setting,CBF_PIN_PLAN))

SYNTH_DIR     = $(CONFIG_BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/cbf_top.v
FLOW_BUILD    = $(CONFIG_BUILD)/flow
RESULTS       = $(FLOW_BUILD)/results/asap7/cbf/base
LOGS          = $(FLOW_BUILD)/logs/asap7/cbf/base
HASHES        = $(FLOW_BUILD)/hash
DEFS          = $(FLOW_BUILD)/def
CORE_FILE     = $(FLOW_BUILD)/core.env

# The platform overwrites DONT_USE_CELLS, so the flow gets it on the
# command line. Scan flops stay usable for sizing.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(abspath $(lastword $(FLOW_CONFIG))) \
       WORK_HOME=$(abspath $(FLOW_BUILD)) $(ORFS_TOOL_VARS) \
       DONT_USE_CELLS='$(FLOW_DONT_USE)' \
       DIE_AREA="$$(sed -n 's/^DIE_AREA=//p' $(CORE_FILE))" \
       CORE_AREA="$$(sed -n 's/^CORE_AREA=//p' $(CORE_FILE))"

# Write a DEF of a stage database: $(1) stage name
define stage_def
	mkdir -p $(DEFS)
	CBF_DB=$(abspath $(RESULTS))/$(1).odb CBF_DEF=$(abspath $(DEFS))/$(1).def \
	    $(PNR_EXE) -no_init -exit flow/write_def.tcl > $(LOGS)/$(1)_def.log 2>&1 \
	    || { tail -20 $(LOGS)/$(1)_def.log; exit 1; }
endef

# ==================================================================
# Content hashes
# ==================================================================

# A stage reruns when the content of its inputs changes, not their date.
# Each hash file is rewritten only when its sum differs.
define content_hash
	@mkdir -p $(dir $@)
	@{ cat $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $(notdir $@)"; fi
endef

.PHONY: flow_always
flow_always:

$(HASHES)/synth.sha: flow_always
	$(call content_hash,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(RTL_FILES) $(SYNTH_SETTINGS)$(if $(SYNTH_DEFINES), $(SYNTH_DEFINES)))

$(HASHES)/floorplan.sha: $(SYNTH_NETLIST) flow_always
	$(call content_hash,$(SYNTH_NETLIST) $(FUNC_SDC) $(FLOW_CONFIG) flow/core_size.tcl flow/scan_swap.tcl \
	    flow/pins.tcl $(PIN_PLAN) flow/macros.tcl flow/pdn.tcl,$(FLOW_DONT_USE) $(ORFS_TOOL_VARS))

$(HASHES)/global_place.sha: $(HASHES)/floorplan.sha flow_always
	$(call content_hash,$(HASHES)/floorplan.sha flow/spares_and_scan.tcl flow/spare_cells.tcl flow/scan_stitch.tcl,)

$(HASHES)/place.sha: $(HASHES)/global_place.sha flow_always
	$(call content_hash,$(HASHES)/global_place.sha,)

$(HASHES)/check_design.sha: $(HASHES)/global_place.sha flow_always
	$(call content_hash,$(HASHES)/global_place.sha flow/check_design.tcl $(FUNC_SDC),)

$(HASHES)/cts.sha: $(HASHES)/place.sha flow_always
	$(call content_hash,$(HASHES)/place.sha flow/parasitics.tcl flow/pre_cts.tcl flow/post_cts.tcl,)

$(HASHES)/global_route.sha: $(HASHES)/cts.sha flow_always
	$(call content_hash,$(HASHES)/cts.sha,)

$(HASHES)/route.sha: $(HASHES)/global_route.sha flow_always
	$(call content_hash,$(HASHES)/global_route.sha,)

$(HASHES)/eco.sha: $(HASHES)/route.sha flow_always
	$(call content_hash,$(HASHES)/route.sha flow/eco.tcl,$(ECO_CLK_PERIOD) $(ECO_TOOL_VARS))

$(HASHES)/final.sha: $(HASHES)/eco.sha flow_always
	$(call content_hash,$(HASHES)/eco.sha flow/final_rc.tcl,)

# ==================================================================
# Stages
# ==================================================================

.PHONY: synth floorplan global_place place cts global_route route final gds design-files

synth: $(SYNTH_NETLIST)
floorplan: $(DEFS)/2_floorplan.def
global_place: $(FLOW_BUILD)/global_place.ok
place: $(DEFS)/3_place.def
cts: $(DEFS)/4_cts.def
global_route: $(DEFS)/5_1_grt.def
route: $(DEFS)/5_route.def
final: $(DEFS)/6_final.def
gds: $(RESULTS)/6_final.gds

design-files:
	$(PYTHON) scripts/design_files.py --update

$(SYNTH_NETLIST): $(HASHES)/synth.sha
	$(call run_synthesis,$(SYNTH_DIR))
	CBF_DESIGN=$(SYNTH_NETLIST) $(PNR_EXE) -no_init -exit scripts/vt_share.tcl > $(SYNTH_DIR)/vt_share.txt 2>&1 \
	    || { cat $(SYNTH_DIR)/vt_share.txt; exit 1; }
	tail -3 $(SYNTH_DIR)/vt_share.txt

ifndef CONFIG_BASE

$(DEFS)/2_floorplan.def: $(HASHES)/floorplan.sha
	mkdir -p $(FLOW_BUILD) $(RESULTS) $(LOGS)
	CBF_NETLIST=$(abspath $(SYNTH_NETLIST)) CBF_CORE_FILE=$(abspath $(CORE_FILE)) \
	CBF_UTILIZATION=$(call flow_setting,CBF_UTILIZATION) CBF_ASPECT=$(call flow_setting,CBF_ASPECT) \
	CBF_CORE_MARGIN=$(call flow_setting,CBF_CORE_MARGIN) CBF_FROZEN_CORE="$(call flow_setting,CBF_FROZEN_CORE)" \
	    $(PNR_EXE) -no_init -exit flow/core_size.tcl > $(LOGS)/core_size.log 2>&1 \
	    || { tail -20 $(LOGS)/core_size.log; exit 1; }
	grep '^core_size' $(LOGS)/core_size.log
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(call stage_def,2_floorplan)

$(DEFS)/3_3_place_gp.def: $(HASHES)/global_place.sha $(DEFS)/2_floorplan.def
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call stage_def,3_3_place_gp)

$(FLOW_BUILD)/global_place.ok: $(DEFS)/3_3_place_gp.def $(HASHES)/check_design.sha
	CBF_DB=$(abspath $(RESULTS))/3_3_place_gp.odb CBF_SDC=$(abspath $(FUNC_SDC)) \
	CBF_LIBS="$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)" \
	    $(PNR_EXE) -no_init -threads $(TOOL_THREADS) -exit flow/check_design.tcl \
	    > $(LOGS)/check_design.log 2>&1; status=$$?; grep '^check_design' $(LOGS)/check_design.log; test $$status -eq 0
	touch $@

$(DEFS)/3_place.def: $(HASHES)/place.sha $(FLOW_BUILD)/global_place.ok
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call stage_def,3_4_place_resized)
	$(call stage_def,3_place)

$(DEFS)/4_cts.def: $(HASHES)/cts.sha $(DEFS)/3_place.def
	$(ORFS) do-4_1_cts do-4_cts
	$(call stage_def,4_cts)

$(DEFS)/5_1_grt.def: $(HASHES)/global_route.sha $(DEFS)/4_cts.def
	$(ORFS) do-5_1_grt
	$(call stage_def,5_1_grt)

# Fill reads 5_2_route.odb, so the router's own result is kept under
# another name and the ECO stage writes that database.
$(RESULTS)/5_2_route_pre_eco.odb: $(HASHES)/route.sha $(DEFS)/5_1_grt.def
	$(ORFS) do-5_2_route
	mv $(RESULTS)/5_2_route.odb $@

# ECO_CLK_PERIOD=PS times the ECO stage alone against a copy of the
# functional constraints with that clk period. The stages before it
# keep the period of the constraints.
ECO_CLK_PERIOD ?=
ECO_DIR         = $(FLOW_BUILD)/eco
ECO_SDC         = $(if $(ECO_CLK_PERIOD),$(ECO_DIR)/cbf_func_clk$(ECO_CLK_PERIOD).sdc,$(FUNC_SDC))

$(ECO_DIR)/cbf_func_clk%.sdc: $(FUNC_SDC)
	mkdir -p $(ECO_DIR)
	sed -E 's/^set clk_period +[0-9]+$$/set clk_period  $*/' $< > $@
	grep -Eq '^set clk_period  [0-9]+$$' $@ && grep -q '^set clk_period  $*$$' $@ \
	    || { echo "eco: no clk period of $* in $@"; rm -f $@; exit 1; }

$(DEFS)/5_route.def: $(HASHES)/eco.sha $(RESULTS)/5_2_route_pre_eco.odb $(ECO_SDC)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_2_eco CBF_SDC=$(abspath $(ECO_SDC)) \
	    $(ECO_TOOL_VARS) > /dev/null || { tail -30 $(LOGS)/5_2_eco.log; exit 1; }
	grep '^eco:' $(LOGS)/5_2_eco.log
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(call stage_def,5_route)

# The final report writes the routed DEF without the routing
# obstructions of the macros, and the GDS is merged from it.
$(DEFS)/6_final.def: $(HASHES)/final.sha $(DEFS)/5_route.def
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	cp $(RESULTS)/6_final.def $@

$(RESULTS)/6_final.gds: $(DEFS)/6_final.def
	$(ORFS) do-gds

else

# ==================================================================
# ECO stage on the base's final layout
# ==================================================================

# The base is rebuilt from its own sources first. The ECO writes the
# fill stage's database in its own folder, and the flow's final report
# and GDS merge then run on it as on the base.
BASE_BUILD   = $(if $(filter cbf,$(CONFIG_BASE)),build,build/$(CONFIG_BASE))
BASE_FLOW    = $(BASE_BUILD)/flow
BASE_RESULTS = $(BASE_FLOW)/results/asap7/cbf/base
ECO_SCRIPT   = eco/report_events.tcl

# The own scan check takes the chain lengths from the base's stitch
CHECKS_STITCH_LOG = $(BASE_FLOW)/logs/asap7/cbf/base/3_1_place_gp_skip_io.log

$(HASHES)/synth.sha: $(ECO_SOURCE)/applied

$(BASE_FLOW)/def/6_final.def: flow_always
	$(MAKE) --no-print-directory CONFIG=$(CONFIG_BASE) final

$(HASHES)/eco_stage.sha: $(BASE_FLOW)/def/6_final.def flow_always
	$(call content_hash,$(BASE_FLOW)/def/6_final.def $(ECO_SCRIPT) flow/parasitics.tcl $(FUNC_SDC) $(SYNTH_NETLIST),)

$(RESULTS)/6_1_fill.odb: $(HASHES)/eco_stage.sha $(SYNTH_NETLIST)
	mkdir -p $(RESULTS) $(LOGS) $(DEFS)
	cp $(BASE_FLOW)/core.env $(CORE_FILE)
	cp $(BASE_RESULTS)/5_route.sdc $(RESULTS)/5_route.sdc
	cp $(BASE_RESULTS)/6_1_fill.sdc $(RESULTS)/6_1_fill.sdc
	$(ORFS) run RUN_SCRIPT=$(abspath $(ECO_SCRIPT)) RUN_LOG_NAME_STEM=6_0_eco \
	    CBF_BASE_DB=$(abspath $(BASE_RESULTS))/6_final.odb CBF_SDC=$(abspath $(FUNC_SDC)) \
	    CBF_ECO_SYNTH=$(abspath $(SYNTH_NETLIST)) > /dev/null \
	    || { grep '^eco:' $(LOGS)/6_0_eco.log; tail -20 $(LOGS)/6_0_eco.log; rm -f $@; exit 1; }
	grep '^eco:' $(LOGS)/6_0_eco.log

$(DEFS)/6_final.def: $(RESULTS)/6_1_fill.odb
	$(ORFS) do-6_final.sdc do-6_report
	cp $(RESULTS)/6_final.def $@

$(RESULTS)/6_final.gds: $(DEFS)/6_final.def
	$(ORFS) do-gds

endif

# ==================================================================
# Own checks of the placed design
# ==================================================================

.PHONY: equivalence equivalence-final check-design-test check-floorplan check-floorplan-test utilization vt-share

# The design check must reject constraints that name a port the design
# lacks and leave the MAC stream outputs without a delay.
check-design-test: $(DEFS)/3_3_place_gp.def
	mkdir -p $(FLOW_BUILD)/check_test
	grep -v 'mac_out$$' $(FUNC_SDC) > $(FLOW_BUILD)/check_test/broken.sdc
	echo 'set_false_path -hold -from [get_ports missing_port]' >> $(FLOW_BUILD)/check_test/broken.sdc
	! CBF_DB=$(abspath $(RESULTS))/3_3_place_gp.odb CBF_SDC=$(abspath $(FLOW_BUILD))/check_test/broken.sdc \
	CBF_LIBS="$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)" \
	    $(PNR_EXE) -no_init -threads $(TOOL_THREADS) -exit flow/check_design.tcl \
	    > $(FLOW_BUILD)/check_test/broken.log 2>&1
	grep -E '^check_design: FAIL constraint: .*missing_port' $(FLOW_BUILD)/check_test/broken.log
	grep -E '^check_design: FAIL [0-9]+ unconstrained endpoints' $(FLOW_BUILD)/check_test/broken.log

equivalence: $(DEFS)/3_place.def
	mkdir -p $(EQUIV_DIR)
	CBF_DB=$(abspath $(RESULTS))/3_place.odb CBF_NETLIST=$(abspath $(EQUIV_DIR))/placed.v \
	    $(PNR_EXE) -no_init -exit flow/write_netlist.tcl > $(EQUIV_DIR)/write_netlist.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/write_netlist.log; exit 1; }
	$(call run_equivalence,$(EQUIV_DIR)/placed.v,$(EQUIV_DIR))

# The same proof on the netlist of the final layout, with its clock
# trees, hold buffers and ECO changes
# After an ECO the used spare flops keep their spare names in the layout,
# and the proof's copy of the netlist takes the register names of the
# patched synthesis from the ECO stage's map, so that the registers pair.
ECO_REGISTER_MAP = $(FLOW_BUILD)/reports/asap7/cbf/base/eco_register_map.txt
EQUIV_FINAL_NETLIST = $(EQUIV_FINAL_DIR)/$(if $(CONFIG_BASE),final_mapped.v,final.v)

equivalence-final: $(DEFS)/6_final.def
	mkdir -p $(EQUIV_FINAL_DIR)
	CBF_DB=$(abspath $(RESULTS))/6_final.odb CBF_NETLIST=$(abspath $(EQUIV_FINAL_DIR))/final.v \
	    $(PNR_EXE) -no_init -exit flow/write_netlist.tcl > $(EQUIV_FINAL_DIR)/write_netlist.log 2>&1 \
	    || { tail -20 $(EQUIV_FINAL_DIR)/write_netlist.log; exit 1; }
ifdef CONFIG_BASE
	test -s $(ECO_REGISTER_MAP)
	cp $(EQUIV_FINAL_DIR)/final.v $(EQUIV_FINAL_NETLIST)
	while read -r spare register; do \
	    grep -qF "\\$$spare " $(EQUIV_FINAL_NETLIST) || { echo "equivalence: $$spare not in the netlist"; exit 1; }; \
	    SPARE="$$spare" REGISTER="$$register" perl -pi -e 's/\\\Q$$ENV{SPARE}\E /\\$$ENV{REGISTER} /g' $(EQUIV_FINAL_NETLIST); \
	    echo "equivalence: $$spare taken as $$register"; \
	done < $(ECO_REGISTER_MAP)
endif
	$(call run_equivalence,$(EQUIV_FINAL_NETLIST),$(EQUIV_FINAL_DIR))

# Supply points of the static-drop analysis, from the floorplan's M9
# straps into the configuration's sign-off file
.PHONY: supply-points supply-points-check supply-points-test

supply-points: $(DEFS)/2_floorplan.def
	$(PYTHON) scripts/supply_points.py $(DEFS)/2_floorplan.def $(CONFIG_SIGNOFF)

supply-points-check: $(DEFS)/2_floorplan.def
	$(PYTHON) scripts/supply_points.py --check $(DEFS)/2_floorplan.def $(CONFIG_SIGNOFF)

# The check must refuse the points of a grid shifted by one strap pitch.
supply-points-test: $(DEFS)/2_floorplan.def
	mkdir -p $(FLOW_BUILD)/check_test
	perl -pe 's/(M9 \d+ \+ SHAPE STRIPE \( )(\d+)( -?\d+ \) \( )(\d+)/$$1.($$2 + 10800).$$3.($$4 + 10800)/e' \
	    $(DEFS)/2_floorplan.def > $(FLOW_BUILD)/check_test/shifted.def
	! $(PYTHON) scripts/supply_points.py --check $(FLOW_BUILD)/check_test/shifted.def $(CONFIG_SIGNOFF) \
	    > $(FLOW_BUILD)/check_test/shifted.log
	grep -x 'supply_points: FAIL $(CONFIG_SIGNOFF) differs from the straps of $(FLOW_BUILD)/check_test/shifted.def' \
	    $(FLOW_BUILD)/check_test/shifted.log

CHECK_FLOORPLAN = CBF_FLOW_CONFIG="$(FLOW_CONFIG)" CBF_CORE_FILE=$(CORE_FILE) \
                  $(PNR_EXE) -no_init -exit scripts/check_floorplan.tcl

check-floorplan: $(DEFS)/3_place.def
	CBF_DEF=$(DEFS)/3_place.def $(CHECK_FLOORPLAN) > $(FLOW_BUILD)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^check_floorplan: (FAIL|note|[0-9]+ passed)' $(FLOW_BUILD)/check_floorplan.log; \
	    test $$status -eq 0

# CI holds a check to the misses listed for the configuration in
# flow/listed_misses.txt: the check runs unchanged, and the step passes
# only when exactly the listed items fail, with their listed figures.
LISTED_MISSES = flow/listed_misses.txt

.PHONY: check-floorplan-listed listed-misses-test

check-floorplan-listed: $(DEFS)/3_place.def
	rm -f $(FLOW_BUILD)/check_floorplan.log
	-$(MAKE) --no-print-directory check-floorplan
	$(PYTHON) scripts/listed_misses.py --list $(LISTED_MISSES) --config $(CONFIG) --check check_floorplan \
	    $(FLOW_BUILD)/check_floorplan.log

# The comparison must fail on a log with an item that fails unlisted, on
# one where a listed miss passes, on a listed miss whose figure changed,
# on a log cut before its summary and on a malformed list.
LISTED_TEST = $(CONFIG_BUILD)/listed_misses_test

listed-misses-test:
	mkdir -p $(LISTED_TEST)
	sed -n 's/^cbf \(check_floorplan: FAIL .*\)$$/\1/p' $(LISTED_MISSES) > $(LISTED_TEST)/listed.txt
	test $$(wc -l < $(LISTED_TEST)/listed.txt) -ge 1
	{ echo 'check_floorplan: PASS aspect: core 188.03 x 125.01 um, ratio 1.504'; cat $(LISTED_TEST)/listed.txt; \
	  echo "check_floorplan: 1 passed, $$(wc -l < $(LISTED_TEST)/listed.txt) failed"; } > $(LISTED_TEST)/good.log
	$(PYTHON) scripts/listed_misses.py --list $(LISTED_MISSES) --config cbf --check check_floorplan $(LISTED_TEST)/good.log \
	    | grep '^listed_misses: PASS'
	awk '/ passed, / { $$4 = $$4 + 1 } { print } /^check_floorplan: PASS aspect/ { print "check_floorplan: FAIL orientation: u_gram_buffer.u_sram_0.ram is R180, plan R0" }' \
	    $(LISTED_TEST)/good.log > $(LISTED_TEST)/unlisted.log
	! $(PYTHON) scripts/listed_misses.py --list $(LISTED_MISSES) --config cbf --check check_floorplan $(LISTED_TEST)/unlisted.log \
	    > $(LISTED_TEST)/unlisted.out
	grep -x 'listed_misses: FAIL not listed: check_floorplan: FAIL orientation: u_gram_buffer.u_sram_0.ram is R180, plan R0' \
	    $(LISTED_TEST)/unlisted.out
	awk 'NR == 2 { sub(/: FAIL /, ": PASS ") } / passed, / { $$2 = $$2 + 1; $$4 = $$4 - 1 } { print }' $(LISTED_TEST)/good.log \
	    > $(LISTED_TEST)/passing.log
	! $(PYTHON) scripts/listed_misses.py --list $(LISTED_MISSES) --config cbf --check check_floorplan $(LISTED_TEST)/passing.log \
	    > $(LISTED_TEST)/passing.out
	grep '^listed_misses: FAIL listed for cbf but not seen: ' $(LISTED_TEST)/passing.out
	awk 'NR == 2 { sub(/[0-9]+[.][0-9]%/, "50.0%") } { print }' $(LISTED_TEST)/good.log > $(LISTED_TEST)/changed.log
	! $(PYTHON) scripts/listed_misses.py --list $(LISTED_MISSES) --config cbf --check check_floorplan $(LISTED_TEST)/changed.log \
	    > $(LISTED_TEST)/changed.out
	grep '^listed_misses: FAIL not listed: check_floorplan: FAIL .* 50.0%' $(LISTED_TEST)/changed.out
	head -2 $(LISTED_TEST)/good.log > $(LISTED_TEST)/cut.log
	! $(PYTHON) scripts/listed_misses.py --list $(LISTED_MISSES) --config cbf --check check_floorplan $(LISTED_TEST)/cut.log \
	    > $(LISTED_TEST)/cut.out
	grep '^listed_misses: FAIL .* has 0 summary lines' $(LISTED_TEST)/cut.out
	{ cat $(LISTED_MISSES); echo 'cbf check_floorplan utilization below band'; } > $(LISTED_TEST)/malformed.txt
	! $(PYTHON) scripts/listed_misses.py --list $(LISTED_TEST)/malformed.txt --config cbf --check check_floorplan $(LISTED_TEST)/good.log \
	    > $(LISTED_TEST)/malformed.out
	grep '^listed_misses: FAIL .*: not a listed miss: ' $(LISTED_TEST)/malformed.out

# The check must reject a placed design whose first SRAM is turned by
# 180 degrees.
check-floorplan-test: $(DEFS)/3_place.def
	mkdir -p $(FLOW_BUILD)/check_test
	awk '!done && /fakeram_256x128/ && / N ;/ { sub(/ N ;/, " S ;"); done = 1 } { print }' \
	    $(DEFS)/3_place.def > $(FLOW_BUILD)/check_test/rotated.def
	! CBF_DEF=$(FLOW_BUILD)/check_test/rotated.def $(CHECK_FLOORPLAN) > $(FLOW_BUILD)/check_test/rotated.log 2>&1
	grep -E '^check_floorplan: FAIL orientation: .* is R180' $(FLOW_BUILD)/check_test/rotated.log
	grep -E '^check_floorplan: [0-9]+ passed, [1-9][0-9]* failed' $(FLOW_BUILD)/check_test/rotated.log

# Where the settings hold the register file in the centre, the check
# must reject a placement with every 40th of its cells moved west of the
# Gram SRAMs.
.PHONY: check-floorplan-centre-test

check-floorplan-centre-test: $(DEFS)/3_place.def
	test "$(call flow_setting,CBF_REGISTER_FILE_CENTRE)" = 1
	mkdir -p $(FLOW_BUILD)/check_test
	awk '/^    - u_engine\.register_file\./ && / PLACED \( / && ++count % 40 == 0 { sub(/ PLACED \( [0-9]+ /, " PLACED ( 5000 ") } \
	    { print }' $(DEFS)/3_place.def > $(FLOW_BUILD)/check_test/register_file_west.def
	! CBF_DEF=$(FLOW_BUILD)/check_test/register_file_west.def $(CHECK_FLOORPLAN) > $(FLOW_BUILD)/check_test/register_file_west.log 2>&1
	grep -E '^check_floorplan: FAIL register_file: [0-9]+ of [0-9]+ register file cells west of Gram pair B' \
	    $(FLOW_BUILD)/check_test/register_file_west.log

utilization: $(DEFS)/3_place.def
	CBF_DEF=$(DEFS)/3_place.def $(PNR_EXE) -no_init -exit scripts/utilization.tcl 2>&1 | grep '^utilization'

vt-share: $(DEFS)/3_place.def
	CBF_DESIGN=$(DEFS)/3_place.def $(PNR_EXE) -no_init -exit scripts/vt_share.tcl 2>&1 | grep '^vt_share'

# ==================================================================
# Pictures of the layout
# ==================================================================

.PHONY: images

IMAGE_WIDTH = 1100

# Write a picture of a stage DEF: $(1) DEF, $(2) picture
define stage_image
	mkdir -p $(FLOW_BUILD)/images $(dir $(2))
	CBF_DEF=$(1) CBF_IMAGE=$(abspath $(FLOW_BUILD))/images/$(notdir $(2:.png=.ppm)) CBF_IMAGE_WIDTH=$(IMAGE_WIDTH) \
	FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/save_image.tcl > $(FLOW_BUILD)/images/$(notdir $(2:.png=.log)) 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/images/$(notdir $(2:.png=.log)); exit 1; }
	$(PYTHON) flow/palette_png.py $(FLOW_BUILD)/images/$(notdir $(2:.png=.ppm)) $(2) \
	    "Generated by make images (flow/save_image.tcl, flow/palette_png.py) from $(notdir $(1))"
endef

# The final layout with its spare clusters outlined in white and, after an
# ECO, the spares it used filled in red
define spare_image
	mkdir -p $(FLOW_BUILD)/images $(dir $(2))
	CBF_DEF=$(1) CBF_IMAGE=$(abspath $(FLOW_BUILD))/images/spares.ppm CBF_IMAGE_WIDTH=$(IMAGE_WIDTH) \
	CBF_MARKS=$(abspath $(FLOW_BUILD))/images/spares.marks CBF_USED_SPARES=$(abspath $(FLOW_BUILD))/reports/asap7/cbf/base/eco_changes.txt \
	FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/save_image.tcl > $(FLOW_BUILD)/images/spares.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/images/spares.log; exit 1; }
	$(PYTHON) flow/palette_png.py $(FLOW_BUILD)/images/spares.ppm $(2) \
	    "Generated by make images (flow/save_image.tcl, flow/palette_png.py) from $(notdir $(1)), spares marked" \
	    $(FLOW_BUILD)/images/spares.marks
endef

images: $(if $(CONFIG_BASE),,$(CONFIG_IMAGES)/placed.png) $(CONFIG_IMAGES)/routed.png $(CONFIG_IMAGES)/spares.png

$(CONFIG_IMAGES)/spares.png: $(DEFS)/6_final.def flow/save_image.tcl flow/palette_png.py
	$(call spare_image,$(DEFS)/6_final.def,$@)

$(CONFIG_IMAGES)/placed.png: $(DEFS)/3_place.def flow/save_image.tcl flow/palette_png.py
	$(call stage_image,$(DEFS)/3_place.def,$@)

$(CONFIG_IMAGES)/routed.png: $(DEFS)/6_final.def flow/save_image.tcl flow/palette_png.py
	$(call stage_image,$(DEFS)/6_final.def,$@)

# ==================================================================
# Sign-off runs and CI
# ==================================================================

.PHONY: signoff signoff-function signoff-early ci

SIGNOFF_CORES ?= 4
SIGNOFF_FLAGS ?=

# Every check of the sign-off command on the routed design, built from
# the sources as needed, then the project's own checks and the proof of
# the final netlist. All run even when another fails.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
signoff: $(RESULTS)/6_final.gds
	signoff run $(CONFIG_SIGNOFF) -D flow=$(FLOW_BUILD) -D synth=$(SYNTH_DIR) -j $(SIGNOFF_CORES) \
	    $(SIGNOFF_FLAGS) --out $(CONFIG_BUILD)/signoff/$(CONFIG).full; \
	    status=$$?; $(MAKE) --no-print-directory checks CHECKS_DEFS=$(DEFS) CHECKS_RESULTS=$(RESULTS) \
	    CHECKS_LOGS=$(LOGS); checks=$$?; \
	    $(MAKE) --no-print-directory equivalence-final; equivalence=$$?; \
	    test $$status -eq 0 && test $$checks -eq 0 && test $$equivalence -eq 0

# The same run at the release bars, on which nothing may stay open.
# It writes the report that the hand-off views are packaged against.
.PHONY: signoff-release

signoff-release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS="--release $(SIGNOFF_FLAGS)"

SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

signoff-function: $(if $(CONFIG_BASE),$(ECO_SOURCE)/applied)
	signoff run $(CONFIG_SIGNOFF) --only $(SIGNOFF_FUNCTION_CHECKS) -j $(SIGNOFF_CORES) \
	    --out $(CONFIG_BUILD)/signoff/$(CONFIG).function

signoff-early: $(DEFS)/3_place.def
	signoff run $(CONFIG_SIGNOFF) --early $(DEFS)/3_place.def -j $(SIGNOFF_CORES) --out $(CONFIG_BUILD)/signoff/$(CONFIG).early

# The flow runs through detailed placement and fails on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an
# open supply (global_place), then the placed netlist is proved equal
# to the RTL and the placed design is held to the floorplan targets.
# Every step runs even after a failure, so that one landing shows all.
# The steps of cbf_k3 build only in build/cbf_k3/ and run beside those
# of cbf, each with SIGNOFF_CORES and TOOL_THREADS of its own.
CI_STEPS    = design-files-check model-test vectors signoff-function bench-stall-test place check-design-test equivalence \
              signoff-early check-floorplan-test listed-misses-test check-floorplan-listed lef-check-test lef-check-placed \
              pin-plan-check check-spares-test eco-function eco-unit eco-unit-test eco-bench-test run-excerpt-test
CI_STEPS_K3 = k3-function k3-floorplan k3-eco-function
CI_LOGS     = $(CONFIG_BUILD)/ci

.PHONY: design-files-check k3-function k3-floorplan ci-steps eco-function k3-eco-function

# The ECO configurations' lock, design and bench checks, on the patched
# copy of the RTL and testbench
ECO_FUNCTION_CHECKS = lock,design,bench

eco-function:
	$(MAKE) --no-print-directory CONFIG=cbf_eco signoff-function SIGNOFF_FUNCTION_CHECKS=$(ECO_FUNCTION_CHECKS)

k3-eco-function:
	$(MAKE) --no-print-directory CONFIG=cbf_k3_eco signoff-function SIGNOFF_FUNCTION_CHECKS=$(ECO_FUNCTION_CHECKS)

# The derivative at K = 3: its lock, design, bench, mutant and coverage
# checks, and the floorplan check on its placement
k3-function:
	$(MAKE) --no-print-directory CONFIG=cbf_k3 signoff-function

k3-floorplan:
	$(MAKE) --no-print-directory CONFIG=cbf_k3 check-floorplan-listed check-floorplan-centre-test supply-points-check \
	    lef-check-placed pin-plan-check

design-files-check:
	$(PYTHON) scripts/design_files.py --check

# One stream of steps, one verdict line each
ci-steps:
	@for step in $(CI_STREAM); do \
	    echo "=== ci: $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        echo "ci: step $$step passed"; \
	    else \
	        echo "ci: step $$step FAILED"; \
	    fi; \
	done

# The steps of cbf print as they run, those of cbf_k3 after them. A step
# without its verdict line, as when a stream is killed, counts as failed.
ci:
	@mkdir -p $(CI_LOGS)
	@rm -f $(CI_LOGS)/cbf.log $(CI_LOGS)/cbf_k3.log
	@$(MAKE) --no-print-directory ci-steps CI_STREAM="$(CI_STEPS_K3)" > $(CI_LOGS)/cbf_k3.log 2>&1 & k3=$$!; \
	$(MAKE) --no-print-directory ci-steps CI_STREAM="$(CI_STEPS)" 2>&1 | tee $(CI_LOGS)/cbf.log; \
	wait $$k3; \
	echo "=== ci: steps of cbf_k3, run beside those of cbf"; \
	cat $(CI_LOGS)/cbf_k3.log; \
	passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS) $(CI_STEPS_K3); do \
	    if cat $(CI_LOGS)/cbf.log $(CI_LOGS)/cbf_k3.log | grep -qx "ci: step $$step passed"; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); failures="$$failures $$step"; \
	    fi; \
	done; \
	test -z "$$failures" || echo "ci: failed steps:$$failures"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: timing-report

timing-report: $(DEFS)/3_place.def
	CBF_DB=$(abspath $(RESULTS))/3_place.odb CBF_SDC=$(abspath $(FUNC_SDC)) \
	CBF_LIBS="$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)" \
	    $(PNR_EXE) -no_init -threads $(TOOL_THREADS) -exit flow/report_timing.tcl > $(FLOW_BUILD)/timing_3_place.txt 2>&1
	grep -E '^(worst slack|tns)' $(FLOW_BUILD)/timing_3_place.txt
