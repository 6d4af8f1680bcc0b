# ============================================================================
# handoff.tcl  Parasitics and timing view of one corner, abstract, netlist
# ============================================================================

set corner      $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set run_dir     $::env(RUN_DIR)
set views_dir   $::env(VIEWS_DIR)
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set sram_master  sky130_sram_2kbyte_1rw1r_32x512_8

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------
# One corner is loaded in each session. With several, a view takes delays of
# the wrong corner at its outputs. The SRAM's typical view is scaled by the
# constraints' derates for the role given here.
array set library {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
array set rules   {slow max          typical nom          fast min}
if {![info exists library($corner)]} {
  error "CORNER must be slow, typical or fast, not '$corner'"
}
set ::env(SIGNOFF_ROLE) $corner

read_liberty $cell_lib_dir/sky130_fd_sc_hd__$library($corner).lib
read_liberty $views_dir/${sram_master}_TT_1p8V_25C.lib
read_db $run_dir/6_final.odb

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The functional constraints are read from the hand-off copy, which has no
# driving cells on the inputs, so that the view's arcs start at its pins.
set ::clock_tree_built 1
set ::env(SDC) $handoff_dir/constraints/spc_func.sdc
source [file join [file dirname [info script]] read_constraints.tcl]
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules($corner).calibre
write_spef $handoff_dir/spc_$corner.spef
read_spef $handoff_dir/spc_$corner.spef

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
write_timing_model -library_name spc_$corner -cell_name spc $handoff_dir/spc_$corner.lib

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------
# The netlist leaves out fill, decap and tap cells, which have no function.
# They are removed from this session's copy of the design alone.
if {$corner eq "typical"} {
  write_abstract_lef $handoff_dir/spc.lef
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {__(fill|decap|tapvpwrvgnd)_} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  write_verilog $handoff_dir/spc.v
}
