# ============================================================================
# trim.tcl  Slew and setup margins after the mend, by sizing in place
# ============================================================================

# The mend stage routes long nets of two or three pins again, and their new
# wires move their neighbours'. In the shorter outline (run 027) that left
# the RT read path from dout1[22] 25 ps short at the slow corner and six
# pins over the slew limit (worst 0.568 ns against 0.5). The flow's own
# extraction read that path 70 ps more optimistic than sign-off and those
# slews up to 12% faster. A repair round of the ECO script after the mend
# added 39 buffers, which the full rows beside the macros pushed up to
# 250 um away, and ended 2.56 ns short.
#
# This stage therefore works in place. Each driver of a pin whose slew at
# the slow corner is over 0.40 ns (the limit less 20%) takes the smallest
# size of its kind that at least doubles its drive, or the largest there
# is, or the largest below that which keeps it within 20 um; a long net of
# two or three pins whose driver cannot grow gets one buffer on its route.
# Timing is then repaired by sizing alone, to a setup margin of 0.08 ns.
# The changed cells are legalized, their nets routed again and the route
# closed, for up to three passes. A layout whose mend routed nothing passes
# through unchanged, byte for byte.

set flow_dir [file dirname [info script]]
set run_dir  $::env(RUN_DIR)
set input_db $run_dir/5_mend.odb

proc same_file {a b} {
  if {[file size $a] != [file size $b]} { return 0 }
  set contents {}
  foreach name [list $a $b] {
    set channel [open $name rb]
    lappend contents [read $channel]
    close $channel
  }
  return [string equal {*}$contents]
}

if {[same_file $run_dir/5_eco.odb $run_dir/5_mend.odb]} {
  puts "trim: the mend routed no net, nothing to trim"
  foreach suffix {.odb .def _slow.spef _fast.spef} {
    file copy -force $run_dir/5_mend$suffix $run_dir/5_trim$suffix
  }
  exit
}

set ::clock_tree_built 1
source $flow_dir/setup.tcl
source $flow_dir/scenes.tcl
source $flow_dir/route_close.tcl

set block [ord::get_db_block]
# In the shorter outline of revision 1.2 a repeater's input read 0.41 ns
# here and 0.503 ns at sign-off, on 450 um of wire (run 033).
set slew_target   0.40
set setup_margin  0.08
set pass_limit    3

proc read_trim_extraction {stage} {
  foreach corner {slow fast} {
    foreach scene [list $corner shift_$corner] {
      read_spef -corner $scene $::run_dir/${stage}_$corner.spef
    }
  }
}

proc worst_slack {side} {
  set worst 1e9
  foreach scene {slow fast shift_slow shift_fast} {
    foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# Pins over the slew target, with the test ports' case analysis lifted as in
# the repair rounds, since sign-off judges the slew on their nets too
proc pins_over_target {} {
  set text ""
  set_mode func
  unset_case_analysis [get_ports {scan_mode scan_en}]
  foreach mode {func shift} {
    set_mode $mode
    set_max_transition $::slew_target [current_design]
  }
  set_mode func
  with_output_to_variable text { report_check_types -max_slew -violators }
  read_modes
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name slew]} {
      dict set pins $name $slew
    }
  }
  return $pins
}

# Larger sizes of the same kind, best first: the smallest with at least
# twice the drive, then the sizes below it, or all larger ones from the
# largest down when none doubles it
# A hold delay cell comes in drive 1 alone, and takes the drive-2 delay
# buffer whose delay is nearest. dlygate4sd1_1 on 115 um of wire to a west
# input register of the shorter outline read 0.577 ns of slew at sign-off,
# and a dlygate4sd3_1 there 0.552 ns. On the placement estimate the
# replacements cut the slew by 40% and moved the worst hold slack through
# the cell at the fast corner by 15 ps (sd1), 7 ps (sd2) and 94 ps (sd3,
# from 0.595 ns).
set stronger_delay_cells {
  sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__clkdlybuf4s50_2
}

proc larger_masters {master} {
  if {[dict exists $::stronger_delay_cells $master]} {
    return [list [dict get $::stronger_delay_cells $master]]
  }
  if {![regexp {^(.*_)([0-9]+)$} $master -> stem size]} { return {} }
  set sizes {}
  foreach lib_cell [get_lib_cells */${stem}*] {
    if {[regexp "^${stem}(\[0-9\]+)\$" [get_name $lib_cell] -> other] && $other > $size} {
      lappend sizes $other
    }
  }
  set sizes [lsort -integer -unique $sizes]
  set chosen {}
  foreach other $sizes {
    lappend chosen $other
    if {$other >= 2 * $size} { break }
  }
  set result {}
  foreach other [lreverse $chosen] { lappend result "$stem$other" }
  return $result
}

