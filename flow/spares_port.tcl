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

# Each cluster from the row point nearest its group's centre
proc nearest_row_point {x y} {
  set best ""
  set best_distance 1e30
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax])}]
    set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $row $row_x]
    }
  }
  return $best
}

set port_clusters {}
set index 0
foreach centre $centres {
  lappend port_clusters [list [spare_port_cluster_name $index] {*}[nearest_row_point {*}$centre]]
  incr index
}
place_spare_clusters $port_clusters
foreach centre $centres {
  lassign $centre x y
  puts [format "control-port spare cluster at %.1f %.1f um" [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
