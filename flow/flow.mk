# ============================================================================
# flow.mk  Floorplan, scan and placement rules
# ============================================================================

DESIGN      ?= spc
BUILD       ?= build
OUTLINE     ?= base
NETLIST     ?= $(SYNTH_DIR)/$(DESIGN).v
SDC         ?= constraints/$(DESIGN)_func.sdc
VIEWS_DIR   ?= $(BUILD)/$(DESIGN)/views

DESIGN_DIR   = $(BUILD)/$(DESIGN)
RUN_DIR      = $(DESIGN_DIR)/$(OUTLINE)

SRAM        := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_REF    := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LEF    := $(VIEWS_DIR)/$(SRAM).lef
SRAM_LIB    := $(VIEWS_DIR)/$(SRAM)_TT_1p8V_25C.lib

FLOW_SCRIPTS := flow/setup.tcl flow/read_constraints.tcl
COMMON_SDC  ?= constraints/$(DESIGN)_common.sdc
TCLSH       ?= tclsh

# Every stage reads the set-up scripts, the functional constraints with the
# common file that they source, and the SRAM's Liberty.
STAGE_INPUTS = $(FLOW_SCRIPTS) $(SDC) $(COMMON_SDC) $(SRAM_LIB)

.PHONY: views floorplan scan place check_floorplan check_floorplan_rotated check_floorplan_spares flow_ci \
        place_timing route_trial compare_pins compare_pins_moved

# ----------------------------------------------------------------------------
# Run-time SRAM views
# ----------------------------------------------------------------------------
# The LEF gets an antenna gate area on every input pin, which the kit's view
# lacks, so that the router protects the nets into the SRAMs.
$(SRAM_LEF): $(call content,$(SRAM_REF)/lef/$(SRAM).lef)
	mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $(SRAM_REF)/lef/$(SRAM).lef > $@

# The Liberty loses its 0.04 ns input slew limit, which no cell can meet. The
# constraints set the limit that repair works to.
$(SRAM_LIB): $(call content,$(SRAM_REF)/lib/$(SRAM)_TT_1p8V_25C.lib)
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $(SRAM_REF)/lib/$(SRAM)_TT_1p8V_25C.lib > $@

views: $(SRAM_LEF) $(SRAM_LIB)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Each stage runs with the outline taken from the folder it builds.
stage_env = RUN_DIR=$(DESIGN_DIR)/$(1) VIEWS_DIR=$(VIEWS_DIR) OUTLINE=$(1) \
            NETLIST=$(NETLIST) SDC=$(SDC)

define run_stage
	mkdir -p $(@D)/logs $(@D)/reports
	$(call stage_env,$*) $(PNR_RUN) $(1) > $(@D)/logs/$(2).log 2>&1 \
	  || (tail -n 30 $(@D)/logs/$(2).log; rm -f $@ $(@:.odb=.def); exit 1)
endef

$(DESIGN_DIR)/%/1_floorplan.odb: $(call content,$(NETLIST) $(SRAM_LEF) $(STAGE_INPUTS) \
    flow/floorplan.tcl flow/outline.tcl flow/pdn.tcl)
	$(call run_stage,flow/floorplan.tcl,1_floorplan)

$(DESIGN_DIR)/%/2_scan.odb: $(call content,$(DESIGN_DIR)/%/1_floorplan.odb $(STAGE_INPUTS) \
    flow/scan_swap.tcl)
	$(call run_stage,flow/scan_swap.tcl,2_scan)

$(DESIGN_DIR)/%/3_place.odb: $(call content,$(DESIGN_DIR)/%/2_scan.odb $(STAGE_INPUTS) \
    flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/spares_port.tcl flow/spare_plan.tcl \
    flow/check_place.tcl)
	$(call run_stage,flow/place.tcl,3_place)

# Each stage writes its DEF beside its database, for tools that cannot read
# the database
$(DESIGN_DIR)/%.def: $(DESIGN_DIR)/%.odb ;

