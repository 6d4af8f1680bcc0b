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
# Each tile of the core gets a cluster on the allowed row point nearest its
# centre (spare_start_allowed).
set row_need [spare_row_need]
set keepouts [spare_keepouts $block]

set step [expr {round(10 * $dbu)}]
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
      set row_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {$row_y < $y_lo || $row_y >= $y_hi} { continue }
      for {set x [$box xMin]} {$x + $row_need <= [$box xMax]} {incr x $step} {
        if {$x < $x_lo || $x >= $x_hi || ![spare_start_allowed $row $x $keepouts $row_need]} { continue }
        set distance [expr {abs($x - $centre_x) + abs($row_y - $centre_y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $row $x]
        }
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
# The cells are packed along the cluster's row from its point, past the taps
# (free_site of the placement stage), and go on in the row above where the
# row ends. They are placed before global placement and fixed, so that the
# placer spreads the logic round them. One tie cell holds every spare input
# of the cluster low, with a free site on each side for the npc.2 rule, and
# each output drives only its diode until an ECO uses it.
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![$inst isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# The next row of a cluster: above the last one used, or below the first
# once the rows above end
proc next_row {row first direction} {
  set box [$row getBBox]
  foreach candidate [[ord::get_db_block] getRows] {
    set next [$candidate getBBox]
    set touches [expr {$direction > 0 ? [$next yMin] == [$box yMax] : [$next yMax] == [$box yMin]}]
    if {$touches && [$next xMin] <= $::cluster_start && [$next xMax] > $::cluster_start} {
      return $candidate
    }
  }
  return ""
}

# Cells of the given clusters, {name row start} each, placed and fixed
proc place_spare_clusters {clusters} {
  global block db taken spare_tie_master spare_output_master spare_cells spare_ties spare_diodes
  foreach cluster $clusters {
    lassign $cluster name row start
    set cells [concat [list [list ${name}_tie $spare_tie_master]] [spare_cluster_cells $name]]
    set tie_net [odb::dbNet_create $block ${name}_low]
    set x $start
    set ::cluster_start $start
    set first $row
    set lowest $row
    foreach cell $cells {
      lassign $cell inst_name master_name
      set master [$db findMaster $master_name]
      set pad [expr {$master_name eq $spare_tie_master ? [[$row getSite] getWidth] : 0}]
      set width [expr {[$master getWidth] + 2 * $pad}]
      set site [free_site $row $x $width]
      while {$site eq ""} {
        set above [expr {$row eq $lowest || [[$row getBBox] yMin] > [[$first getBBox] yMin]}]
        set next [expr {$above ? [next_row $row $first 1] : ""}]
        if {$next eq ""} {
          set next [next_row $lowest $first -1]
          set lowest $next
        }
        if {$next eq ""} {
          error "cluster $name: no row left for $inst_name"
        }
        set row $next
        set site [free_site $row $start $width]
      }
      set y [[$row getBBox] yMin]
      set inst [odb::dbInst_create $block $master $inst_name]
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {$site + $pad}] $y
      $inst setPlacementStatus FIRM
      dict lappend taken $y [list $site [expr {$site + $width}]]
      set x [expr {$site + $width}]

      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK RESET}} { continue }
        if {$master_name eq $spare_tie_master} {
          if {[$mterm getName] eq "LO"} { $iterm connect $tie_net }
        } elseif {$master_name eq $spare_output_master} {
          $iterm connect $output_net
        } elseif {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        } else {
          set output_net [odb::dbNet_create $block ${inst_name}_out]
          $iterm connect $output_net
        }
      }
      if {$master_name eq $spare_tie_master} {
        lappend spare_ties $inst_name
      } elseif {$master_name eq $spare_output_master} {
        lappend spare_diodes $inst_name
      } else {
        lappend spare_cells $inst_name
      }
    }
  }
  global_connect

  # Repair, timing recovery and the tie stage leave the gates, the diodes,
  # the ties and their nets alone. The flops stay free, since the tree
  # builder stops at a flop that cannot be touched.
  set gates [lsearch -all -inline -not -glob $spare_cells *_dfrtp_*]
  set_dont_touch [concat $gates $spare_diodes $spare_ties]
  set_dont_touch [get_nets [list ${::spare_prefix}_*_low ${::spare_prefix}_*_out]]
}

set spare_cells  {}
set spare_ties   {}
set spare_diodes {}
place_spare_clusters $clusters
puts [format "spare cells: %d clusters, %d cells, %d output diodes, %d tie cells" \
  [llength $clusters] [llength $spare_cells] [llength $spare_diodes] [llength $spare_ties]]

