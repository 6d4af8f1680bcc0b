# ============================================================================
# handoff_netlist.tcl  Netlist of the signed-off DEF, as the hand-off writes it
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(VIEWS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $::env(DEF_IN)

source [file join [file dirname [info script]] handoff_cells.tcl]
write_verilog $::env(NETLIST_OUT)
