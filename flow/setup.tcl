# ============================================================================
# setup.tcl  Libraries, design and constraints for every stage
# ============================================================================

set design_name   spc
set run_dir       $::env(RUN_DIR)
set views_dir     $::env(VIEWS_DIR)
set platform_dir  $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_master   sky130_sram_2kbyte_1rw1r_32x512_8

# ----------------------------------------------------------------------------
# Timing libraries
# ----------------------------------------------------------------------------
# Setup is closed at ss 100C 1.60 V. The SRAM has a typical view only, read
# from the run-time copy without its 0.04 ns input slew limit.
read_liberty $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $views_dir/${sram_master}_TT_1p8V_25C.lib

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {[info exists input_db]} {
  read_db $input_db
} else {
  read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
  read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
  read_lef $views_dir/$sram_master.lef
  read_verilog $::env(NETLIST)
  link_design $design_name
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] read_constraints.tcl]

# ----------------------------------------------------------------------------
# Wire estimates
# ----------------------------------------------------------------------------
# The platform's per-layer values, which are fitted to its extraction rules
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------------
set_dont_use [concat \
  [get_lib_cells sky130_fd_sc_hd__probe*] \
  [get_lib_cells sky130_fd_sc_hd__lpflow*]]

# Signals stay on met1 to met4, since met5 carries the chip's straps
if {[info exists input_db]} {
  set_routing_layers -signal met1-met4 -clock met3-met4
}
