# ============================================================================
# spc_common.sdc  Margins, derates and port loads for every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock margins
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]

set_load 0.010 [all_outputs]
set_load 0.025 [get_ports {out_valid out_header out_data[*]}]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only. Their delays and setup checks
# are scaled by the standard cells' own ratio between corners: 2.16 from
# typical to ss_100C_1v60 and 0.57 to ff_n40C_1v95 (scripts/corner_ratio.tcl,
# the slowest and fastest of 23 cells in a fanout-of-four chain). The other
# side of each corner keeps a 10% margin. Every hold value of the view is
# negative (-0.056 ns), so any hold derate above 1 would make the check easier,
# and the sign-off command refuses one below 1 as a relief. Hold checks
# therefore keep the typical value at every corner, with no derate. At the fast corner the
# cells' ratio would bring it to -0.032 ns; the SRAM pins' hold slack at ff
# covers the 24 ps between the two. Without a named corner both extremes of
# the delay apply, so a session that loads the slow and fast views together
# takes the worse one at each.
if {[info exists SIGNOFF_ROLE]} {
    set corner_role $SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
    set corner_role $::env(SIGNOFF_ROLE)
} else {
    set corner_role ""
}
switch -- $corner_role {
    slow    { set sram_early 0.90; set sram_late 2.16 }
    typical { set sram_early 0.90; set sram_late 1.10 }
    fast    { set sram_early 0.57; set sram_late 1.10 }
    ""      { set sram_early 0.57; set sram_late 2.16 }
    default { error "unknown corner role '$corner_role'" }
}
set sram [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early $sram_early -cell_delay $sram
set_timing_derate -late  $sram_late  -cell_delay $sram
set_timing_derate -late  $sram_late  -cell_check $sram

# ----------------------------------------------------------------------------
# Slew limit
# ----------------------------------------------------------------------------

# The SRAM limits the slew on its address and mask pins to 0.04 ns, the top
# of its characterized range, which no kit cell meets at the slow corner. Its
# setup and hold tables are flat over that range, and its model gives 0.5 ns
# to its other inputs of the same capacitance (din0, csb0, web0, csb1). The
# timer takes a slew limit on the design but not on a pin, so the whole
# design is held to 0.5 ns, and the address and mask pins with it.
set_max_transition 0.5 [current_design]
