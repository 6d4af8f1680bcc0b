# ============================================================================
# handoff.mk  Hand-off views of one outline and their checks
# ============================================================================

HANDOFF_DIR      = $(BUILD)/handoff/$(OUTLINE)
HANDOFF_WORK     = $(RUN_DIR)/handoff
HANDOFF_REPORTS  = $(RUN_DIR)/reports
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift
HANDOFF_FILES    = spc.gds spc.lef spc.v \
                   $(foreach corner,$(HANDOFF_CORNERS),spc_$(corner).lib spc_$(corner).spef) \
                   $(foreach mode,$(HANDOFF_MODES),spc_$(mode).sdc) signoff_summary.json
HANDOFF_SPEF     = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spc_$(corner).spef)
HANDOFF_SDC      = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/spc_$(mode).sdc)
CORNER_SCRIPTS  := flow/corner.tcl flow/read_constraints.tcl
SIGNOFF_NAME     = $(SIGNOFF_NAME_$(OUTLINE))
SIGNOFF_REPORT   = $(SIGNOFF_OUT)/$(SIGNOFF_NAME)/report.json
COMMIT           = $(shell git describe --always --dirty --abbrev=7)

# A stem such as func_slow gives the mode and the corner
stem_mode   = $(word 1,$(subst _, ,$(1)))
stem_corner = $(word 2,$(subst _, ,$(1)))
mode_sdc    = $(if $(filter shift,$(1)),$(SHIFT_SDC),$(SDC))

.PHONY: handoff handoff-check handoff-check-bad

# The arrivals are kept for the record of which registers were taken
.NOTINTERMEDIATE: $(HANDOFF_WORK)/arrivals_%.txt

# One router session, its log in the outline's logs
define handoff_session
	mkdir -p $(@D) $(RUN_DIR)/logs
	RUN_DIR=$(RUN_DIR) VIEWS_DIR=$(VIEWS_DIR) $(2) $(PNR_RUN) $(1) > $(RUN_DIR)/logs/$(3).log 2>&1 \
	  || (tail -n 20 $(RUN_DIR)/logs/$(3).log; exit 1)
endef

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Each corner is extracted with the kit's rules for it, in a session that
# loads that corner's cell library alone.
$(HANDOFF_DIR)/spc_%.spef: $(call content,$(RUN_DIR)/6_final.odb $(CORNER_SCRIPTS) flow/handoff_parasitics.tcl)
	$(call handoff_session,flow/handoff_parasitics.tcl,CORNER=$* SPEF_OUT=$@,handoff_spef_$*)

# ----------------------------------------------------------------------------
# Stand-alone constraints
# ----------------------------------------------------------------------------
# The clock arrival at the reference pin of each port budget and the credit
# of each output's worst path, for each mode and corner, then one file per
# mode with every budget resolved to numbers
$(HANDOFF_WORK)/arrivals_%.txt: $(call content,$(HANDOFF_SPEF) $(MODE_SDC) $(CORNER_SCRIPTS) scripts/reference_arrivals.tcl)
	$(call handoff_session,scripts/reference_arrivals.tcl,\
	  MODE=$(call stem_mode,$*) CORNER=$(call stem_corner,$*) \
	  SPEF=$(HANDOFF_DIR)/spc_$(call stem_corner,$*).spef \
	  MODE_SDC=$(call mode_sdc,$(call stem_mode,$*)) ARRIVALS_OUT=$@,handoff_arrivals_$*)

$(HANDOFF_DIR)/spc_%.sdc: $(call content,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/arrivals_%_$(corner).txt) \
    $(MODE_SDC) $(RUN_DIR)/6_final.odb scripts/standalone_sdc.tcl)
	$(call handoff_session,scripts/standalone_sdc.tcl,\
	  MODE=$* MODE_SDC=$(call mode_sdc,$*) OUTLINE=$(call outline_of,$(OUTLINE)) COMMIT=$(COMMIT) SDC_OUT=$@ \
	  SLOW_ARRIVALS=$(HANDOFF_WORK)/arrivals_$*_slow.txt \
	  TYPICAL_ARRIVALS=$(HANDOFF_WORK)/arrivals_$*_typical.txt \
	  FAST_ARRIVALS=$(HANDOFF_WORK)/arrivals_$*_fast.txt,handoff_sdc_$*)
	tail -n 1 $(RUN_DIR)/logs/handoff_sdc_$*.log

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# The views take the functional constraints without their driving cells
$(HANDOFF_WORK)/view_func.sdc: $(call content,$(HANDOFF_DIR)/spc_func.sdc)
	mkdir -p $(@D)
	sed '/^ *set_driving_cell /d' $(HANDOFF_DIR)/spc_func.sdc > $@
	! grep -n '^[^#]*set_driving_cell' $@

$(HANDOFF_DIR)/spc_%.lib: $(call content,$(HANDOFF_DIR)/spc_%.spef $(HANDOFF_WORK)/view_func.sdc \
    $(CORNER_SCRIPTS) flow/handoff_timing.tcl)
	$(call handoff_session,flow/handoff_timing.tcl,\
	  CORNER=$* SPEF=$(HANDOFF_DIR)/spc_$*.spef VIEW_SDC=$(HANDOFF_WORK)/view_func.sdc LIB_OUT=$@,handoff_lib_$*)

