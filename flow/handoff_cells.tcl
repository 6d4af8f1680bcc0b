# ============================================================================
# handoff_cells.tcl  Physical-only cells left out of a hand-off netlist
# ============================================================================

# Fill, decap and tap cells have no function
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {__(fill|decap|tapvpwrvgnd)_} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
