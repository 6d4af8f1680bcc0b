# ============================================================================
# spare_plan.tcl  Spare-cell kinds, clusters and reach
# ============================================================================
# Sizes are in um. The specification derives the plan.

# Kinds and count in each cluster, in the order they are laid along the rows.
# Each output drives a diode of its own, so that every spare pin has its
# contact and met1 in the base layers, and an ECO net that a spare drives is
# protected against antennas.
set spare_kinds {
  inv_2    2
  nand2_2  2
  nor2_2   2
  a21oi_2  1
  o21ai_2  1
  mux2_2   1
  buf_4    1
  buf_8    1
  dfrtp_1  1
}
set spare_prefix        spare
set spare_tie_master    sky130_fd_sc_hd__conb_1
set spare_output_master sky130_fd_sc_hd__diode_2

# The core is cut into tiles, and each tile with room gets one cluster on
# the allowed row point nearest the tile's centre.
set spare_tiles(x) 8
set spare_tiles(y) 5

# Every row point where a cluster may stand (spare_start_allowed) lies within
# this distance (|dx| + |dy|) of a cluster's tie cell, and every other row
# point within the second.
set spare_reach        300.0
set spare_reach_narrow 1250.0

# Clusters beside the control port's transfer registers and one more at the
# read-data registers, each with this many of every kind: the revision 1.1
# patch needs about a dozen gates beside each group of registers that it
# joins, more than one cluster holds (run 024). A last cluster, of one of
# each kind, stands at the response register.
set spare_port_clusters 3
set spare_port_multiple 2
set spare_response_cluster 4

# Control-port clusters start no nearer than this to the core's north edge
# where the control port's pins are, since those pins' wires fill the rows
# below them: with a cluster there, the trial ECO routes of run 025 left 20
# to 60 violations among the patch nets that leave it
set spare_port_pin_clearance 80.0

# Cluster name from its tile or its place among the port clusters, and the
# cluster that a cell name belongs to ("" for none)
proc spare_cluster_name {column row} {
  return [format "%s_x%dy%d" $::spare_prefix $column $row]
}

proc spare_port_cluster_name {index} {
  return [format "%s_p%d" $::spare_prefix $index]
}

proc spare_cluster_of {name} {
  if {[regexp "^(${::spare_prefix}_(x\\d+y\\d+|p\\d+))_" $name -> cluster]} {
    return $cluster
  }
  return ""
}

# Count of each kind in a cluster
proc spare_kind_count {cluster count} {
  if {[regexp "^${::spare_prefix}_p(\\d+)\$" $cluster -> index] && $index != $::spare_response_cluster} {
    return [expr {$count * $::spare_port_multiple}]
  }
  return $count
}

# Instances of one cluster, {name master} in placement order, each spare
# followed by its output diode
proc spare_cluster_cells {cluster} {
  set cells {}
  foreach {kind count} $::spare_kinds {
    set count [spare_kind_count $cluster $count]
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list ${cluster}_${kind}_$index sky130_fd_sc_hd__$kind]
      lappend cells [list ${cluster}_${kind}_${index}_diode $::spare_output_master]
    }
  }
  return $cells
}

# A spare is free while its inputs hang on its cluster's tie net and its
# output drives only its own diode
proc spare_free {inst} {
  set cluster [spare_cluster_of [$inst getName]]
  if {$cluster eq "" || [[$inst getMaster] getName] in [list $::spare_tie_master $::spare_output_master]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK RESET}} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    if {[$iterm isInputSignal]} {
      if {[$net getName] ne "${cluster}_low"} { return 0 }
    } elseif {[$net getName] ne "[$inst getName]_out" || [llength [$net getITerms]] != 2} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Where a cluster may stand
# ----------------------------------------------------------------------------
# A cluster needs a row one and a half clusters long, for its taps. It keeps
# 40 um from the soft blockages over the passages between facing macros and
# 20 um from every macro's top and bottom face, whose strips carry the wires
# along the macros and the read-data buffers. That leaves it in the corridor:
# clusters in the west strip, the west channel and the north strip beside it
# moved the logic there and overflowed the shorter outline's global route.
proc spare_row_need {} {
  set width 0
  set cells [concat [list [list tie $::spare_tie_master]] [spare_cluster_cells $::spare_prefix]]
  foreach cell $cells {
    incr width [[[ord::get_db] findMaster [lindex $cell 1]] getWidth]
  }
  return [expr {round(1.5 * $width)}]
}

proc spare_keepouts {block} {
  set dbu [$block getDbUnitsPerMicron]
  set channel_margin [expr {round(40.0 * $dbu)}]
  set face_margin [expr {round(20.0 * $dbu)}]
  set keepouts {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {min([$box dx], [$box dy]) < 5 * $dbu} { continue }
    lappend keepouts [list [expr {[$box xMin] - $channel_margin}] [expr {[$box yMin] - $channel_margin}] \
                           [expr {[$box xMax] + $channel_margin}] [expr {[$box yMax] + $channel_margin}]]
  }
  foreach inst [$block getInsts] {
    if {![$inst isBlock]} { continue }
    set box [$inst getBBox]
    foreach face [list [$box yMin] [$box yMax]] {
      lappend keepouts [list [$box xMin] [expr {$face - $face_margin}] [$box xMax] [expr {$face + $face_margin}]]
    }
  }
  return $keepouts
}

# A cluster may start at x in a row when it fits and neither end is in a
# keep-out
proc spare_start_allowed {row x keepouts row_need} {
  set box [$row getBBox]
  if {$x < [$box xMin] || $x + $row_need > [$box xMax]} { return 0 }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach keepout $keepouts {
    lassign $keepout left bottom right top
    if {$y < $bottom || $y > $top} { continue }
    if {($x >= $left && $x <= $right) || ($x + $row_need >= $left && $x + $row_need <= $right)} { return 0 }
  }
  return 1
}

# Box {x_lo y_lo x_hi y_hi} under the north edge's pins, 20 um wider than
# their row, that control-port clusters keep out of
proc spare_pin_zone {block} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set xs {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMax] == [$die yMax]} { lappend xs [$box xMin] [$box xMax] }
      }
    }
  }
  if {[llength $xs] == 0} { error "no pins on the north edge" }
  set margin [expr {round(20.0 * $dbu)}]
  set core [$block getCoreArea]
  list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] \
       [expr {[$core yMax] - round($::spare_port_pin_clearance * $dbu)}] \
       [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [$die yMax]
}
