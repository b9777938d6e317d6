# ------------------------------------------------------------------
# handoff.mk  Hand-off views of the signed-off layout
# ------------------------------------------------------------------

HANDOFF         = $(CONFIG_BUILD)/handoff
HANDOFF_WORK    = $(HANDOFF)/work
HANDOFF_SIGNOFF = $(CONFIG_BUILD)/signoff/$(CONFIG).full
HANDOFF_REPORT  = $(HANDOFF_SIGNOFF)/report.json
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES   = func shift

# The views come from the database that the sign-off judges, through
# the DEF and GDS written beside it.
HANDOFF_DB     = $(RESULTS)/6_final.odb
HANDOFF_JUDGED = $(DEFS)/6_final.def $(RESULTS)/6_final.gds

# ==================================================================
# Sign-off extraction
# ==================================================================

# The timing models, the SDC files and the SPEF handed off all rest on
# one extraction, the sign-off command's own, of the DEF that it judges.
# The router's SPEF puts about 9% more capacitance on the nets. The same
# run times the block, and handoff-compare holds the models to it.
HANDOFF_RC        = $(HANDOFF)/signoff-parasitics
HANDOFF_RC_REPORT = $(HANDOFF_RC)/report.json
handoff_spef      = $(HANDOFF_RC)/parasitics/$(1).spef

# A run of some checks ends PARTIAL, or FAIL where the slack fails, so
# its exit status is not used. Its extraction check must pass on this
# DEF, with a SPEF and the timing of mode func at every corner.
$(HANDOFF_RC_REPORT): $(DEFS)/6_final.def $(FUNC_SDC) constraints/cbf_shift.sdc $(CONFIG_SIGNOFF)
	mkdir -p $(HANDOFF)
	signoff run $(CONFIG_SIGNOFF) --only parasitics,slack -D flow=$(FLOW_BUILD) -D synth=$(SYNTH_DIR) \
	    -j $(SIGNOFF_CORES) --out $(HANDOFF_RC) > $(HANDOFF)/signoff-parasitics.log 2>&1; \
	    grep -E '^(PASS|FAIL|SIGNOFF)' $(HANDOFF)/signoff-parasitics.log
	$(PYTHON) scripts/handoff.py extraction --folder $(HANDOFF_RC) --corners $(HANDOFF_CORNERS) -- $(DEFS)/6_final.def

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

# One timing session a corner, so that no corner's figures leak into
# another's view: $(1) corner, $(2) SDC, $(3) log, $(4) outputs
define handoff_timing
	mkdir -p $(dir $(3)) $(dir $@)
	CBF_CORNER=$(1) CBF_LIBS="$(call handoff_libs,$(1))" CBF_DB=$(abspath $(HANDOFF_DB)) \
	CBF_SPEF=$(abspath $(call handoff_spef,$(1))) CBF_SDC=$(2) CBF_TIMER=$(PNR_VIEW_TIMER) $(4) \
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

$(HANDOFF)/lib/cbf_top_%.lib: $(HANDOFF_JUDGED) $(HANDOFF_RC_REPORT) $(HANDOFF_WORK)/cbf_func_model.sdc flow/handoff_timing.tcl
	$(call handoff_timing,$*,$(abspath $(HANDOFF_WORK))/cbf_func_model.sdc,$(HANDOFF_WORK)/model_$*.log, \
	    CBF_MODEL=$(abspath $@) CBF_FLAT=$(abspath $(HANDOFF_WORK))/flat_$*.tsv)

$(HANDOFF)/sdc/cbf_func_%.sdc: $(HANDOFF_JUDGED) $(HANDOFF_RC_REPORT) constraints/cbf_func.sdc flow/handoff_timing.tcl
	$(call handoff_timing,$*,$(abspath constraints/cbf_func.sdc),$(HANDOFF_WORK)/sdc_func_$*.log,CBF_SDC_OUT=$(abspath $@))