# Each change is legalized at once. Where a row is full, the placer moves
# a grown cell or its neighbours to the nearest gap that fits, which beside
# the macros was up to 598 um away when the sizes were legalized together
# (the first try of this stage). A change after which any cell stands more
# than 20 um from where it stood, or a new buffer that far from its aim, is
# taken back with every move it caused, and the next smaller size is tried.
set move_limit 20.0

proc places {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set result [$inst getName] [$inst getLocation]
  }
  return $result
}

proc farthest_move {before} {
  set farthest 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} { continue }
    lassign [dict get $before $name] x0 y0
    lassign [$inst getLocation] x1 y1
    set farthest [expr {max($farthest, (abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0)}]
  }
  return $farthest
}

proc restore_places {before} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getLocation] ne [dict get $before $name]} {
      $inst setLocation {*}[dict get $before $name]
    }
  }
}

proc resize_in_place {name masters} {
  set inst [[ord::get_db_block] findInst $name]
  set original [[$inst getMaster] getName]
  set before [places]
  foreach master $masters {
    replace_cell [get_cells $name] $master
    detailed_placement
    set moved [farthest_move $before]
    if {$moved <= $::move_limit} {
      puts [format "trim: %s from %s to %s, farthest move %.1f um" $name $original $master $moved]
      return 1
    }
    replace_cell [get_cells $name] $original
    restore_places $before
  }
  puts "trim: $name stays $original, since no larger size fits within $::move_limit um"
  return 0
}

proc masters {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set result [$inst getName] [[$inst getMaster] getName]
  }
  return $result
}

proc mend_slew_drivers {pins} {
  set drivers {}
  dict for {name slew} $pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { continue }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set changed 0
  foreach name [dict keys $drivers] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { continue }
    set net [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction == output"]]
    set db_net [[ord::get_db_block] findNet [get_full_name $net]]
    set larger [larger_masters [[$inst getMaster] getName]]
    if {![$inst isDoNotTouch] && [resize_in_place $name $larger]} {
      incr changed
    } elseif {[split_net $db_net [expr {[llength $larger] == 0}]]} {
      incr changed
    }
  }
  return $changed
}

# A net of two or three pins of at least 400 um whose driver can take no
# larger size in place gets one buffer at the middle of its route, where
# the west strip or the corridor may have room that the rows beside the
# macros have not. The middle is the point of the wire whose distances to
# the driver and to the farthest load are nearest equal. A buffer that the
# placer keeps more than 20 um from there, or for which it moves another
# cell further, is taken out again with those moves. Where the driver is
# already the largest of its kind, up to 40 points of the route within
# 100 um of the pins' box are tried from the middle outwards, at least
# 20 um apart and while the longer part is at most 90% of the two, with a
# buffer of drive 16 for a part over 60%: net1195 of the shorter outline
# runs 1,000 um from an inv_16 in the west strip along the full row south
# of RT, and its load read 0.502 ns at sign-off until a buffer at the
# strip's south-west corner took it (run 028). Tries that searched so for
# every net, or split the nets that a split had made, put buffers on
# detours (one at the die's edge, whose new part ran 1,976 um for 728 of
# half perimeter), and their closing rounds routed up to 65 nets again from
# the global route, which led new ones round the macros.
set split_count 0
proc split_net {net search} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pins [expr {[$net getITermCount] + [$net getBTermCount]}]
  set wire [$net getWire]
  if {[$net getSigType] ne "SIGNAL" || $pins > 3 || [$net getBTermCount] > 0 || $wire eq "NULL"
      || [$wire getLength] < 400 * $dbu} { return 0 }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$iterm isOutputSignal]} { set driver $centre } else { lappend loads $centre }
  }
  if {$driver eq "" || [llength $loads] == 0} { return 0 }
  lassign $driver dx dy
  lassign [pin_box $net] bx1 by1 bx2 by2
  set reach [expr {100 * $dbu}]
  set points {}
  set best ""
  set best_gap 1e18
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} { continue }
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    set to_load 0
    foreach load $loads {
      lassign $load lx ly
      set to_load [expr {max($to_load, abs($x - $lx) + abs($y - $ly))}]
    }
    set gap [expr {abs(abs($x - $dx) + abs($y - $dy) - $to_load)}]
    if {$gap < $best_gap} { set best_gap $gap; set best [list $x $y] }
    set to_driver [expr {abs($x - $dx) + abs($y - $dy)}]
    set share [expr {double(max($to_driver, $to_load)) / max(1, $to_driver + $to_load)}]
    if {$share <= 0.9 && $x >= $bx1 - $reach && $x <= $bx2 + $reach && $y >= $by1 - $reach && $y <= $by2 + $reach} {
      lappend points [list $share $x $y]
    }
  }
  if {$best eq ""} { return 0 }
  if {!$search} {
    lassign $best x y
    return [buffer_at $net sky130_fd_sc_hd__buf_8 $x $y]
  }
  set tried {}
  foreach point [lsort -real -index 0 $points] {
    lassign $point share x y
    set near 0
    foreach other $tried {
      lassign $other ox oy
      if {abs($x - $ox) + abs($y - $oy) < 20 * $dbu} { set near 1; break }
    }
    if {$near} { continue }
    lappend tried [list $x $y]
    if {[llength $tried] > 40} { break }
    if {[buffer_at $net [expr {$share > 0.6 ? "sky130_fd_sc_hd__buf_16" : "sky130_fd_sc_hd__buf_8"}] $x $y]} {
      return 1
    }
  }
  puts "trim: [$net getName] not split, since no buffer stays within $::move_limit um of its route"
  return 0
}

