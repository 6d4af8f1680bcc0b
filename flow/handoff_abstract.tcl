# ============================================================================
# handoff_abstract.tcl  Abstract and netlist of the final layout
# ============================================================================

read_db $::env(RUN_DIR)/6_final.odb

write_abstract_lef $::env(LEF_OUT)

# The netlist leaves out fill, decap and tap cells, which have no function
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {__(fill|decap|tapvpwrvgnd)_} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $::env(NETLIST_OUT)
