# ============================================================================
# eco_finish.tcl  Final checks and results of the metal-only ECO
# ============================================================================

set run_dir      $::env(RUN_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set sram_master  sky130_sram_2kbyte_1rw1r_32x512_8

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(VIEWS_DIR)/$sram_master.lef
read_def $::env(ECO_DEF_IN)

set faults {}

# Sign-off reads final.def, which is written only once every check passes
file delete -force $run_dir/final.def

# ----------------------------------------------------------------------------
# Final checks and results
# ----------------------------------------------------------------------------
# The fill of the base layers stays, since a metal-only change keeps every
# cell.
source [file join [file dirname [info script]] final_checks.tcl]