$(HANDOFF)/sdc/cbf_shift_%.sdc: $(HANDOFF_JUDGED) $(HANDOFF_RC_REPORT) constraints/cbf_shift.sdc flow/handoff_timing.tcl
	$(call handoff_timing,$*,$(abspath constraints/cbf_shift.sdc),$(HANDOFF_WORK)/sdc_shift_$*.log,CBF_SDC_OUT=$(abspath $@))

# The views are rebuilt before every sign-off run, which compares them
# with the committed ones in the configuration's views folder.
signoff: handoff-views

# ==================================================================
# Package of the signed-off run
# ==================================================================

# Only a layout that the last whole sign-off run passed is handed off,
# and only if that run extracted the same parasitics as the views' run.
# The SPEF handed off is the one that the models were built from.
HANDOFF_GATE = --report $(HANDOFF_REPORT) --extraction $(HANDOFF_RC) --corners $(HANDOFF_CORNERS) -- $(HANDOFF_JUDGED)

handoff: handoff-views
	$(PYTHON) scripts/handoff.py check $(HANDOFF_GATE)
	mkdir -p $(HANDOFF)/gds $(HANDOFF)/spef
	cp $(RESULTS)/6_final.gds $(HANDOFF)/gds/cbf_top.gds
	cd $(HANDOFF)/gds && sha256sum cbf_top.gds > cbf_top.gds.sha256
	$(foreach corner,$(HANDOFF_CORNERS),cp $(call handoff_spef,$(corner)) $(HANDOFF)/spef/cbf_top_$(corner).spef &&) true
	$(PYTHON) scripts/handoff.py manifest --folder $(HANDOFF) --skip work --skip $(notdir $(HANDOFF_RC)) $(HANDOFF_GATE)

# Commit-ready copies of the LEF and the timing models
views: $(HANDOFF_LEF) $(HANDOFF)/lef/check.log $(HANDOFF_LIBERTY)
	mkdir -p $(CONFIG_VIEWS)
	cp $(HANDOFF_LEF) $(HANDOFF_LIBERTY) $(CONFIG_VIEWS)/

# ==================================================================
# Models against flat timing
# ==================================================================

# The flat port figures come from the model's own session, and again
# from OpenROAD, the sign-off's timer, on the judged DEF. The router's
# timer reads an output delay against its -reference_pin differently
# (run record "Hand-off views"), so it cannot stand for the sign-off.
# OpenROAD's slack at every endpoint, with the constraints as signed
# off, must equal the sign-off's own: $(1) corner, $(2) SDC, $(3) log,
# $(4) outputs.
define handoff_signoff_timing
	mkdir -p $(dir $(3)) $(dir $@)
	CBF_CORNER=$(1) CBF_LIBS="$(call handoff_libs,$(1))" CBF_DEF=$(abspath $(DEFS))/6_final.def \
	CBF_SPEF=$(abspath $(call handoff_spef,$(1))) CBF_SDC=$(2) FLOW_HOME=$(FLOW_HOME) $(4) \
	    openroad -no_init -threads $(TOOL_THREADS) -exit flow/handoff_timing.tcl > $(3) 2>&1 \
	    || { tail -30 $(3); exit 1; }
	grep '^handoff:' $(3)
endef

$(HANDOFF_WORK)/flat_signoff_%.tsv $(HANDOFF_WORK)/paths_signoff_%.tsv: $(HANDOFF_RC_REPORT) $(HANDOFF_WORK)/cbf_func_model.sdc flow/handoff_timing.tcl
	$(call handoff_signoff_timing,$*,$(abspath $(HANDOFF_WORK))/cbf_func_model.sdc,$(HANDOFF_WORK)/flat_signoff_$*.log, \
	    CBF_FLAT=$(abspath $(HANDOFF_WORK))/flat_signoff_$*.tsv CBF_PATHS=$(abspath $(HANDOFF_WORK))/paths_signoff_$*.tsv)

