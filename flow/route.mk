# ============================================================================
# route.mk  Clock tree, routing, ECO, finish and GDS rules
# ============================================================================

KLAYOUT      ?= klayout
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
KIT_GDS      := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS     := $(SRAM_REF)/gds/$(SRAM).gds
MODE_SDC     := $(SDC) $(SHIFT_SDC) constraints/$(DESIGN)_common.sdc

.PHONY: cts route eco mend trim finish gds

# Sign-off reads the final DEF, which make would otherwise delete as a step
# on the way to the GDS
.PRECIOUS: $(DESIGN_DIR)/%/final.def

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# These stages time both modes, so they take the scan shift constraints too.
# Options that only the router in use takes come from the tool settings.
define run_timed_stage
	mkdir -p $(@D)/logs $(@D)/reports
	$(call stage_env,$*) SHIFT_SDC=$(SHIFT_SDC) GLOBAL_ROUTE_ARGS='$(PNR_GLOBAL_ROUTE_ARGS)' $(3) \
	  $(PNR_RUN) $(1) > $(@D)/logs/$(2).log 2>&1 \
	  || (tail -n 30 $(@D)/logs/$(2).log; rm -f $@ $(@:.odb=.def); exit 1)
endef

MODE_INPUTS   = $(STAGE_INPUTS) $(MODE_SDC) flow/scenes.tcl flow/route_close.tcl

$(DESIGN_DIR)/%/4_cts.odb: $(call content,$(DESIGN_DIR)/%/3_place.odb $(MODE_INPUTS) flow/cts.tcl)
	$(call run_timed_stage,flow/cts.tcl,4_cts)

$(DESIGN_DIR)/%/5_route.odb: $(call content,$(DESIGN_DIR)/%/4_cts.odb $(MODE_INPUTS) flow/route.tcl \
    flow/spare_plan.tcl flow/patch_lanes.tcl)
	$(call run_timed_stage,flow/route.tcl,5_route,REPAIR_ARGS='$(PNR_ROUTE_REPAIR_ARGS)')

# Up to five rounds of repair on the routed database, each on the extracted
# wires of the last, the fifth by resizing alone. A round with nothing to
# repair changes nothing.
$(DESIGN_DIR)/%/5_eco1.odb: $(call content,$(DESIGN_DIR)/%/5_route.odb $(MODE_INPUTS) flow/eco.tcl)
	$(call run_timed_stage,flow/eco.tcl,5_eco1,ECO_INPUT=5_route ECO_OUTPUT=5_eco1)

$(DESIGN_DIR)/%/5_eco2.odb: $(call content,$(DESIGN_DIR)/%/5_eco1.odb $(MODE_INPUTS) flow/eco.tcl)
	$(call run_timed_stage,flow/eco.tcl,5_eco2,ECO_INPUT=5_eco1 ECO_OUTPUT=5_eco2)

$(DESIGN_DIR)/%/5_eco3.odb: $(call content,$(DESIGN_DIR)/%/5_eco2.odb $(MODE_INPUTS) flow/eco.tcl)
	$(call run_timed_stage,flow/eco.tcl,5_eco3,ECO_INPUT=5_eco2 ECO_OUTPUT=5_eco3)

$(DESIGN_DIR)/%/5_eco4.odb: $(call content,$(DESIGN_DIR)/%/5_eco3.odb $(MODE_INPUTS) flow/eco.tcl)
	$(call run_timed_stage,flow/eco.tcl,5_eco4,ECO_INPUT=5_eco3 ECO_OUTPUT=5_eco4)

$(DESIGN_DIR)/%/5_eco.odb: $(call content,$(DESIGN_DIR)/%/5_eco4.odb $(MODE_INPUTS) flow/eco.tcl)
	$(call run_timed_stage,flow/eco.tcl,5_eco,ECO_INPUT=5_eco4 ECO_OUTPUT=5_eco ECO_RESIZE_ONLY=1)

# Long signal nets of two or three pins are routed again within their pins'
# box; a layout with none passes the database on unchanged. A repair round
# of the ECO script after it was tried on the shorter outline: its route
# closed only in the sixth closing round, and its buffers on RT's read nets
# left the slow corner 2.56 ns short. The trim after the mend therefore
# works in place, for slew and setup margins: drivers resized where the
# placer keeps every cell within 20 um, one buffer on a long net whose
# driver cannot grow, and sizing alone for timing. It passes the database
# on unchanged where the mend routed nothing.
$(DESIGN_DIR)/%/5_mend.odb: $(call content,$(DESIGN_DIR)/%/5_eco.odb $(MODE_INPUTS) flow/mend.tcl)
	$(call run_timed_stage,flow/mend.tcl,5_mend)

$(DESIGN_DIR)/%/5_trim.odb: $(call content,$(DESIGN_DIR)/%/5_mend.odb $(DESIGN_DIR)/%/5_eco.odb $(MODE_INPUTS) flow/trim.tcl)
	$(call run_timed_stage,flow/trim.tcl,5_trim)

$(DESIGN_DIR)/%/6_final.odb: $(call content,$(DESIGN_DIR)/%/5_trim.odb $(STAGE_INPUTS) flow/finish.tcl flow/final_checks.tcl \
    flow/spare_plan.tcl flow/patch_lanes.tcl)
	$(call run_timed_stage,flow/finish.tcl,6_final)

$(DESIGN_DIR)/%/final.def: $(DESIGN_DIR)/%/6_final.odb ;

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# KLayout reads the LEFs by their full paths, the SRAM's from the run-time
# copy that the layout was made with.
$(DESIGN_DIR)/%/final.gds: $(call content,$(DESIGN_DIR)/%/final.def $(SRAM_LEF) flow/gds.py $(KIT_GDS) $(SRAM_GDS))
	$(KLAYOUT) -zz -r flow/gds.py \
	  -rd def_file=$(@D)/final.def -rd gds_file=$@ -rd top_cell=$(DESIGN) \
	  -rd tech_file=$(PLATFORM_DIR)/sky130hd.lyt \
	  -rd lef_files="$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(abspath $(SRAM_LEF))" \
	  -rd cell_gds_files="$(KIT_GDS) $(SRAM_GDS)" \
	  > $(@D)/logs/final_gds.log 2>&1 \
	  || (tail -n 20 $(@D)/logs/final_gds.log; rm -f $@; exit 1)
	tail -n 1 $(@D)/logs/final_gds.log

cts:    $(RUN_DIR)/4_cts.odb
route:  $(RUN_DIR)/5_route.odb
eco:    $(RUN_DIR)/5_eco.odb
mend:   $(RUN_DIR)/5_mend.odb
trim:   $(RUN_DIR)/5_trim.odb
finish: $(RUN_DIR)/6_final.odb
gds:    $(RUN_DIR)/final.gds
