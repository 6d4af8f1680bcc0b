# ============================================================================
# eco_route.tcl  Routing of the nets that a metal-only ECO touched
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set sram_master  sky130_sram_2kbyte_1rw1r_32x512_8
set def_in       $::env(ECO_DEF_IN)
set routed_def   $::env(ECO_ROUTED_DEF)
set report_dir   [file dirname $routed_def]

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(VIEWS_DIR)/$sram_master.lef
read_def $def_in

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------------
set touched {}
set channel [open $::env(ECO_NETS)]
foreach line [split [read $channel] \n] {
  set name [string trim $line]
  if {$name eq ""} { continue }
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "touched net $name is not in $def_in" }
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
    error "touched net $name is not a signal net"
  }
  dict set touched $name $net
}
close $channel
if {[dict size $touched] == 0} { error "no touched nets in $::env(ECO_NETS)" }
puts "touched nets: [dict size $touched]"

# ----------------------------------------------------------------------------
# Cells before routing
# ----------------------------------------------------------------------------
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}
set places_before [cell_places $block]

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------
# Every other net is made special and its wire is copied shape by shape into
# a special wire, which the router takes as fixed metal. Left as regular
# wires, neighbours were moved to make way: nine nets for a test edit of
# three pins in u_regs.
proc hold_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

# ----------------------------------------------------------------------------
# Contacts
# ----------------------------------------------------------------------------
# Every cell pin is li1, and the li1 layer must not change. Each pin of a
# touched net therefore keeps the contact (the li1 to met1 via) that it had
# in the base layers, whichever net it was on: mcon obstructions cover the
# rest of the pin, so that the router can land only there.
set contacts {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} { continue }
    set via [$shape getTechVia]
    if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "li1"} {
      lappend contacts [$shape getViaXY]
    }
  }
}

# Rectangles less a window round one contact
proc cut_window {rects x y half} {
  set left   [expr {$x - $half}]
  set right  [expr {$x + $half}]
  set bottom [expr {$y - $half}]
  set top    [expr {$y + $half}]
  set pieces {}
  foreach rect $rects {
    lassign $rect x1 y1 x2 y2
    if {$right <= $x1 || $left >= $x2 || $top <= $y1 || $bottom >= $y2} {
      lappend pieces $rect
      continue
    }
    foreach piece [list [list $x1 $y1 $left $y2] [list $right $y1 $x2 $y2] \
                        [list [expr {max($x1, $left)}] $y1 [expr {min($x2, $right)}] $bottom] \
                        [list [expr {max($x1, $left)}] $top [expr {min($x2, $right)}] $y2]] {
      lassign $piece px1 py1 px2 py2
      if {$px2 > $px1 && $py2 > $py1} { lappend pieces $piece }
    }
  }
  return $pieces
}

# The window round a contact is its cut and the mcon spacing on each side.
# Contacts of other pins near the pin keep the same window, so that the
# obstructions never come closer to a held cut than the spacing rule.
set mcon [[[ord::get_db] getTech] findLayer mcon]
set window [expr {round(0.275 * [$block getDbUnitsPerMicron])}]
set pinned 0
set unpinned {}
dict for {name net} $touched {
  foreach iterm [$net getITerms] {
    set rects {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] eq "li1"} {
        lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    set found ""
    set near {}
    foreach contact $contacts {
      lassign $contact x y
      set close 0
      foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        if {$x >= $x1 - $window && $x <= $x2 + $window && $y >= $y1 - $window && $y <= $y2 + $window} {
          set close 1
        }
        if {$found eq "" && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
          set found $contact
        }
      }
      if {$close} { lappend near $contact }
    }
    if {$found eq ""} {
      lappend unpinned "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      continue
    }
    foreach contact $near {
      set rects [cut_window $rects {*}$contact $window]
    }
    foreach rect $rects {
      odb::dbObstruction_create $block $mcon {*}$rect
    }
    incr pinned
  }
}
puts "contacts: $pinned pins kept on their base-layer contact, [llength $unpinned] without one: [lrange $unpinned 0 9]"