$(HANDOFF_WORK)/slack_signoff_%.tsv: $(HANDOFF_RC_REPORT) constraints/cbf_func.sdc flow/handoff_timing.tcl
	$(call handoff_signoff_timing,$*,$(abspath constraints/cbf_func.sdc),$(HANDOFF_WORK)/slack_signoff_$*.log, \
	    CBF_SLACK=$(abspath $@))

# The model keeps these crossings as plain checks, because it drops the
# exceptions on them. The flat timing bounds them by set_max_delay alone.
HANDOFF_CROSSINGS = rst_n:clk hresetn:clk scan_en:hclk

HANDOFF_SIGNOFF_FLAT = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/flat_signoff_$(corner).tsv \
                           $(HANDOFF_WORK)/paths_signoff_$(corner).tsv $(HANDOFF_WORK)/slack_signoff_$(corner).tsv)

handoff-compare: $(HANDOFF_LIBERTY) $(HANDOFF_SIGNOFF_FLAT)
	@failed=0; \
	for corner in $(HANDOFF_CORNERS); do \
	    $(PYTHON) scripts/handoff.py compare --corner $$corner --model $(HANDOFF)/lib/cbf_top_$$corner.lib \
	        --flat $(HANDOFF_WORK)/flat_$$corner.tsv --signoff-flat $(HANDOFF_WORK)/flat_signoff_$$corner.tsv \
	        --signoff-slack $(HANDOFF_WORK)/slack_signoff_$$corner.tsv \
	        --signoff-timing $(HANDOFF_RC)/timing/func/$$corner/sta.tsv \
	        --paths $(HANDOFF_WORK)/paths_signoff_$$corner.tsv \
	        $(foreach crossing,$(HANDOFF_CROSSINGS),--crossing $(crossing)) || failed=1; \
	done; \
	exit $$failed

# ==================================================================
# Checks of the gate and the LEF check
# ==================================================================

HANDOFF_TEST = $(CONFIG_BUILD)/handoff_test

# The gate must refuse a missing report, a report that did not pass, a
# report of another DEF and a judged extraction that differs from the
# views' own, and it must pass the views' extraction itself. The views'
# extraction must be refused if it is of another DEF or did not pass,
# and the LEF check a pin that went missing. The reports are doctored
# copies of the views' extraction run.
handoff-test: $(HANDOFF_LEF) $(HANDOFF_RC_REPORT) $(HANDOFF)/lib/cbf_top_SS.lib $(HANDOFF_WORK)/flat_signoff_SS.tsv \
              $(HANDOFF_WORK)/slack_signoff_SS.tsv
	rm -rf $(HANDOFF_TEST) && mkdir -p $(HANDOFF_TEST)
	! $(PYTHON) scripts/handoff.py check --report $(HANDOFF_TEST)/none.json -- $(HANDOFF_JUDGED) \
	    > $(HANDOFF_TEST)/missing.log
	grep -x 'handoff: FAIL no sign-off report at $(HANDOFF_TEST)/none.json' $(HANDOFF_TEST)/missing.log
	! $(PYTHON) scripts/handoff.py check --report $(HANDOFF_RC_REPORT) -- $(HANDOFF_JUDGED) \
	    > $(HANDOFF_TEST)/partial.log
	grep -x 'handoff: FAIL verdict is PARTIAL, not PASS' $(HANDOFF_TEST)/partial.log
	grep -x 'handoff: FAIL $(RESULTS)/6_final.gds is not among the judged inputs' $(HANDOFF_TEST)/partial.log

