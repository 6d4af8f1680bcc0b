# ============================================================================
# patch_lanes.tcl  Tracks held free for patch wires between port clusters
# ============================================================================

# A revision of the register file joins the control port's three register
# groups, whose clusters stand beside the low address bits (p0), at the north
# end of the west channel (p1) and in the rows above PI2 (p2). In the shorter
# outline the held wires left no room for such wires at the west channel's
# south mouth and at the corner above it, and the ECO of revision 1.1 did not
# route (run 029). There the base layers route round two lanes: met4 east of
# p1 from p0's row to the strip above the core, and met3 along that strip to
# p2, on whichever side of the lane p2 stands. They are obstructions from the
# route stage until the finish removes them, so the final layout leaves them
# empty for an ECO. The base outline's ECO routed without them.
set patch_lane_outlines {short}
set patch_lane_met4_width 3.0
set patch_lane_met3_height 2.0

proc patch_cluster_box {block cluster} {
  set box {}
  foreach inst [$block getInsts] {
    if {[spare_cluster_of [$inst getName]] ne $cluster} { continue }
    set bbox [$inst getBBox]
    if {$box eq ""} {
      set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    } else {
      lassign $box x1 y1 x2 y2
      set box [list [expr {min($x1, [$bbox xMin])}] [expr {min($y1, [$bbox yMin])}] \
                    [expr {max($x2, [$bbox xMax])}] [expr {max($y2, [$bbox yMax])}]]
    }
  }
  if {$box eq ""} { error "no cells of spare cluster $cluster" }
  return $box
}

# Lanes as {layer x1 y1 x2 y2} in database units, none for an outline that
# holds no lanes
proc patch_lanes {block} {
  if {$::env(OUTLINE) ni $::patch_lane_outlines} { return {} }
  set dbu [$block getDbUnitsPerMicron]
  set low_y1     [lindex [patch_cluster_box $block [spare_port_cluster_name 0]] 1]
  set channel_x2 [lindex [patch_cluster_box $block [spare_port_cluster_name 1]] 2]
  lassign [patch_cluster_box $block [spare_port_cluster_name 2]] north_x1 north_y1 north_x2 north_y2

  set lane_x1 [expr {$channel_x2 + round(1.0 * $dbu)}]
  set lane_x2 [expr {$lane_x1 + round($::patch_lane_met4_width * $dbu)}]
  set lane_y1 [expr {[[$block getCoreArea] yMax] + round(1.0 * $dbu)}]
  set lane_y2 [expr {$lane_y1 + round($::patch_lane_met3_height * $dbu)}]
  set strip_x1 [expr {min($lane_x1, $north_x1)}]
  set strip_x2 [expr {max($lane_x1, $north_x1)}]
  return [list [list met4 $lane_x1 $low_y1 $lane_x2 $lane_y2] \
               [list met3 $strip_x1 $lane_y1 $strip_x2 $lane_y2]]
}

proc hold_patch_lanes {block} {
  set tech [[ord::get_db] getTech]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  foreach lane [patch_lanes $block] {
    lassign $lane layer x1 y1 x2 y2
    odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
    puts [format "patch lane on %s: x %.2f to %.2f, y %.2f to %.2f um" $layer \
      [expr {$x1 / $dbu}] [expr {$x2 / $dbu}] [expr {$y1 / $dbu}] [expr {$y2 / $dbu}]]
  }
}

proc free_patch_lanes {block} {
  foreach lane [patch_lanes $block] {
    lassign $lane layer x1 y1 x2 y2
    set found 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer && [$box xMin] == $x1 && [$box yMin] == $y1
          && [$box xMax] == $x2 && [$box yMax] == $y2} {
        odb::dbObstruction_destroy $obstruction
        incr found
      }
    }
    if {$found != 1} { error "patch lane on $layer found $found times, not once" }
  }
}
