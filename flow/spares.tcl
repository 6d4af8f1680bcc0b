# ============================================================================
# spares.tcl  Spare-cell clusters in the standard-cell rows
# ============================================================================

source [file join [file dirname [info script]] spare_plan.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Cluster points
# ----------------------------------------------------------------------------
set rows [$block getRows]
set tile_width  [expr {double([$core dx]) / $spare_tiles(x)}]
set tile_height [expr {double([$core dy]) / $spare_tiles(y)}]

set clusters {}
for {set column 0} {$column < $spare_tiles(x)} {incr column} {
  for {set tile_row 0} {$tile_row < $spare_tiles(y)} {incr tile_row} {
    set x_lo [expr {[$core xMin] + $column * $tile_width}]
    set y_lo [expr {[$core yMin] + $tile_row * $tile_height}]
    set x_hi [expr {$x_lo + $tile_width}]
    set y_hi [expr {$y_lo + $tile_height}]
    set centre_x [expr {($x_lo + $x_hi) / 2}]
    set centre_y [expr {($y_lo + $y_hi) / 2}]

    set best ""
    set best_distance 1e30
    foreach row $rows {
      set box [$row getBBox]
      set left   [expr {max([$box xMin], $x_lo)}]
      set right  [expr {min([$box xMax], $x_hi)}]
      set bottom [expr {max([$box yMin], $y_lo)}]
      set top    [expr {min([$box yMax], $y_hi)}]
      if {$left >= $right || $bottom >= $top} { continue }
      set x [expr {min(max($centre_x, $left), $right)}]
      set distance [expr {abs($x - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $centre_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $row $x]
      }
    }
    if {$best ne ""} {
      lappend clusters [list [spare_cluster_name $column $tile_row] {*}$best]
    }
  }
}

# ----------------------------------------------------------------------------
# Cells and ties
# ----------------------------------------------------------------------------
# Each cluster has one tie cell, and every spare input is held low by it. The
# cells are laid along the cluster's row from its point and legalized with the
# rest. Outputs stay open until an ECO uses them.
proc row_site {row x} {
  lassign [$row getOrigin] origin y
  set step [[$row getSite] getWidth]
  return [expr {$origin + round(double($x - $origin) / $step) * $step}]
}

set spare_cells {}
set spare_ties  {}
foreach cluster $clusters {
  lassign $cluster name row point_x
  set cells [concat [list [list ${name}_tie $spare_tie_master]] [spare_cluster_cells $name]]

  set width 0
  foreach cell $cells {
    incr width [[$db findMaster [lindex $cell 1]] getWidth]
  }
  set box [$row getBBox]
  set x [row_site $row [expr {min(max($point_x - $width / 2, [$box xMin]), max([$box xMin], [$box xMax] - $width))}]]
  set y [$box yMin]

  set tie_net [odb::dbNet_create $block ${name}_low]
  foreach cell $cells {
    lassign $cell inst_name master_name
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master $inst_name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [$master getWidth]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK RESET}} { continue }
      if {$master_name eq $spare_tie_master} {
        if {[$mterm getName] eq "LO"} { $iterm connect $tie_net }
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    if {$master_name eq $spare_tie_master} {
      lappend spare_ties $inst_name
    } else {
      lappend spare_cells $inst_name
    }
  }
}
global_connect

# Repair, timing recovery and the tie pass leave the gates, the ties and
# their nets alone. The flops stay free, since the tree builder stops at a
# flop that cannot be touched.
set spare_gates [lsearch -all -inline -not -glob $spare_cells *_dfrtp_*]
set_dont_touch [concat $spare_gates $spare_ties]
set_dont_touch [get_nets ${spare_prefix}_*_low]
puts [format "spare cells: %d clusters, %d cells, %d tie cells" \
  [llength $clusters] [llength $spare_cells] [llength $spare_ties]]