# A passing report of this layout, beside a copy of the views' SPEF
	mkdir -p $(HANDOFF_TEST)/passed/parasitics $(HANDOFF_TEST)/changed/parasitics
	$(PYTHON) -c 'import json, sys, hashlib; r = json.load(open(sys.argv[1])); r["verdict"] = "PASS"; \
	    r["inputs"][sys.argv[3]] = hashlib.sha256(open(sys.argv[3], "rb").read()).hexdigest(); \
	    json.dump(r, open(sys.argv[2], "w"))' $(HANDOFF_RC_REPORT) $(HANDOFF_TEST)/passed/report.json $(RESULTS)/6_final.gds
	$(foreach corner,$(HANDOFF_CORNERS),sed '3s/.*/*DATE "another day"/' $(call handoff_spef,$(corner)) \
	    > $(HANDOFF_TEST)/passed/parasitics/$(corner).spef &&) true
	$(PYTHON) scripts/handoff.py check --report $(HANDOFF_TEST)/passed/report.json --extraction $(HANDOFF_RC) \
	    --corners $(HANDOFF_CORNERS) -- $(HANDOFF_JUDGED) > $(HANDOFF_TEST)/passed.log
	grep -x 'handoff: sign-off PASS on $(DEFS)/6_final.def, $(RESULTS)/6_final.gds' $(HANDOFF_TEST)/passed.log

# The same with one capacitance of the SS extraction changed
	cp $(HANDOFF_TEST)/passed/report.json $(HANDOFF_TEST)/changed/report.json
	$(foreach corner,$(filter-out SS,$(HANDOFF_CORNERS)),ln -s $(abspath $(HANDOFF_TEST))/passed/parasitics/$(corner).spef \
	    $(HANDOFF_TEST)/changed/parasitics/$(corner).spef &&) true
	awk '/^\*CAP/ { capacitances = 1 } capacitances && !done && /^1 / { $$NF = $$NF * 2; done = 1 } { print }' \
	    $(HANDOFF_TEST)/passed/parasitics/SS.spef > $(HANDOFF_TEST)/changed/parasitics/SS.spef
	! cmp -s $(HANDOFF_TEST)/passed/parasitics/SS.spef $(HANDOFF_TEST)/changed/parasitics/SS.spef
	! $(PYTHON) scripts/handoff.py check --report $(HANDOFF_TEST)/changed/report.json --extraction $(HANDOFF_RC) \
	    --corners $(HANDOFF_CORNERS) -- $(HANDOFF_JUDGED) > $(HANDOFF_TEST)/changed.log
	grep -x 'handoff: FAIL SS.spef of the views differs from the extraction that was judged' $(HANDOFF_TEST)/changed.log
	! grep -q 'FAIL [TF][TF].spef' $(HANDOFF_TEST)/changed.log

# A passing report of another DEF
	$(PYTHON) -c 'import json, sys; r = json.load(open(sys.argv[1])); \
	    r["inputs"][sys.argv[3]] = "0" * 64; json.dump(r, open(sys.argv[2], "w"))' \
	    $(HANDOFF_TEST)/passed/report.json $(HANDOFF_TEST)/other_def.json $(DEFS)/6_final.def
	! $(PYTHON) scripts/handoff.py check --report $(HANDOFF_TEST)/other_def.json -- $(HANDOFF_JUDGED) \
	    > $(HANDOFF_TEST)/other_def.log
	grep -x 'handoff: FAIL $(DEFS)/6_final.def differs from the file that was judged' $(HANDOFF_TEST)/other_def.log
	! grep -q 'verdict is' $(HANDOFF_TEST)/other_def.log

# An extraction run of another DEF, and one whose extraction failed
	mkdir -p $(HANDOFF_TEST)/other_rc $(HANDOFF_TEST)/failed_rc
	$(foreach folder,other_rc failed_rc,ln -s $(abspath $(HANDOFF_RC))/parasitics $(abspath $(HANDOFF_RC))/timing \
	    $(HANDOFF_TEST)/$(folder)/ &&) true
	$(PYTHON) -c 'import json, sys; r = json.load(open(sys.argv[1])); r["inputs"][sys.argv[3]] = "0" * 64; \
	    json.dump(r, open(sys.argv[2], "w"))' $(HANDOFF_RC_REPORT) $(HANDOFF_TEST)/other_rc/report.json $(DEFS)/6_final.def
	! $(PYTHON) scripts/handoff.py extraction --folder $(HANDOFF_TEST)/other_rc --corners $(HANDOFF_CORNERS) \
	    -- $(DEFS)/6_final.def > $(HANDOFF_TEST)/other_rc.log
	grep -x 'handoff: FAIL $(DEFS)/6_final.def differs from the file that was judged' $(HANDOFF_TEST)/other_rc.log
	$(PYTHON) -c 'import json, sys; r = json.load(open(sys.argv[1])); r["checks"]["parasitics"]["status"] = "fail"; \
	    json.dump(r, open(sys.argv[2], "w"))' $(HANDOFF_RC_REPORT) $(HANDOFF_TEST)/failed_rc/report.json
	! $(PYTHON) scripts/handoff.py extraction --folder $(HANDOFF_TEST)/failed_rc --corners $(HANDOFF_CORNERS) \
	    -- $(DEFS)/6_final.def > $(HANDOFF_TEST)/failed_rc.log
	grep -x 'handoff: FAIL extraction check is fail, not pass, in $(HANDOFF_TEST)/failed_rc' $(HANDOFF_TEST)/failed_rc.log

