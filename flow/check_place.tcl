# ============================================================================
# check_place.tcl  Constraint, placement and supply checks
# ============================================================================
# Every endpoint must be constrained, the placement legal and each supply net
# in one piece. The stage fails after listing every fault found.

set faults {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The spare flops' clock pins are tied low until an ECO uses them, so they
# are the one kind of unclocked pin that is allowed.
set setup_report $run_dir/reports/check_setup.rpt
check_setup -verbose -no_output_delay -multiple_clock -no_clock \
  -unconstrained_endpoints -loops -generated_clocks > $setup_report
set channel [open $setup_report]
set gaps 0
foreach line [split [read $channel] \n] {
  if {[regexp {^\s+spare_\S+_dfrtp_\S+/CLK\s*$} $line]} { continue }
  if {[regexp {^\s+\S} $line]} { incr gaps }
}
close $channel
if {$gaps > 0} {
  lappend faults "$gaps constraint gaps, see $setup_report"
}

# An input without an input delay passes only if some constraint still
# bounds its paths, as a maximum delay does for the asynchronous resets.
set input_report $run_dir/reports/check_inputs.rpt
check_setup -verbose -no_input_delay > $input_report
set channel [open $input_report]
foreach line [split [read $channel] \n] {
  if {![regexp {^\s+(\S+)\s*$} $line -> port]} { continue }
  if {[llength [find_timing_paths -from [get_ports $port] -path_delay max]] == 0} {
    lappend faults "input $port has neither an input delay nor a bound"
  }
}
close $channel

# ----------------------------------------------------------------------------
# Placement, macros included
# ----------------------------------------------------------------------------
if {[catch {check_placement -verbose \
      -report_file_name $run_dir/reports/check_placement.rpt} message]} {
  lappend faults "illegal placement: $message"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
foreach net {vccd1 vssd1} {
  if {[catch {check_power_grid -net $net \
        -error_file $run_dir/reports/power_grid_$net.rpt} message]} {
    lappend faults "supply $net not in one piece: $message"
  }
}

if {[llength $faults] > 0} {
  foreach fault $faults { puts "check failed: $fault" }
  error "[llength $faults] placement checks failed"
}
puts "placement checks passed"
