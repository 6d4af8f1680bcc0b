# ============================================================================
# corner.tcl  Final database timed at one corner alone
# ============================================================================

set flow_dir      [file dirname [file normalize [info script]]]
set corner        $::env(CORNER)
set run_dir       $::env(RUN_DIR)
set views_dir     $::env(VIEWS_DIR)
set cell_lib_dir  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rules_dir     $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set sram_master   sky130_sram_2kbyte_1rw1r_32x512_8

array set corner_library {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
array set corner_rules   {slow max          typical nom          fast min}
if {![info exists corner_library($corner)]} {
  error "CORNER must be slow, typical or fast, not '$corner'"
}

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------
# Only this corner's cell library is loaded. With a second one, views and
# slacks take delays of the wrong corner. The SRAM's typical view is scaled
# by the constraints' derates for the role named here.
set ::env(SIGNOFF_ROLE) $corner
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner_library($corner).lib
read_liberty $views_dir/${sram_master}_TT_1p8V_25C.lib
read_db $run_dir/6_final.odb

# The parasitics are read ahead of the constraints, since the port budgets
# pick their reference register from the extracted clock arrivals.
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The constraint check keeps its lists in global variables, so it is read at
# the global level.
proc read_mode_constraints {sdc} {
  set ::clock_tree_built 1
  set ::env(SDC) $sdc
  uplevel #0 [list source $::flow_dir/read_constraints.tcl]
  set_propagated_clock [all_clocks]
}