# ----------------------------------------------------------------------------
# Abstract, netlist, layout and sign-off summary
# ----------------------------------------------------------------------------
# The abstract of either outline can be made from here, since the abstracts
# of both are compared.
$(BUILD)/handoff/%/spc.lef $(BUILD)/handoff/%/spc.v: $(call content,$(DESIGN_DIR)/%/6_final.odb flow/handoff_abstract.tcl)
	mkdir -p $(@D) $(DESIGN_DIR)/$*/logs
	RUN_DIR=$(DESIGN_DIR)/$* LEF_OUT=$(@D)/spc.lef NETLIST_OUT=$(@D)/spc.v \
	  $(PNR_RUN) flow/handoff_abstract.tcl > $(DESIGN_DIR)/$*/logs/handoff_abstract.log 2>&1 \
	  || (tail -n 20 $(DESIGN_DIR)/$*/logs/handoff_abstract.log; rm -f $(@D)/spc.lef $(@D)/spc.v; exit 1)

$(HANDOFF_DIR)/spc.gds: $(call content,$(RUN_DIR)/final.gds)
	mkdir -p $(@D)
	cp $(RUN_DIR)/final.gds $@

# The summary is refused when the report is not of the files as they are
$(HANDOFF_DIR)/signoff_summary.json: $(call content,$(SIGNOFF_REPORT) scripts/signoff_summary.py \
    $(RUN_DIR)/final.gds $(RUN_DIR)/final.def)
	mkdir -p $(@D)
	$(PYTHON) scripts/signoff_summary.py $(SIGNOFF_REPORT) $@

$(SIGNOFF_OUT)/%/report.json:
	@echo "no sign-off report at $@: sign off the layout first (make signoff-LAYOUT)"
	@exit 1

handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))
	(echo "# spc hand-off views, $(OUTLINE) outline, sha256"; echo "commit $(COMMIT)"; \
	  cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_FILES)) > $(HANDOFF_DIR)/MANIFEST.txt
	cat $(HANDOFF_DIR)/MANIFEST.txt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Slacks under the project's constraints and under the stand-alone file of
# each mode, at the slow and the fast corner, each in a session of its own
SLACK_STEMS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(mode)_$(corner)))

$(HANDOFF_WORK)/slack_project_%.txt: $(call content,$(HANDOFF_SPEF) $(MODE_SDC) $(CORNER_SCRIPTS) scripts/sdc_slack.tcl)
	$(call handoff_session,scripts/sdc_slack.tcl,\
	  CORNER=$(call stem_corner,$*) SPEF=$(HANDOFF_DIR)/spc_$(call stem_corner,$*).spef \
	  CHECK_SDC=$(call mode_sdc,$(call stem_mode,$*)) SLACK_OUT=$@,handoff_slack_project_$*)

$(HANDOFF_WORK)/slack_standalone_%.txt: $(call content,$(HANDOFF_SPEF) $(HANDOFF_SDC) $(CORNER_SCRIPTS) scripts/sdc_slack.tcl)
	$(call handoff_session,scripts/sdc_slack.tcl,\
	  CORNER=$(call stem_corner,$*) SPEF=$(HANDOFF_DIR)/spc_$(call stem_corner,$*).spef \
	  CHECK_SDC=$(HANDOFF_DIR)/spc_$(call stem_mode,$*).sdc SLACK_OUT=$@,handoff_slack_standalone_$*)

SLACK_FILES = $(foreach stem,$(SLACK_STEMS),$(HANDOFF_WORK)/slack_project_$(stem).txt \
                                             $(HANDOFF_WORK)/slack_standalone_$(stem).txt)
TWIN_LEFS   = $(BUILD)/handoff/$(call base_layout,$(OUTLINE))/spc.lef \
              $(BUILD)/handoff/$(call short_layout,$(OUTLINE))/spc.lef
BAD_INPUTS  = $(HANDOFF_WORK)/slack_project_func_slow.txt $(HANDOFF_SDC) $(HANDOFF_DIR)/spc.v \
              $(HANDOFF_WORK)/signed_off.v $(TWIN_LEFS) $(SIGNOFF_REPORT)

