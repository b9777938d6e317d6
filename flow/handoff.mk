# ------------------------------------------------------------------
# handoff.mk  Hand-off views of the signed-off layout
# ------------------------------------------------------------------

HANDOFF         = build/handoff
HANDOFF_WORK    = $(HANDOFF)/work
HANDOFF_SIGNOFF = build/signoff/cbf.full
HANDOFF_REPORT  = $(HANDOFF_SIGNOFF)/report.json
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES   = func shift

# The views come from the database that the sign-off judges, through
# the DEF and GDS written beside it.
HANDOFF_DB     = $(RESULTS)/6_final.odb
HANDOFF_SPEF   = $(RESULTS)/6_final.spef
HANDOFF_JUDGED = $(DEFS)/6_final.def $(RESULTS)/6_final.gds

# ==================================================================
# Libraries by corner
# ==================================================================

HANDOFF_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The kit's cell views of one corner ($(1) SS, TT or FF), with the
# macros' typical views at every corner
handoff_libs = $(foreach vt,RVT LVT SLVT, \
    $(HANDOFF_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(HANDOFF_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(HANDOFF_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(HANDOFF_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(HANDOFF_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
    $(HANDOFF_LIB_DIR)/fakeram_256x128.lib $(HANDOFF_LIB_DIR)/fakeram7_64x256.lib

# ==================================================================
# Views from the routed database
# ==================================================================

HANDOFF_LEF     = $(HANDOFF)/lef/cbf_top.lef
HANDOFF_LIBERTY = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/cbf_top_$(corner).lib)
HANDOFF_SDC     = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sdc/cbf_$(mode)_$(corner).sdc))
HANDOFF_VIEWS   = $(HANDOFF_LEF) $(HANDOFF)/lef/check.log $(HANDOFF_LIBERTY) $(HANDOFF_SDC)

.PHONY: handoff handoff-views handoff-compare handoff-test views

handoff-views: $(HANDOFF_VIEWS)

# One timing session: $(1) corner, $(2) SDC, $(3) log, $(4) outputs
define handoff_timing
	mkdir -p $(dir $(3)) $(dir $@)
	CBF_CORNER=$(1) CBF_LIBS="$(call handoff_libs,$(1))" CBF_DB=$(abspath $(HANDOFF_DB)) \
	CBF_SPEF=$(abspath $(HANDOFF_SPEF)) CBF_SDC=$(2) $(4) \
	    $(call run_layout_script,flow/handoff_timing.tcl,$(3))
	grep '^handoff:' $(3)
endef

$(HANDOFF_LEF): $(HANDOFF_JUDGED) flow/handoff_layout.tcl
	mkdir -p $(HANDOFF_WORK)
	CBF_DB=$(abspath $(HANDOFF_DB)) CBF_HANDOFF=$(abspath $(HANDOFF)) \
	    $(call run_layout_script,flow/handoff_layout.tcl,$(HANDOFF_WORK)/layout.log)

$(HANDOFF)/lef/check.log: $(HANDOFF_LEF) flow/handoff_check_lef.tcl
	CBF_DB=$(abspath $(HANDOFF_DB)) CBF_LEF=$(abspath $<) \
	    $(PNR_EXE) -no_init -exit flow/handoff_check_lef.tcl > $@.new 2>&1; \
	    status=$$?; grep '^check_lef: \(FAIL\|[0-9]\)' $@.new; test $$status -eq 0
	mv $@.new $@

# The models come from constraints without set_driving_cell, because the
# driver of the clock port would be counted into every arc.
$(HANDOFF_WORK)/cbf_func_model.sdc: $(FUNC_SDC)
	mkdir -p $(dir $@)
	grep -v 'set_driving_cell' $< > $@

$(HANDOFF)/lib/cbf_top_%.lib: $(HANDOFF_JUDGED) $(HANDOFF_WORK)/cbf_func_model.sdc flow/handoff_timing.tcl
	$(call handoff_timing,$*,$(abspath $(HANDOFF_WORK))/cbf_func_model.sdc,$(HANDOFF_WORK)/model_$*.log, \
	    CBF_MODEL=$(abspath $@) CBF_FLAT=$(abspath $(HANDOFF_WORK))/flat_$*.tsv)

$(HANDOFF)/sdc/cbf_func_%.sdc: $(HANDOFF_JUDGED) constraints/cbf_func.sdc flow/handoff_timing.tcl
	$(call handoff_timing,$*,$(abspath constraints/cbf_func.sdc),$(HANDOFF_WORK)/sdc_func_$*.log,CBF_SDC_OUT=$(abspath $@))

$(HANDOFF)/sdc/cbf_shift_%.sdc: $(HANDOFF_JUDGED) constraints/cbf_shift.sdc flow/handoff_timing.tcl
	$(call handoff_timing,$*,$(abspath constraints/cbf_shift.sdc),$(HANDOFF_WORK)/sdc_shift_$*.log,CBF_SDC_OUT=$(abspath $@))

# The views are rebuilt before every sign-off run, which compares them
# with the committed ones in views/.
signoff: handoff-views

# ==================================================================
# Package of the signed-off run
# ==================================================================

# Only a layout that the last whole sign-off run passed is handed off.
# The SPEF of each timing corner is the sign-off's own extraction.
handoff: handoff-views
	$(PYTHON) scripts/handoff.py check --report $(HANDOFF_REPORT) $(HANDOFF_JUDGED)
	mkdir -p $(HANDOFF)/gds $(HANDOFF)/spef
	cp $(RESULTS)/6_final.gds $(HANDOFF)/gds/cbf_top.gds
	cd $(HANDOFF)/gds && sha256sum cbf_top.gds > cbf_top.gds.sha256
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_SIGNOFF)/parasitics/$(corner).spef $(HANDOFF)/spef/cbf_top_$(corner).spef &&) true
	$(PYTHON) scripts/handoff.py manifest --report $(HANDOFF_REPORT) --folder $(HANDOFF) $(HANDOFF_JUDGED)

# Commit-ready copies of the LEF and the timing models
views: $(HANDOFF_LEF) $(HANDOFF)/lef/check.log $(HANDOFF_LIBERTY)
	mkdir -p views
	cp $(HANDOFF_LEF) $(HANDOFF_LIBERTY) views/

# ==================================================================
# Models against flat timing
# ==================================================================

# The flat figures are read twice: with the parasitics that the models
# were built from, and with the sign-off's own extraction.
$(HANDOFF_WORK)/flat_signoff_%.tsv: $(HANDOFF_SIGNOFF)/parasitics/%.spef $(HANDOFF_WORK)/cbf_func_model.sdc flow/handoff_timing.tcl
	$(call handoff_timing,$*,$(abspath $(HANDOFF_WORK))/cbf_func_model.sdc,$(HANDOFF_WORK)/flat_signoff_$*.log, \
	    CBF_SPEF=$(abspath $<) CBF_FLAT=$(abspath $@))

# The model keeps these crossings as plain checks, because it drops the
# exceptions on them. The flat timing bounds them by set_max_delay alone.
HANDOFF_CROSSINGS = rst_n:clk hresetn:clk scan_en:hclk

handoff-compare: $(HANDOFF_LIBERTY) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/flat_signoff_$(corner).tsv)
	@failed=0; \
	for corner in $(HANDOFF_CORNERS); do \
	    $(PYTHON) scripts/handoff.py compare --corner $$corner --model $(HANDOFF)/lib/cbf_top_$$corner.lib \
	        --flat $(HANDOFF_WORK)/flat_$$corner.tsv --signoff-flat $(HANDOFF_WORK)/flat_signoff_$$corner.tsv \
	        $(foreach crossing,$(HANDOFF_CROSSINGS),--crossing $(crossing)) || failed=1; \
	done; \
	exit $$failed

