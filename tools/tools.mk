# ------------------------------------------------------------------
# tools.mk  Synthesis, layout and equivalence tool calls
# ------------------------------------------------------------------

SYNTH_EXE    ?= gatesyn
PNR_EXE      ?= /usr/local/bin/laypnr
EQUIV_EXE    ?= eqcheck
TOOL_THREADS ?= 4

.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH_EXE) $(PNR_EXE) $(EQUIV_EXE); do \
	    command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	    echo "$$tool: $$($$tool --version 2>&1 | grep -v '^generated-by' | head -1)"; \
	done

# ==================================================================
# Synthesis
# ==================================================================

SYNTH_EFFORT ?= medium
SYNTH_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_CELL_LIBS = $(foreach vt,LVT RVT SLVT, \
    $(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_*.lib.gz) \
    $(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_*.lib.gz) \
    $(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_*.lib.gz) \
    $(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_*.lib.gz) \
    $(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib))
SYNTH_MACRO_LIBS = $(SYNTH_LIB_DIR)/fakeram_256x128.lib $(SYNTH_LIB_DIR)/fakeram7_64x256.lib

# Flops without a scan twin are barred, and so are the platform's
# congestion cells.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*

SYNTH_SETTINGS = $(SYNTH_EFFORT) $(SYNTH_DONT_USE) $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)

# Run synthesis: $(1) netlist folder
define run_synthesis
	mkdir -p $(1)
	@echo "synthesis: $(words $(RTL_FILES)) RTL files, log in $(1)/synth.log"
	@SYNTH_TOP=cbf_top SYNTH_OUT=$(abspath $(1)) SYNTH_THREADS=$(TOOL_THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_SDC=$(abspath $(FUNC_SDC)) \
	SYNTH_RTL="$(abspath $(RTL_FILES))" SYNTH_DEFINES="$(SYNTH_DEFINES)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" \
	$(SYNTH_EXE) --run-record $(abspath $(1))/run.json tools/synth.tcl > $(1)/synth.log 2>&1 \
	    || { tail -30 $(1)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-4]' $(1)/synth.log || true
endef

# ==================================================================
# Layout
# ==================================================================

# The flow takes the synthesized netlist as it is and runs every step
# in the router. The tree builder turns the SRAM clock pins' latency
# into skew (-latency_as_skew), which gives them their lead.
ORFS_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOOL_THREADS) \
                 SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
                 CTS_ARGS="-latency_as_skew -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120"

# Run a layout Tcl script: $(1) script, $(2) log
define run_layout_script
	$(PNR_EXE) -no_init -threads $(TOOL_THREADS) -exit $(1) > $(2) 2>&1 \
	    || { tail -30 $(2); exit 1; }
endef

# Timer settings of the hand-off views' sessions
PNR_VIEW_TIMER = $(abspath tools/handoff_timer.tcl)

# The router's hold repair also pads ends that already meet the margin.
# The ECO stage pads only the ends under it, to keep a routed block's
# changes to the nets that need them.
ECO_TOOL_VARS = ECO_HOLD_ARGS=-hold_missed_only

# ==================================================================
# Equivalence of a layout netlist with the RTL
# ==================================================================

EQUIV_DIR       = $(FLOW_BUILD)/equiv
EQUIV_FINAL_DIR = $(FLOW_BUILD)/equiv_final

# Prove a layout netlist equal to the RTL: $(1) netlist, $(2) job folder.
# The checker refuses links and inputs in its own folder, so the job runs
# in the real folder with its inputs one level down. Scan is held off, and
# the scan outputs, which the RTL ties low, are compared in neither design.
define run_equivalence
	rm -rf $(2)/in $(2)/report.json $(2)/points.txt && mkdir -p $(2)/in
	@echo "equivalence: reference of $(words $(RTL_FILES)) RTL files against $(1)"
	@$(SYNTH_EXE) ref --top cbf_top --threads $(TOOL_THREADS) $(foreach define,$(SYNTH_DEFINES),-D $(define)) \
	    $(foreach lib,$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS),--lib $(lib)) \
	    --remove-port scan_out --findings $(2)/in/ref.found -o $(2)/in/ref.v \
	    $(RTL_FILES) > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
	perl -0pe 's/,\s*scan_out\)/)/; s/\boutput \[7:0\] scan_out;/wire [7:0] scan_out;/' $(1) > $(2)/in/netlist.v
	@tools/equiv_job.sh $(2) $(SYNTH_DIR)/stages "$(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)" > $(2)/job.yaml
	cd $$(realpath $(2)) && $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; \
	    status=$$?; grep -E 'Verdict|diagnosis' equiv.log | cut -c1-400; \
	    $(PYTHON) $(CURDIR)/tools/equiv_report.py report.json > points.txt; points=$$?; cat points.txt; \
	    test $$status -eq 0 && test $$points -eq 0
endef

