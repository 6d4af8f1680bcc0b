# ============================================================================
# spares_port.tcl  Spare clusters beside the control port's state registers
# ============================================================================
# A register-file change is the likeliest revision, and the control port's
# state and response registers stand apart from the corridor, near the
# north pins, where few tracks are left for patch wires: a trial ECO route
# of the revision 1.1 patch from them to the corridor's clusters needed 26
# nets across an edge with 17 free tracks. Clusters placed before global
# placement near the pins moved those registers elsewhere, so these are
# placed once the registers have their places, and the legalization that
# follows makes room.
set port_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_regs\.(state|access_write|access_address|response_error)} [$inst getName]]} {
    lappend port_registers [$inst getLocation]
  }
}
if {[llength $port_registers] < $spare_port_clusters} {
  error "[llength $port_registers] registers of the control port's transfer, fewer than its clusters"
}

# The registers fall in groups, which placement puts where their fan-out
# pulls them, and each cluster goes to one group: the group centres come
# from k-means on the register places, started at registers evenly spread in
# x + y.
set sorted [lsort -command {apply {{a b} {
  expr {([lindex $a 0] + [lindex $a 1]) - ([lindex $b 0] + [lindex $b 1])}
}}} $port_registers]
set centres {}
for {set index 0} {$index < $spare_port_clusters} {incr index} {
  lappend centres [lindex $sorted [expr {$index * ([llength $sorted] - 1) / max(1, $spare_port_clusters - 1)}]]
}
for {set round 0} {$round < 20} {incr round} {
  set sums [lrepeat [llength $centres] {0 0 0}]
  foreach point $port_registers {
    lassign $point x y
    set nearest 0
    set nearest_distance 1e30
    for {set index 0} {$index < [llength $centres]} {incr index} {
      lassign [lindex $centres $index] cx cy
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
    }
    lassign [lindex $sums $nearest] sx sy count
    lset sums $nearest [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
  }
  set moved {}
  foreach sum $sums centre $centres {
    lassign $sum sx sy count
    lappend moved [expr {$count ? [list [expr {$sx / $count}] [expr {$sy / $count}]] : $centre}]
  }
  if {$moved eq $centres} { break }
  set centres $moved
}

# Each cluster from the row point nearest its group's centre, outside the
# rows under the control port's pins (spare_pin_zone), and 10 um or more from
# the row's east end: a cluster is packed eastward, and one started 5 um
# from the end of the west channel's rows in the shorter outline stood one
# cell a row in a column 70 um tall, whose patch nets the ECO route could not
# lead out (run 026).
set pin_zone [spare_pin_zone $block]
set port_start_room [expr {round(10.0 * $dbu)}]
proc nearest_row_point {x y} {
  lassign $::pin_zone zone_x1 zone_y1 zone_x2 zone_y2
  set best ""
  set best_distance 1e30
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set row_x [expr {min(max($x, [$box xMin]), max([$box xMin], [$box xMax] - $::port_start_room))}]
    if {$row_x >= $zone_x1 && $row_x <= $zone_x2 && [$box yMax] > $zone_y1} { continue }
    set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $row $row_x]
    }
  }
  return $best
}

# One more cluster stands at the median place of the read-data registers,
# whose inputs are driven by small gates of the read multiplexer: a patch
# gate on such a net must stand within about 50 um of its driver to keep the
# slew limit at the slow corner (run 025).
set read_registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_regs\.s_axi_rdata\\?\[} [$inst getName]]} {
    lappend read_registers [$inst getLocation]
  }
}
if {[llength $read_registers] == 0} {
  error "no read-data registers of the control port"
}
proc median_of {values} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}
lappend centres [list [median_of [lmap point $read_registers {lindex $point 0}]] \
                      [median_of [lmap point $read_registers {lindex $point 1}]]]

# The response register's input is driven by a small gate of the response
# logic, so a cluster of one of each kind stands beside it, under the pins
# too where the register is: a gate of the patch 60 um from that driver took
# its slew to 0.59 ns (run 025).
set response_register ""
foreach inst [$block getInsts] {
  if {[string match {u_regs.response_error$*} [$inst getName]]} { set response_register $inst }
}
if {$response_register eq ""} {
  error "no response register of the control port"
}
if {[llength $centres] != $spare_response_cluster} {
  error "the response cluster must come after [llength $centres] others, not $spare_response_cluster"
}
lappend centres [$response_register getLocation]

set port_clusters {}
set index 0
foreach centre $centres {
  if {$index == $spare_response_cluster} { set pin_zone {0 0 0 0} }
  lappend port_clusters [list [spare_port_cluster_name $index] {*}[nearest_row_point {*}$centre]]
  incr index
}
place_spare_clusters $port_clusters
foreach centre $centres {
  lassign $centre x y
  puts [format "control-port spare cluster at %.1f %.1f um" [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
