# ============================================================================
# report_timing.tcl  Setup and hold of a saved stage in one mode
# ============================================================================

set flow_dir [file dirname [info script]]
set stage    $::env(STAGE)
set mode     $::env(MODE)
set input_db $::env(RUN_DIR)/$stage.odb
source $flow_dir/setup.tcl

estimate_parasitics -placement

set report $run_dir/reports/${stage}_$mode.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 10 \
  -endpoint_path_count 1 -fields {slew capacitance fanout} > $report
report_checks -path_delay min -sort_by_slack -group_path_count 5 \
  -endpoint_path_count 1 >> $report

set summary [open $run_dir/reports/${stage}_${mode}_summary.txt w]
puts $summary [format "%-8s %-12s %10s %10s" mode stage wns_ns tns_ns]
puts $summary [format "%-8s %-12s %10.3f %10.3f" $mode $stage \
  [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}]]
puts $summary [format "%-8s %-12s %10.3f %10.3f" ${mode}_hold $stage \
  [expr {1e9 * [sta::worst_slack_cmd min]}] [expr {1e9 * [sta::total_negative_slack_cmd min]}]]
close $summary
puts [read [open $run_dir/reports/${stage}_${mode}_summary.txt]]