# The summary must refuse a report without an answer and one that
# leaves compare points open, however its verdict reads.
EQUIV_REPORT_TEST = $(FLOW_BUILD)/equiv_report_test

.PHONY: equivalence-report-test
equivalence-report-test:
	test -f $(EQUIV_FINAL_DIR)/report.json || { echo "equivalence-report-test: run make equivalence-final first"; exit 1; }
	rm -rf $(EQUIV_REPORT_TEST) && mkdir -p $(EQUIV_REPORT_TEST)
	$(PYTHON) tools/equiv_report.py $(EQUIV_FINAL_DIR)/report.json > $(EQUIV_REPORT_TEST)/as_run.log
	grep -x 'equivalence: PASS, full proof' $(EQUIV_REPORT_TEST)/as_run.log
	$(PYTHON) -c 'import json, sys; r = json.load(open(sys.argv[1])); r.update(verdict="UNKNOWN", exit_code=2, \
	    why="budget"); json.dump(r, open(sys.argv[2], "w"))' $(EQUIV_FINAL_DIR)/report.json $(EQUIV_REPORT_TEST)/no_answer.json
	! $(PYTHON) tools/equiv_report.py $(EQUIV_REPORT_TEST)/no_answer.json > $(EQUIV_REPORT_TEST)/no_answer.log
	grep -E '^equivalence: UNDECIDED, 0 proved, [0-9]+ undecided \(budget\)$$' $(EQUIV_REPORT_TEST)/no_answer.log
	$(PYTHON) -c 'import json, sys; r = json.load(open(sys.argv[1])); \
	    [d["compare_points"].update(open=3) for d in r["designs"] if d["role"] == "golden"]; \
	    json.dump(r, open(sys.argv[2], "w"))' $(EQUIV_FINAL_DIR)/report.json $(EQUIV_REPORT_TEST)/open.json
	! $(PYTHON) tools/equiv_report.py $(EQUIV_REPORT_TEST)/open.json > $(EQUIV_REPORT_TEST)/open.log
	grep -E '^equivalence: [0-9]+ proved, 3 undecided' $(EQUIV_REPORT_TEST)/open.log
	grep -x 'equivalence: FAIL, not a full proof' $(EQUIV_REPORT_TEST)/open.log

# One unit's RTL against a netlist of its RTL at an earlier commit
# (EARLIER), which proves a rewrite of the unit keeps its function:
# make equivalence-unit UNIT=cbf_report_stream EARLIER=6390fcb
# UNIT_RTL names the files of its own instances, taken as they are now.
EQUIV_UNIT_DIR = $(FLOW_BUILD)/equiv_unit/$(UNIT)
EQUIV_UNIT_LIBS = $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)

.PHONY: equivalence-unit
equivalence-unit:
	test -n "$(UNIT)" && test -n "$(EARLIER)"
	rm -rf $(EQUIV_UNIT_DIR) && mkdir -p $(EQUIV_UNIT_DIR)/in $(EQUIV_UNIT_DIR)/earlier
	git show $(EARLIER):rtl/$(UNIT).sv > $(EQUIV_UNIT_DIR)/earlier/$(UNIT).sv
	$(SYNTH_EXE) --top $(UNIT) --threads $(TOOL_THREADS) $(foreach lib,$(EQUIV_UNIT_LIBS),--lib $(lib)) \
	    $(foreach cell,$(SYNTH_DONT_USE),--dont-use '$(cell)') --same-polarity --registers keep \
	    --stages $(EQUIV_UNIT_DIR)/in/stages -o $(EQUIV_UNIT_DIR)/in/netlist.v \
	    rtl/cbf_pkg.sv $(UNIT_RTL) $(EQUIV_UNIT_DIR)/earlier/$(UNIT).sv > $(EQUIV_UNIT_DIR)/synth.log 2>&1 \
	    || { tail -20 $(EQUIV_UNIT_DIR)/synth.log; exit 1; }
	$(SYNTH_EXE) ref --top $(UNIT) --threads $(TOOL_THREADS) $(foreach lib,$(EQUIV_UNIT_LIBS),--lib $(lib)) \
	    --findings $(EQUIV_UNIT_DIR)/in/ref.found -o $(EQUIV_UNIT_DIR)/in/ref.v \
	    rtl/cbf_pkg.sv $(UNIT_RTL) rtl/$(UNIT).sv > $(EQUIV_UNIT_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_UNIT_DIR)/ref.log; exit 1; }
	tools/equiv_job.sh --unit $(UNIT) $(EQUIV_UNIT_DIR) "$(EQUIV_UNIT_LIBS)" > $(EQUIV_UNIT_DIR)/job.yaml
	cd $$(realpath $(EQUIV_UNIT_DIR)) && $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; \
	    status=$$?; grep -E 'Verdict|diagnosis' equiv.log | cut -c1-400; \
	    $(PYTHON) $(CURDIR)/tools/equiv_report.py report.json > points.txt; points=$$?; cat points.txt; \
	    test $$status -eq 0 && test $$points -eq 0
