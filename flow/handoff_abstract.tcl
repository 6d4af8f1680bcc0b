# ============================================================================
# handoff_abstract.tcl  Abstract and netlist of the final layout
# ============================================================================

read_db $::env(RUN_DIR)/6_final.odb

write_abstract_lef $::env(LEF_OUT)

source [file join [file dirname [info script]] handoff_cells.tcl]
write_verilog $::env(NETLIST_OUT)
