# ============================================================================
# spare_plan.tcl  Spare-cell kinds, clusters and reach
# ============================================================================
# Sizes are in um. The specification derives the plan.

# Kinds and count in each cluster, in the order they are laid along the rows
set spare_kinds {
  inv_2    2
  nand2_2  2
  nor2_2   2
  a21oi_2  1
  o21ai_2  1
  mux2_2   1
  buf_4    1
  dfrtp_1  1
  diode_2  2
}
set spare_prefix     spare
set spare_tie_master sky130_fd_sc_hd__conb_1

# The core is cut into tiles, and each tile that holds rows gets one cluster
# on the row point nearest the tile's centre.
set spare_tiles(x) 8
set spare_tiles(y) 5

# Every point of every row lies within this distance (|dx| + |dy|) of a
# cluster's first cell
set spare_reach 300.0

# Cluster name from its tile, and cell names from the cluster
proc spare_cluster_name {column row} {
  return [format "%s_x%dy%d" $::spare_prefix $column $row]
}

# Instances of one cluster, {name master} in placement order
proc spare_cluster_cells {cluster} {
  set cells {}
  foreach {kind count} $::spare_kinds {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list ${cluster}_${kind}_$index sky130_fd_sc_hd__$kind]
    }
  }
  return $cells
}