# Each check must fail on a bad input: a stand-alone file with one port
# delay changed, an abstract with one pin moved, a netlist with an unknown
# cell, a sign-off report of another layout and a netlist with one output
# moved to another net
define handoff_bad_inputs
	PNR_RUN='$(PNR_RUN)' BUILD=$(BUILD) OUTLINE=$(OUTLINE) bash tests/standalone_sdc_changed.sh
	BUILD=$(BUILD) BASE_LAYOUT=$(call base_layout,$(OUTLINE)) SHORT_LAYOUT=$(call short_layout,$(OUTLINE)) \
	  bash tests/compare_pins_lef_moved.sh
	PNR_RUN='$(PNR_RUN)' VIEW_WARNINGS=$(VIEW_WARNINGS) BUILD=$(BUILD) OUTLINE=$(OUTLINE) \
	  bash tests/check_views_bad.sh
	PYTHON=$(PYTHON) REPORT=$(SIGNOFF_REPORT) WORK=$(HANDOFF_WORK) bash tests/signoff_summary_stale.sh
	sed '0,/\.Y(\([^)]*\))/s//.Y(\1_moved)/' $(HANDOFF_DIR)/spc.v > $(HANDOFF_WORK)/moved_pin.v
	! cmp -s $(HANDOFF_DIR)/spc.v $(HANDOFF_WORK)/moved_pin.v
	! cmp -s <($(call canonical_netlist,$(HANDOFF_WORK)/signed_off.v)) <($(call canonical_netlist,$(HANDOFF_WORK)/moved_pin.v))
	@echo "netlist comparison fails on a netlist with one output moved, as it must"
endef

# Wire declarations come in the order of the database's nets, which differs
# between a database and its DEF once the tree stage has removed nets, so
# each netlist is compared with its declarations sorted.
canonical_netlist = { grep -v '^ wire ' $(1); grep '^ wire ' $(1) | LC_ALL=C sort; }

# The netlist of the signed-off DEF, written as the hand-off netlist is
$(HANDOFF_WORK)/signed_off.v: $(call content,$(RUN_DIR)/final.def flow/handoff_netlist.tcl flow/handoff_cells.tcl)
	$(call handoff_session,flow/handoff_netlist.tcl,DEF_IN=$(RUN_DIR)/final.def NETLIST_OUT=$@,handoff_netlist)

# The stand-alone constraints, the abstracts' pins, the netlist against the
# signed-off DEF and the loading of every view, then each of these checks on
# its bad input
handoff-check: $(SLACK_FILES) $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) $(BAD_INPUTS) \
    $(RUN_DIR)/final.def scripts/compare_sdc_slack.tcl scripts/compare_pins.tcl \
    scripts/check_views.sh scripts/check_views.tcl $(VIEW_WARNINGS)
	mkdir -p $(HANDOFF_REPORTS)
	for stem in $(SLACK_STEMS); do \
	  $(TCLSH) scripts/compare_sdc_slack.tcl $(HANDOFF_WORK)/slack_project_$$stem.txt \
	    $(HANDOFF_WORK)/slack_standalone_$$stem.txt \
	    "Stand-alone constraints, $${stem/_/ mode, } corner, $(OUTLINE) outline" \
	    > $(HANDOFF_REPORTS)/handoff_sdc_$$stem.txt \
	    || { cat $(HANDOFF_REPORTS)/handoff_sdc_$$stem.txt; exit 1; }; \
	done
	$(TCLSH) scripts/compare_pins.tcl -same $(RUN_DIR)/final.def $(HANDOFF_DIR)/spc.lef \
	  > $(HANDOFF_REPORTS)/handoff_pins.txt || { cat $(HANDOFF_REPORTS)/handoff_pins.txt; exit 1; }
	$(TCLSH) scripts/compare_pins.tcl $(TWIN_LEFS) \
	  > $(HANDOFF_REPORTS)/handoff_abstract_pins.txt \
	  || { cat $(HANDOFF_REPORTS)/handoff_abstract_pins.txt; exit 1; }
	cmp <($(call canonical_netlist,$(HANDOFF_WORK)/signed_off.v)) <($(call canonical_netlist,$(HANDOFF_DIR)/spc.v)) \
	  > $(HANDOFF_REPORTS)/handoff_netlist.txt \
	  && echo "hand-off netlist equals the netlist of the signed-off $(RUN_DIR)/final.def" \
	    >> $(HANDOFF_REPORTS)/handoff_netlist.txt \
	  || { echo "hand-off netlist differs from the netlist of the signed-off $(RUN_DIR)/final.def" \
	    >> $(HANDOFF_REPORTS)/handoff_netlist.txt; cat $(HANDOFF_REPORTS)/handoff_netlist.txt; exit 1; }
	PNR_RUN='$(PNR_RUN)' VIEW_WARNINGS=$(VIEW_WARNINGS) \
	  bash scripts/check_views.sh $(HANDOFF_DIR) $(HANDOFF_DIR)/view_check.log \
	  > $(HANDOFF_REPORTS)/handoff_views.txt || { cat $(HANDOFF_REPORTS)/handoff_views.txt; exit 1; }
	$(handoff_bad_inputs)
	@echo
	@echo "Hand-off checks of the $(OUTLINE) outline"
	@for stem in $(SLACK_STEMS); do sed -n '1p;5,8p;$$p' $(HANDOFF_REPORTS)/handoff_sdc_$$stem.txt; done
	@sed -n '1p;$$p' $(HANDOFF_REPORTS)/handoff_pins.txt
	@sed -n '1p;$$p' $(HANDOFF_REPORTS)/handoff_abstract_pins.txt
	@cat $(HANDOFF_REPORTS)/handoff_netlist.txt
	@cat $(HANDOFF_REPORTS)/handoff_views.txt

handoff-check-bad: $(BAD_INPUTS)
	$(handoff_bad_inputs)