# A worst port path that crosses an arc between two outputs of a cell
	awk 'BEGIN { FS = OFS = "\t" } NR == 2 { $$8 = "u_adder/CON>SN" } { print }' \
	    $(HANDOFF_WORK)/paths_signoff_SS.tsv > $(HANDOFF_TEST)/output_arc_SS.tsv
	! $(PYTHON) scripts/handoff.py compare --corner SS --model $(HANDOFF)/lib/cbf_top_SS.lib \
	    --flat $(HANDOFF_WORK)/flat_SS.tsv --signoff-flat $(HANDOFF_WORK)/flat_signoff_SS.tsv \
	    --signoff-slack $(HANDOFF_WORK)/slack_signoff_SS.tsv --signoff-timing $(HANDOFF_RC)/timing/func/SS/sta.tsv \
	    --paths $(HANDOFF_TEST)/output_arc_SS.tsv $(foreach crossing,$(HANDOFF_CROSSINGS),--crossing $(crossing)) \
	    > $(HANDOFF_TEST)/output_arc.log
	grep -E '^SS: FAIL .* crosses u_adder/CON>SN$$' $(HANDOFF_TEST)/output_arc.log

	awk '/^  PIN irq$$/ { skip = 1 } !skip { print } /^  END irq$$/ { skip = 0 }' $(HANDOFF_LEF) \
	    > $(HANDOFF_TEST)/no_irq.lef
	! CBF_DB=$(abspath $(HANDOFF_DB)) CBF_LEF=$(abspath $(HANDOFF_TEST))/no_irq.lef \
	    $(PNR_EXE) -no_init -exit flow/handoff_check_lef.tcl > $(HANDOFF_TEST)/no_irq.log 2>&1
	grep 'check_lef: FAIL every port has a pin (missing: irq)' $(HANDOFF_TEST)/no_irq.log

# ==================================================================
# LEF against the released one
# ==================================================================

# Every release keeps the LEF a drop-in for the one of release 2.0: the
# same outline, class and pins, with each pin's direction, use, layers
# and rectangles. The obstructions may change.
LEF_RELEASE   ?= 72dfb94
LEF_NEW       ?= $(HANDOFF_LEF)
LEF_CHECK      = $(CONFIG_BUILD)/lef_check
LEF_REFERENCE  = $(LEF_CHECK)/cbf_top_$(LEF_RELEASE).lef

.PHONY: lef-check lef-check-test

# The reference is taken afresh on every run, because LEF_RELEASE may
# name a branch. An ECO is held to its base's LEF of that release.
define lef_reference
	mkdir -p $(LEF_CHECK)
	git show $(LEF_RELEASE):$(or $(CONFIG_BASE_VIEWS),$(CONFIG_VIEWS))/cbf_top.lef > $(LEF_REFERENCE)
endef

lef-check: $(LEF_NEW)
	$(lef_reference)
	$(PYTHON) scripts/lef_compare.py $(LEF_NEW) $(LEF_REFERENCE)

# The pins are fixed at the floorplan, so the abstract of the placed
# database already shows whether the LEF stays a drop-in.
LEF_PLACED = $(LEF_CHECK)/placed

