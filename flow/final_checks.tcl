# ============================================================================
# final_checks.tcl  Checks and results of a final layout
# ============================================================================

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
write_db      $run_dir/6_final.odb
write_def     $run_dir/6_final.def
write_verilog $run_dir/6_final.v

if {[llength $faults] > 0} {
  foreach fault $faults { puts "check failed: $fault" }
  error "[llength $faults] final checks failed"
}
puts "final checks passed"
write_def $run_dir/final.def
