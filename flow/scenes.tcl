# ============================================================================
# scenes.tcl  Modes, corners and cell rules of the timed stages
# ============================================================================

# ----------------------------------------------------------------------------
# Modes and corners
# ----------------------------------------------------------------------------
# Both modes are timed at the slow and the fast corner in one session, so that
# hold repair in one mode cannot break the other. The SRAM has a typical view
# only, which both corners take, scaled by the constraints' derates.
read_liberty $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set sram_library  [get_name [get_libs *${sram_master}*]]
set corner_libraries {
  slow sky130_fd_sc_hd__ss_100C_1v60
  fast sky130_fd_sc_hd__ff_n40C_1v95
}
set mode_constraints [list func $::env(SDC) shift $::env(SHIFT_SDC)]

proc read_modes {} {
  foreach {mode sdc} $::mode_constraints {
    set_mode $mode
    set ::env(SDC) $sdc
    source $::flow_dir/read_constraints.tcl
  }
  set_mode func
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
  }
}

read_modes
foreach {mode sdc} $mode_constraints {
  foreach {corner library} $corner_libraries {
    set scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
    define_scene $scene -mode $mode -liberty [list $library $sram_library]
  }
}
set_mode func

# ----------------------------------------------------------------------------
# Cell rules
# ----------------------------------------------------------------------------
# A tie cell keeps one free site on each side, since beside some cells it
# breaks the kit's npc.2 rule. and2_0 breaks the same rule beside others.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_dont_use [get_lib_cells sky130_fd_sc_hd__and2_0]
