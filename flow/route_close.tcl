# ============================================================================
# route_close.tcl  Closing a detailed route: leftover violations and detours
# ============================================================================

# Each closing round repairs what the last detailed route left: antennas by
# diodes and jumpers, and route violations by routing again. The router ends
# a call whose count falls too slowly, and a further call goes on from its
# wires; in the shorter outline, after a round had buffered 96 nets, one
# short on met1 at RT's south-east corner outlived four calls (two nets, more
# nets than tracks). From the second closing round on, the nets named in the
# violations therefore lose their wires and are routed again from the global
# route, which may lead them another way. A round whose route is clean and
# free of antennas ends the loop at once, so a layout that needed no closing
# round comes out as before.
proc violation_nets {drc_report} {
  set names {}
  if {![file exists $drc_report]} { return $names }
  set file [open $drc_report]
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} { continue }
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(.+)$} $source -> name]} { lappend names $name }
    }
  }
  close $file
  return [lsort -unique $names]
}

proc route_clean {drc_report} {
  return [expr {![file exists $drc_report] || [file size $drc_report] == 0}]
}

proc reroute_nets {names} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL"} { error "route violation names net $name, which the database does not hold" }
    if {[$net isSpecial]} { continue }
    lappend nets $net
  }
  if {[llength $nets] == 0} { return 0 }
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  return [llength $nets]
}

set closing_round_limit 6
proc close_route {drc_report antenna_report} {
  global closing_round_limit
  set diode_cell sky130_fd_sc_hd__diode_2
  set round 0
  while {1} {
    set antenna_count [check_antennas -report_file $antenna_report]
    set clean [route_clean $drc_report]
    if {$antenna_count == 0 && $clean} { break }
    if {[incr round] > $closing_round_limit} {
      error "after $closing_round_limit closing rounds: $antenna_count antenna violations, route [expr {$clean ? {clean} : "violations in $drc_report"}]"
    }
    if {$antenna_count > 0} {
      repair_antennas $diode_cell -iterations 5 -ratio_margin 30
      detailed_placement
    }
    if {!$clean && $round > 1} {
      puts "closing round $round: [reroute_nets [violation_nets $drc_report]] nets routed again from the global route"
    }
    detailed_route -output_drc $drc_report -verbose 1
  }
  puts "route closed after $round closing rounds"
}

# ----------------------------------------------------------------------------
# Detours
# ----------------------------------------------------------------------------
# The global router counts the tracks too few where the west channel meets
# the channels beside RT, and in the shorter outline it led nets round RT
# instead: two-pin nets whose pins stand 90 to 750 um apart came out 1.7 to
# 2.5 mm long, and the repair rounds buffered them, which made new nets that
# went the same way. Five were left at the last round, four of them over the
# slew limit (1.56 ns at the slow corner against 0.5). Routed again by the
# detailed router alone, within the box round their pins with a margin of
# 15 um on met1 to met4, the five took 130 to 830 um and the route closed.
# A net counts as detoured when its wire is at least 300 um long and longer
# than twice the half-perimeter of its pins' box plus 200 um. The base
# outline's route and rounds hold no such net.
proc pin_box {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {[llength $xs] < 4} { return {} }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
               [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc detoured_nets {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    set length [expr {double([$wire getLength]) / $dbu}]
    if {$length < 300} { continue }
    set box [pin_box $net]
    if {$box eq ""} { continue }
    lassign $box x1 y1 x2 y2
    set half_perimeter [expr {double($x2 - $x1 + $y2 - $y1) / $dbu}]
    if {$length > 2 * $half_perimeter + 200} { lappend found $net }
  }
  return $found
}

# Guides of a net's pins' box, widened by a margin, on met1 to met4, added to
# whatever guides the net has
proc add_pin_box_guides {net margin_um} {
  set box [pin_box $net]
  if {$box eq ""} { return }
  lassign $box x1 y1 x2 y2
  set block [ord::get_db_block]
  set margin [expr {round($margin_um * [$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set rect [odb::Rect]
  $rect init [expr {max([$die xMin], $x1 - $margin)}] [expr {max([$die yMin], $y1 - $margin)}] \
             [expr {min([$die xMax], $x2 + $margin)}] [expr {min([$die yMax], $y2 + $margin)}]
  set tech [[ord::get_db] getTech]
  foreach name {met1 met2 met3 met4} {
    set layer [$tech findLayer $name]
    odb::dbGuide_create $net $layer $layer $rect 0
  }
}

proc route_within_pins {nets margin_um} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    $net clearGuides
    add_pin_box_guides $net $margin_um
  }
}

proc mend_detours {drc_report antenna_report} {
  set nets [detoured_nets]
  if {[llength $nets] == 0} {
    puts "detours: none"
    return
  }
  set names {}
  foreach net $nets { lappend names [$net getName] }
  puts "detours: [llength $nets] nets routed again within their pins' box: $names"
  route_within_pins $nets 15
  detailed_route -output_drc $drc_report -verbose 1
  close_route $drc_report $antenna_report
  puts "detours left: [llength [detoured_nets]]"
}