.PHONY: lef-check-placed

lef-check-placed: $(DEFS)/3_place.def
	mkdir -p $(LEF_PLACED)
	CBF_DB=$(abspath $(RESULTS)/3_place.odb) CBF_HANDOFF=$(abspath $(LEF_PLACED)) \
	    $(call run_layout_script,flow/handoff_layout.tcl,$(LEF_PLACED)/layout.log)
	$(MAKE) --no-print-directory lef-check LEF_NEW=$(LEF_PLACED)/lef/cbf_top.lef

# Doctored copies of the reference: the test pin moved by one M5 track
# (48 nm) along the north edge, the same pin on M7, a rectangle that
# cannot be read and a macro of another name. Each must fail with its
# own fault, as must a missing file, and an unchanged copy must pass.
LEF_TEST     = $(CONFIG_BUILD)/lef_check_test
LEF_TEST_PIN = ahb_haddr[2]

# A copy of the reference with the test pin changed: $(1) moved, layer
# or unread
define lef_test_copy
	awk -v pin='$(LEF_TEST_PIN)' -v change=$(1) ' \
	    $$1 == "PIN" { inside = ($$2 == pin) } \
	    inside && change == "moved" && $$1 == "RECT" { $$2 = sprintf("%.3f", $$2 + 0.048); $$4 = sprintf("%.3f", $$4 + 0.048) } \
	    inside && change == "layer" && $$1 == "LAYER" { $$2 = "M7" } \
	    inside && change == "unread" && $$1 == "RECT" { $$5 = ";"; NF = 5 } \
	    $$1 == "END" && $$2 == pin { inside = 0 } \
	    { print }' $(LEF_REFERENCE) > $(LEF_TEST)/$(1).lef
	! cmp -s $(LEF_REFERENCE) $(LEF_TEST)/$(1).lef
	! $(PYTHON) scripts/lef_compare.py $(LEF_TEST)/$(1).lef $(LEF_REFERENCE) > $(LEF_TEST)/$(1).log
endef

lef-check-test:
	$(lef_reference)
	rm -rf $(LEF_TEST) && mkdir -p $(LEF_TEST)
	cp $(LEF_REFERENCE) $(LEF_TEST)/copy.lef
	$(PYTHON) scripts/lef_compare.py $(LEF_TEST)/copy.lef $(LEF_REFERENCE) > $(LEF_TEST)/copy.log
	grep '^lef_compare: PASS' $(LEF_TEST)/copy.log

	$(call lef_test_copy,moved)
	test $$(grep -c '^lef_compare: FAIL' $(LEF_TEST)/moved.log) -eq 2
	test $$(grep -cF 'lef_compare: FAIL pin $(LEF_TEST_PIN): M5 RECT ' $(LEF_TEST)/moved.log) -eq 2

	$(call lef_test_copy,layer)
	test $$(grep -c '^lef_compare: FAIL' $(LEF_TEST)/layer.log) -eq 2
	grep -F 'lef_compare: FAIL pin $(LEF_TEST_PIN): M5 RECT ' $(LEF_TEST)/layer.log | grep ' missing$$'
	grep -F 'lef_compare: FAIL pin $(LEF_TEST_PIN): M7 RECT ' $(LEF_TEST)/layer.log | grep ' not in the reference$$'

	$(call lef_test_copy,unread)
	grep -F "cannot parse 'RECT " $(LEF_TEST)/unread.log | grep -F 'in a port of pin $(LEF_TEST_PIN)'

	sed 's/^\(MACRO\|END\) cbf_top$$/\1 cbf_other/' $(LEF_REFERENCE) > $(LEF_TEST)/other.lef
	! $(PYTHON) scripts/lef_compare.py $(LEF_TEST)/other.lef $(LEF_REFERENCE) > $(LEF_TEST)/other.log
	grep -x 'lef_compare: FAIL $(LEF_TEST)/other.lef: no macro cbf_top' $(LEF_TEST)/other.log
	! $(PYTHON) scripts/lef_compare.py $(LEF_TEST)/none.lef $(LEF_REFERENCE) > $(LEF_TEST)/none.log
	grep -F 'lef_compare: FAIL cannot read $(LEF_TEST)/none.lef' $(LEF_TEST)/none.log