set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} { continue }
  hold_net $net
  lappend held_nets $net
}
puts "held nets: [llength $held_nets]"

# Stale wires and guides of the touched nets
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  $net clearGuides
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_routing_layers -signal met1-met4 -clock met3-met4

set global_route_options {}
if {[info exists ::env(GLOBAL_ROUTE_ARGS)]} {
  set global_route_options $::env(GLOBAL_ROUTE_ARGS)
}
# The held wires fill most tracks near the control port, where the global
# router counts a few too few; detailed routing finds the room, and the
# stage still stops on any violation it leaves.
global_route {*}$global_route_options -allow_congestion -congestion_report_file $report_dir/eco_congestion.rpt

# The global router reads the held wires as blocked cells, and sent nets
# whose pins stand 150 um apart round a macro (2.6 mm in run 024) where the
# detailed router finds free tracks between the held wires. Each touched
# net's guides are therefore widened by the box round its pins, with a
# margin, on every routing layer: the detailed router takes the shortest
# way that it finds within them.
source [file join [file dirname [info script]] route_close.tcl]
dict for {name net} $touched {
  add_pin_box_guides $net 15.0
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# No cell may be added, so antennas are mended by jumpers to upper layers.
# Options that only the router in use takes come from the tool settings: the
# present one is held to bridges and routes without timing, which would
# otherwise try repeaters.
set drc_report $report_dir/eco_route_drc.rpt
set route_options [list -bottom_routing_layer met1 -top_routing_layer met4 \
  -output_drc $drc_report -verbose 1]
if {[info exists ::env(ECO_ROUTE_ARGS)]} {
  lappend route_options {*}$::env(ECO_ROUTE_ARGS)
}
detailed_route {*}$route_options

proc touched_antennas {touched} {
  set count 0
  dict for {name net} $touched {
    set net_count [check_antennas -net $name]
    if {$net_count > 0} { puts "antenna violations on $name: $net_count" }
    incr count $net_count
  }
  return $count
}

# Closing rounds: antennas are mended by jumpers, and a route that the
# router left with violations is taken on by a further call from its wires.
# From the second round on, the touched nets that the violations name lose
# their wires and are routed again within their guides, and from the third
# round on within the box round their pins widened by 40 um, so that they
# may go round a crowded corner. Held nets keep their metal, so a violation
# between two held nets cannot be mended here and stops the stage.
set closing_rounds 0
while {1} {
  set antenna_count [touched_antennas $touched]
  set clean [expr {![file exists $drc_report] || [file size $drc_report] == 0}]
  if {$antenna_count == 0 && $clean} { break }
  if {[incr closing_rounds] > 4} {
    error "after 4 closing rounds: $antenna_count antenna violations on touched nets, route [expr {$clean ? {clean} : "violations in $drc_report"}]"
  }
  if {$antenna_count > 0} {
    repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only
  }
  if {!$clean && $closing_rounds > 1} {
    set unrouted {}
    foreach name [violation_nets $drc_report] {
      if {![dict exists $touched $name]} { continue }
      set net [dict get $touched $name]
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      if {$closing_rounds > 2} { add_pin_box_guides $net 40.0 }
      lappend unrouted $name
    }
    if {[llength $unrouted] == 0} { error "route violations between held nets alone, see $drc_report" }
    puts "closing round $closing_rounds: [llength $unrouted] touched nets routed again: $unrouted"
  }
  detailed_route {*}$route_options
}
puts "route closed after $closing_rounds closing rounds"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set places_after [cell_places $block]
if {$places_after ne $places_before} {
  error "routing added, removed or moved cells"
}

dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    error "touched net $name has no wire"
  }
}

# ----------------------------------------------------------------------------
# Routed nets
# ----------------------------------------------------------------------------
# The held nets leave the DEF unrouted, since their patches are odd-sized
# rectangles that a special wire cannot be written with. Only the touched
# nets are taken from this DEF.
foreach net $held_nets {
  $net destroySWires
  $net clearSpecial
}
write_def $routed_def