$(DESIGN_DIR)/%/reports/floorplan_check.txt: $(call content,$(DESIGN_DIR)/%/3_place.def $(SRAM_LEF) \
    scripts/check_floorplan.tcl scripts/scan_trace.tcl flow/outline.tcl flow/spare_plan.tcl)
	$(call stage_env,$*) $(PNR_RUN) scripts/check_floorplan.tcl \
	  > $(@D)/../logs/check_floorplan.log 2>&1 \
	  || (cat $(@D)/../logs/check_floorplan.log; rm -f $@; exit 1)
	cat $@

floorplan: $(RUN_DIR)/1_floorplan.odb
scan:      $(RUN_DIR)/2_scan.odb
place:     $(RUN_DIR)/3_place.odb

check_floorplan: $(RUN_DIR)/reports/floorplan_check.txt

# The floorplan check must fail on the placed base design with RT turned
check_floorplan_rotated: $(DESIGN_DIR)/base/3_place.def
	PNR_RUN='$(PNR_RUN)' BUILD=$(BUILD) bash tests/check_floorplan_rotated.sh

# The floorplan check must fail on the placed base design with a spare input
# off its tie net, and with the east clusters' tie cells gone
check_floorplan_spares: $(DESIGN_DIR)/base/3_place.def
	PNR_RUN='$(PNR_RUN)' BUILD=$(BUILD) bash tests/check_floorplan_spares.sh

# Continuous integration: the base outline through placement, with its
# constraint, placement and supply checks, then the floorplan targets
flow_ci: $(DESIGN_DIR)/base/reports/floorplan_check.txt

# ----------------------------------------------------------------------------
# Timing of the placed design in each mode
# ----------------------------------------------------------------------------
SHIFT_SDC ?= constraints/$(DESIGN)_shift.sdc

$(DESIGN_DIR)/%/reports/3_place_func_summary.txt: $(call content,$(DESIGN_DIR)/%/3_place.odb $(STAGE_INPUTS) \
    flow/report_timing.tcl)
	$(call stage_env,$*) STAGE=3_place MODE=func $(PNR_RUN) flow/report_timing.tcl \
	  > $(@D)/../logs/3_place_func.log 2>&1 || (tail -n 20 $(@D)/../logs/3_place_func.log; exit 1)

$(DESIGN_DIR)/%/reports/3_place_shift_summary.txt: $(call content,$(DESIGN_DIR)/%/3_place.odb $(STAGE_INPUTS) \
    $(SHIFT_SDC) flow/report_timing.tcl)
	$(call stage_env,$*) SDC=$(SHIFT_SDC) STAGE=3_place MODE=shift $(PNR_RUN) flow/report_timing.tcl \
	  > $(@D)/../logs/3_place_shift.log 2>&1 || (tail -n 20 $(@D)/../logs/3_place_shift.log; exit 1)

place_timing: $(RUN_DIR)/reports/3_place_func_summary.txt $(RUN_DIR)/reports/3_place_shift_summary.txt
	cat $^

# ----------------------------------------------------------------------------
# Trial global route: west column overflow and read-data loads
# ----------------------------------------------------------------------------
$(DESIGN_DIR)/%/reports/4_trial_route.txt: $(call content,$(DESIGN_DIR)/%/3_place.odb $(STAGE_INPUTS) \
    flow/route_trial.tcl)
	$(call stage_env,$*) $(PNR_RUN) flow/route_trial.tcl \
	  > $(@D)/../logs/4_trial_route.log 2>&1 || (tail -n 20 $(@D)/../logs/4_trial_route.log; exit 1)

route_trial: $(RUN_DIR)/reports/4_trial_route.txt

# ----------------------------------------------------------------------------
# Pins of the shorter outline against the base
# ----------------------------------------------------------------------------
compare_pins: $(DESIGN_DIR)/base/3_place.def $(DESIGN_DIR)/short/3_place.def \
    scripts/compare_pins.tcl flow/outline.tcl
	mkdir -p $(DESIGN_DIR)/short/reports
	$(TCLSH) scripts/compare_pins.tcl $(DESIGN_DIR)/base/3_place.def \
	  $(DESIGN_DIR)/short/3_place.def | tee $(DESIGN_DIR)/short/reports/pin_comparison.txt

# The comparison must fail on the shorter outline with one north pin moved
compare_pins_moved: $(DESIGN_DIR)/base/3_place.def $(DESIGN_DIR)/short/3_place.def
	BUILD=$(BUILD) bash tests/compare_pins_moved.sh
