# ============================================================================
# eco.tcl  Timing and limit repair on the routed database
# ============================================================================

set flow_dir [file dirname [info script]]
set eco_input  $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
set input_db   $::env(RUN_DIR)/$eco_input.odb
set ::clock_tree_built 1
source $flow_dir/setup.tcl

set block [ord::get_db_block]

source $flow_dir/scenes.tcl
source $flow_dir/route_close.tcl

# ----------------------------------------------------------------------------
# Extracted wires
# ----------------------------------------------------------------------------
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
proc read_extraction {stage} {
  foreach corner {slow fast} {
    foreach scene [list $corner shift_$corner] {
      read_spef -corner $scene $::run_dir/${stage}_$corner.spef
    }
  }
}

proc scene_slack {scene side} {
  set worst 1e9
  foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# The test ports are constants in both modes, so the timer gives their nets
# no slew and neither repair nor report sees them. Sign-off still judges the
# slew on them: after area recovery had shrunk the scan_mode buffers to
# clkbuf_1, two of its 220 um nets read 0.70 ns there. Their case analysis is
# lifted while limits are counted and repaired, then the constraints are read
# again.
proc with_test_ports_free {body} {
  set_mode func
  unset_case_analysis [get_ports {scan_mode scan_en}]
  set result [uplevel 1 $body]
  read_modes
  return $result
}

proc limit_violations {} {
  set text ""
  with_test_ports_free {
    with_output_to_variable text {
      report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
  }
  return [regexp -all {VIOLATED} $text]
}

proc timing_summary {title} {
  set line [format "%-10s" $title]
  foreach scene {slow fast shift_slow shift_fast} {
    append line [format " %9.3f %9.3f" [scene_slack $scene max] [scene_slack $scene min]]
  }
  append line [format " %7d" [limit_violations]]
  return $line
}

# The previous round's own extraction is read, since extracting here would
# drop the router's patches from the database that this round writes.
remove_fillers
read_extraction $eco_input

set summary [list [format "%-10s %19s %19s %19s %19s %7s" "" \
  "slow setup/hold" "fast setup/hold" "shift_slow" "shift_fast" limits] \
  [timing_summary before]]

# A round with nothing to repair passes the database and its extraction on.
proc round_needed {} {
  foreach scene {slow fast shift_slow shift_fast} {
    foreach side {max min} {
      if {[scene_slack $scene $side] < 0.0} { return 1 }
    }
  }
  return [expr {[limit_violations] > 0}]
}
set repair_round [round_needed]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Cells that the repair adds or resizes are legalized around the routed ones,
# and only the nets that they touch are routed again.
# Slew and load limits keep margins of 10% and 15%, since the extraction here
# reads lighter than sign-off's: an SRAM read net at 26.8 fF against 30.7 fF.
# Timing is repaired first on the extracted wires. The new buffers' nets have
# none, so after the electrical repair it is repaired again on global-route
# estimates of every net. On the extracted wires alone the repair took each
# new buffer's net as free, and the detailed route then left the slow corner
# 2 ns short; on the estimates alone it missed a path 32 ps short.
#
# The last round only resizes. Each round's new buffers moved their
# neighbours' wires, and the nets that it rerouted came out up to 11% slower
# than estimated, so a round that buffered left a few new pins at the slew
# limit (7, 1, 4 and 3 in the shorter outline of run 020, 7 and 7 with 20%
# margins). The last round gives each driver of a net over a limit the next
# size that at least doubles its drive, which adds no net.
proc stronger_master {master} {
  if {![regexp {^(.*_)([0-9]+)$} $master -> stem size]} { return "" }
  set best ""
  foreach lib_cell [get_lib_cells */${stem}*] {
    set name [get_name $lib_cell]
    if {![regexp "^${stem}(\[0-9\]+)\$" $name -> other]} { continue }
    if {$other >= 2 * $size && ($best eq "" || $other < $best)} { set best $other }
  }
  return [expr {$best eq "" ? "" : "$stem$best"}]
}

proc upsize_limit_drivers {} {
  set text ""
  with_test_ports_free {
    with_output_to_variable text {
      report_check_types -max_slew -max_capacitance -violators
    }
  }
  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} { continue }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { continue }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  # A read buffer is kept from repair so that it stays, and is lifted from
  # that for its resize alone. Other kept cells keep their size.
  set resized 0
  foreach name [dict keys $drivers] {
    set cell [get_cells $name]
    set master [stronger_master [get_property $cell ref_name]]
    if {$master eq ""} { continue }
    set inst [[ord::get_db_block] findInst $name]
    set kept [$inst isDoNotTouch]
    if {$kept && ![string match read_buffer* $name]} { continue }
    $inst setDoNotTouch 0
    replace_cell $cell $master
    $inst setDoNotTouch $kept
    incr resized
  }
  puts "limit drivers resized: $resized of [dict size $drivers]"
  return $resized
}

# Timing is repaired only where some scene misses the margin: the repair
# otherwise goes on sizing for slack in hand, and in one round resized 3,500
# cells of a base outline that met timing on every estimate (+0.135 ns),
# which took its utilization to 43.3% (run 025).
proc timing_short_of {margin} {
  foreach scene {slow fast shift_slow shift_fast} {
    foreach side {max min} {
      if {[scene_slack $scene $side] < $margin} { return 1 }
    }
  }
  return 0
}
proc repair_timing_if_short {} {
  if {[timing_short_of 0.02]} {
    repair_timing -setup -hold -setup_margin 0.02 -hold_margin 0.02
  } else {
    puts "timing meets the 0.02 ns margin in every scene: no timing repair"
  }
}

# Sign-off holds the slew at clock pins to 150 ps at the typical corner,
# which is about 0.24 ns at the slow corner for the tree's buffers. Without
# the timing repair's sizing for slack in hand, a leaf buffer of drive 4 was
# left on 83 fF of wire, 290 ps at the typical corner (run 025). The last
# round gives the driver of each clock net whose pins rise slower than this
# at the slow corner the next size that at least doubles its drive, up to
# three times.
set clock_slew_target 0.22
proc clock_slew_drivers {} {
  global clock_slew_target
  set drivers {}
  foreach net [get_nets -quiet clknet_*] {
    set worst 0.0
    set driver ""
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      } else {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$driver ne "" && $worst > $clock_slew_target} {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  return [lsort -unique $drivers]
}

proc upsize_clock_drivers {} {
  set resized 0
  for {set step 0} {$step < 3} {incr step} {
    if {[upsize_clock_drivers_once] == 0} { break }
    incr resized
  }
  return $resized
}

proc upsize_clock_drivers_once {} {
  set drivers [clock_slew_drivers]
  set resized 0
  foreach name $drivers {
    set cell [get_cells $name]
    set master [stronger_master [get_property $cell ref_name]]
    if {$master eq ""} { continue }
    replace_cell $cell $master
    incr resized
  }
  puts "clock drivers resized: $resized of [llength $drivers]"
  return $resized
}

set resize_only [expr {[info exists ::env(ECO_RESIZE_ONLY)] && $::env(ECO_RESIZE_ONLY)}]
if {$resize_only && !$repair_round && [llength [clock_slew_drivers]] > 0} {
  set repair_round 1
}
if {$repair_round} {
  global_route -start_incremental
  if {$resize_only} {
    upsize_limit_drivers
    upsize_clock_drivers
    repair_timing_if_short
  } else {
    repair_timing_if_short
    with_test_ports_free {
      repair_design -slew_margin 10 -cap_margin 15
    }
    estimate_parasitics -global_routing
    repair_timing_if_short
  }
  detailed_placement
  global_route -end_incremental

  set drc_report $run_dir/reports/${eco_output}_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  close_route $drc_report $run_dir/reports/${eco_output}_antennas.rpt
  mend_detours $drc_report $run_dir/reports/${eco_output}_antennas.rpt
}

write_db  $run_dir/$eco_output.odb
write_def $run_dir/$eco_output.def

# ----------------------------------------------------------------------------
# Timing after the round
# ----------------------------------------------------------------------------
foreach {corner rules} {slow max fast min} {
  if {$repair_round} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $run_dir/${eco_output}_$corner.spef
  } else {
    file copy -force $run_dir/${eco_input}_$corner.spef $run_dir/${eco_output}_$corner.spef
  }
}
read_extraction $eco_output
lappend summary [timing_summary after]

set report [open $run_dir/reports/${eco_output}_timing.rpt w]
puts $report [join $summary \n]
close $report
puts [join $summary \n]

report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $run_dir/reports/${eco_output}_limits.rpt
report_checks -path_delay max -group_path_count 5 -scenes slow >  $run_dir/reports/${eco_output}_paths.rpt
report_checks -path_delay min -group_path_count 5 -scenes fast >> $run_dir/reports/${eco_output}_paths.rpt
report_design_area
