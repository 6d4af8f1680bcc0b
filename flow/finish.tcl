# ============================================================================
# finish.tcl  Fill, supply connections, final checks and results
# ============================================================================

set flow_dir [file dirname [info script]]
set input_db $::env(RUN_DIR)/5_trim.odb
set ::clock_tree_built 1
source $flow_dir/setup.tcl

set block [ord::get_db_block]
set faults {}

# Patch lanes are left empty for an ECO
source $flow_dir/spare_plan.tcl
source $flow_dir/patch_lanes.tcl
free_patch_lanes $block

# Sign-off reads final.def, which is written only once every check passes
file delete -force $run_dir/final.def

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Decap cells take every gap that they fit, plain fill the rest. Their metal
# is the rails and li1 alone, so they go in after routing.
filler_placement -prefix FILLER_ {
  sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4  sky130_fd_sc_hd__decap_3
  sky130_fd_sc_hd__fill_2   sky130_fd_sc_hd__fill_1
}
global_connect

# ----------------------------------------------------------------------------
# Final checks and results
# ----------------------------------------------------------------------------
report_design_area
source $flow_dir/final_checks.tcl