# ==================================================================
# Checks of the gate and the LEF check
# ==================================================================

HANDOFF_TEST = build/handoff_test

# The gate must refuse a missing report, a report that did not pass and
# a report of another DEF, and the LEF check a pin that went missing.
handoff-test: $(HANDOFF_LEF)
	rm -rf $(HANDOFF_TEST) && mkdir -p $(HANDOFF_TEST)
	! $(PYTHON) scripts/handoff.py check --report $(HANDOFF_TEST)/none.json $(HANDOFF_JUDGED) \
	    > $(HANDOFF_TEST)/missing.log
	grep -x 'handoff: FAIL no sign-off report at $(HANDOFF_TEST)/none.json' $(HANDOFF_TEST)/missing.log
	test -f $(HANDOFF_REPORT) || { echo "handoff-test: needs a report of a run with --only"; exit 1; }
	$(PYTHON) -c 'import json, sys; r = json.load(open(sys.argv[1])); r["verdict"] = "PARTIAL"; \
	    json.dump(r, open(sys.argv[2], "w"))' $(HANDOFF_REPORT) $(HANDOFF_TEST)/partial.json
	! $(PYTHON) scripts/handoff.py check --report $(HANDOFF_TEST)/partial.json $(HANDOFF_JUDGED) \
	    > $(HANDOFF_TEST)/partial.log
	grep -x 'handoff: FAIL verdict is PARTIAL, not PASS' $(HANDOFF_TEST)/partial.log
	$(PYTHON) -c 'import json, sys; r = json.load(open(sys.argv[1])); r["verdict"] = "PASS"; \
	    r["inputs"][sys.argv[3]] = "0" * 64; json.dump(r, open(sys.argv[2], "w"))' \
	    $(HANDOFF_REPORT) $(HANDOFF_TEST)/other_def.json $(DEFS)/6_final.def
	! $(PYTHON) scripts/handoff.py check --report $(HANDOFF_TEST)/other_def.json $(HANDOFF_JUDGED) \
	    > $(HANDOFF_TEST)/other_def.log
	grep -x 'handoff: FAIL $(DEFS)/6_final.def differs from the file that was judged' $(HANDOFF_TEST)/other_def.log
	! grep -q 'verdict is' $(HANDOFF_TEST)/other_def.log
	awk '/^  PIN irq$$/ { skip = 1 } !skip { print } /^  END irq$$/ { skip = 0 }' $(HANDOFF_LEF) \
	    > $(HANDOFF_TEST)/no_irq.lef
	! CBF_DB=$(abspath $(HANDOFF_DB)) CBF_LEF=$(abspath $(HANDOFF_TEST))/no_irq.lef \
	    $(PNR_EXE) -no_init -exit flow/handoff_check_lef.tcl > $(HANDOFF_TEST)/no_irq.log 2>&1
	grep 'check_lef: FAIL every port has a pin (missing: irq)' $(HANDOFF_TEST)/no_irq.log
