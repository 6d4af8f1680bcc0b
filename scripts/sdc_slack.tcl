# ============================================================================
# sdc_slack.tcl  Worst slacks and port slacks under one constraint file
# ============================================================================

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/corner.tcl

read_mode_constraints $::env(CHECK_SDC)

proc port_slack {port side} {
  set slack [get_property $port slack_$side]
  if {[string is double -strict $slack]} {
    return [format %.6f $slack]
  }
  return $slack
}

# ----------------------------------------------------------------------------
# Worst slacks
# ----------------------------------------------------------------------------
set lines [list "# [file tail $::env(CHECK_SDC)] at the $corner corner, slacks in ns"]
foreach side {max min} {
  lappend lines [list worst $side [format %.6f [expr {1e9 * [sta::worst_slack_cmd $side]}]]]
}

# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------
# The worst setup and hold slack of the paths through each port
foreach name [lsort [lmap port [get_ports *] {get_full_name $port}]] {
  set port [get_ports $name]
  lappend lines [list port $name [port_slack $port max] [port_slack $port min]]
}

set channel [open $::env(SLACK_OUT) w]
puts $channel [join $lines \n]
close $channel
puts "[expr {[llength $lines] - 3}] ports, worst setup [lindex $lines 1 2] ns, worst hold [lindex $lines 2 2] ns"