# ==================================================================
# Pin plan from the released LEF
# ==================================================================

# The pin plan of each configuration is generated from its LEF of
# release 2.0, the same LEF that lef-check holds the new one to.
PIN_PLAN_RELEASE = 72dfb94
PIN_PLAN_LABEL   = 2.0
PIN_PLAN_CHECK   = $(CONFIG_BUILD)/pin_plan_check
PIN_PLAN_LEF     = $(PIN_PLAN_CHECK)/cbf_top_$(PIN_PLAN_RELEASE).lef
PIN_PLAN_NEW     = $(PIN_PLAN_CHECK)/$(notdir $(PIN_PLAN))

.PHONY: pin-plan pin-plan-check pin-plan-check-test

$(PIN_PLAN_NEW): scripts/pin_plan.py flow_always
	test -n "$(PIN_PLAN)" || { echo "pin_plan: $(CONFIG) has no pin plan"; exit 1; }
	mkdir -p $(PIN_PLAN_CHECK)
	git show $(PIN_PLAN_RELEASE):$(CONFIG_VIEWS)/cbf_top.lef > $(PIN_PLAN_LEF)
	$(PYTHON) scripts/pin_plan.py --release $(PIN_PLAN_LABEL) --name $(notdir $(PIN_PLAN)) $(PIN_PLAN_LEF) > $@

# Compare a plan with the generated one: $(1) plan, $(2) log
define pin_plan_compare
	diff $(1) $(PIN_PLAN_NEW) > $(2); status=$$?; \
	    if test $$status -eq 0; then echo "pin_plan: PASS $(1) equals the plan of release $(PIN_PLAN_LABEL)"; \
	    else head -5 $(2); echo "pin_plan: FAIL $(1) differs from the plan of release $(PIN_PLAN_LABEL)"; fi; \
	    test $$status -eq 0
endef

pin-plan: $(PIN_PLAN_NEW)
	cp $(PIN_PLAN_NEW) $(PIN_PLAN)

pin-plan-check: $(PIN_PLAN_NEW)
	$(call pin_plan_compare,$(PIN_PLAN),$(PIN_PLAN_CHECK)/diff.log)

# A copy of the committed plan with one pin moved by 1 nm must fail,
# and an unchanged copy must pass.
pin-plan-check-test: $(PIN_PLAN_NEW)
	cp $(PIN_PLAN) $(PIN_PLAN_CHECK)/copy.tcl
	{ $(call pin_plan_compare,$(PIN_PLAN_CHECK)/copy.tcl,$(PIN_PLAN_CHECK)/copy.log); } > $(PIN_PLAN_CHECK)/copy.out
	grep '^pin_plan: PASS' $(PIN_PLAN_CHECK)/copy.out
	awk '!done && $$1 == "released_pin" { $$4 = sprintf("%.3f", $$4 + 0.001); $$6 = sprintf("%.3f", $$6 + 0.001); done = 1 } { print }' \
	    $(PIN_PLAN) > $(PIN_PLAN_CHECK)/moved.tcl
	! cmp -s $(PIN_PLAN) $(PIN_PLAN_CHECK)/moved.tcl
	! { $(call pin_plan_compare,$(PIN_PLAN_CHECK)/moved.tcl,$(PIN_PLAN_CHECK)/moved.log); } > $(PIN_PLAN_CHECK)/moved.out
	grep -x 'pin_plan: FAIL $(PIN_PLAN_CHECK)/moved.tcl differs from the plan of release $(PIN_PLAN_LABEL)' \
	    $(PIN_PLAN_CHECK)/moved.out
	test $$(grep -c '^[<>] released_pin' $(PIN_PLAN_CHECK)/moved.log) -eq 2
