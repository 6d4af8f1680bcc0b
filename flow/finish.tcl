# ============================================================================
# finish.tcl  Fill, supply connections, final checks and results
# ============================================================================

set flow_dir [file dirname [info script]]
set input_db $::env(RUN_DIR)/5_eco.odb
set ::clock_tree_built 1
source $flow_dir/setup.tcl

set block [ord::get_db_block]
set faults {}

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
# Final checks
# ----------------------------------------------------------------------------
if {[catch {check_placement -verbose -report_file_name $run_dir/reports/6_placement.rpt} message]} {
  lappend faults "illegal placement: $message"
}

set antenna_count [check_antennas -report_file $run_dir/reports/6_antennas.rpt]
if {$antenna_count > 0} {
  lappend faults "$antenna_count antenna violations"
}

foreach net {vccd1 vssd1} {
  if {[catch {check_power_grid -net $net -error_file $run_dir/reports/6_power_grid_$net.rpt} message]} {
    lappend faults "supply $net not in one piece: $message"
  }
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
report_design_area
write_db      $run_dir/6_final.odb
write_def     $run_dir/6_final.def
write_verilog $run_dir/6_final.v

if {[llength $faults] > 0} {
  foreach fault $faults { puts "check failed: $fault" }
  error "[llength $faults] final checks failed"
}
puts "final checks passed"
write_def $run_dir/final.def
