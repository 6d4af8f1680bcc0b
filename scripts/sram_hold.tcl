# ============================================================================
# sram_hold.tcl  Hold slack at the SRAM input pins at one corner
# ============================================================================

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/corner.tcl

read_mode_constraints $::env(CHECK_SDC)

# ----------------------------------------------------------------------------
# Worst hold path into each SRAM
# ----------------------------------------------------------------------------
set lines [list [format "%-28s %10s %10s" macro hold_ns slack_ns]]
set worst 1e9
set macros [get_cells -hierarchical *u_macro]
if {[llength $macros] != 7} {
  error "expected 7 SRAM instances, found [llength $macros]"
}
foreach macro $macros {
  set pins [get_pins -of_objects $macro -filter "direction == input"]
  set paths [find_timing_paths -to $pins -path_delay min -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no hold path into [get_full_name $macro]"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  with_output_to_variable text { report_checks -to $pins -path_delay min -format full -digits 4 }
  if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+library hold time} $text -> hold]} {
    error "no library hold time in the path into [get_full_name $macro]"
  }
  lappend lines [format "%-28s %10.4f %10.4f" [get_full_name $macro] $hold $slack]
  set worst [expr {min($worst, $slack)}]
}
lappend lines [format "worst SRAM hold slack at the %s corner: %.4f ns" $corner $worst]

set channel [open $::env(HOLD_OUT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