proc buffer_at {net cell x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name [$net getName]
  set before [places]
  set load_pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lappend load_pins [get_pins [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $pin_name]]
    }
  }
  set buffer [insert_buffer -buffer_cell $cell -load_pins $load_pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name trim_buffer -net_name trim_net]
  set inst [$block findInst [get_full_name $buffer]]
  detailed_placement
  set box [$inst getBBox]
  set moved [expr {max([farthest_move $before], \
    (abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu))}]
  if {$moved > $::move_limit} {
    remove_buffers [list [$inst getName]]
    restore_places $before
    puts [format "trim: %s not split, since a cell would move %.1f um" $name $moved]
    return 0
  }
  incr ::split_count
  puts [format "trim: %s split by %s (%s) at %.1f %.1f, farthest move %.1f um" $name [$inst getName] \
    $cell [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $moved]
  return 1
}

# The timing repair's new sizes are held to the same distance: each cell
# that it resized is legalized alone, and takes its old size back where
# that moves anything more than 20 um.
proc hold_repair_sizes {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [[$inst getMaster] getName] ne [dict get $before $name]} {
      lappend changed $name [[$inst getMaster] getName]
      replace_cell [get_cells $name] [dict get $before $name]
    }
  }
  set undone 0
  foreach {name master} $changed {
    if {![resize_in_place $name [list $master]]} { incr undone }
  }
  return $undone
}

proc trim_summary {title} {
  return [format "%-8s setup %7.3f hold %7.3f pins over %.2f ns: %d" \
    $title [worst_slack max] [worst_slack min] $::slew_target [dict size [pins_over_target]]]
}

remove_fillers
read_trim_extraction 5_mend
set summary [list [trim_summary mend]]
set stage 5_mend
set drc_report     $run_dir/reports/5_trim_drc.rpt
set antenna_report $run_dir/reports/5_trim_antennas.rpt

for {set pass 1} {$pass <= $pass_limit} {incr pass} {
  set pins [pins_over_target]
  set setup_short [expr {[worst_slack max] < $setup_margin}]
  if {[dict size $pins] == 0 && !$setup_short} { break }

  set before [masters]
  set locations [places]
  global_route -start_incremental
  mend_slew_drivers $pins
  if {$setup_short} {
    set sized [masters]
    set placed [places]
    repair_timing -setup -setup_margin $setup_margin -sequence size -skip_last_gasp
    restore_places $placed
    hold_repair_sizes $sized
  }
  detailed_placement
  global_route -end_incremental

  # What changed, and how far the legalizer moved it
  set changed 0
  set moved 0
  set farthest 0.0
  set after [masters]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      if {![string match trim_buffer* $name]} { error "trim: $name was added, which this stage does not do" }
      incr changed
      continue
    }
    if {[dict get $before $name] ne [dict get $after $name]} { incr changed }
    lassign [dict get $locations $name] x0 y0
    lassign [$inst getLocation] x1 y1
    if {$x0 != $x1 || $y0 != $y1} {
      incr moved
      set farthest [expr {max($farthest, (abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0)}]
    }
  }
  puts [format "trim pass %d: %d cells resized or added, %d moved, farthest %.1f um" \
    $pass $changed $moved $farthest]

  detailed_route -output_drc $drc_report -verbose 1
  close_route $drc_report $antenna_report

  set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
  foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $run_dir/5_trim_$corner.spef
  }
  read_trim_extraction 5_trim
  set stage 5_trim
  lappend summary [trim_summary "pass $pass"]
  puts [lindex $summary end]
}

if {$stage eq "5_mend"} {
  foreach corner {slow fast} {
    file copy -force $run_dir/5_mend_$corner.spef $run_dir/5_trim_$corner.spef
  }
}
write_db  $run_dir/5_trim.odb
write_def $run_dir/5_trim.def

set report [open $run_dir/reports/5_trim_timing.rpt w]
puts $report [join $summary \n]
close $report
puts [join $summary \n]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $run_dir/reports/5_trim_limits.rpt
report_checks -path_delay max -group_path_count 5 -scenes slow >  $run_dir/reports/5_trim_paths.rpt
report_checks -path_delay min -group_path_count 5 -scenes fast >> $run_dir/reports/5_trim_paths.rpt
