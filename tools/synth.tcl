# ============================================================================
# synth.tcl  Flat synthesis of spc at the slow corner
# ============================================================================

set out_dir   build/spc/synth
set sdc_file  constraints/spc_func.sdc
set threads   8
set units     0
set rtl_files {}
while {[llength $argv]} {
    set argv [lassign $argv word]
    switch -- $word {
        -out     { set argv [lassign $argv out_dir] }
        -sdc     { set argv [lassign $argv sdc_file] }
        -threads { set argv [lassign $argv threads] }
        -units   { set units 1 }
        default  { lappend rtl_files $word }
    }
}
if {![llength $rtl_files]} { error "no RTL files given" }
file mkdir $out_dir
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The standard cells come first because the first library sets the units.
set kit [file join $::env(PDK_ROOT) sky130A libs.ref]
read_liberty [file join $kit sky130_fd_sc_hd lib sky130_fd_sc_hd__ss_100C_1v60.lib]
read_liberty [file join $kit sky130_sram_macros lib sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]

# The max RC technology file matches the extraction used at the slow corner.
read_lef [file join $kit sky130_fd_sc_hd techlef sky130_fd_sc_hd__max.tlef]
read_lef [file join $kit sky130_fd_sc_hd lef sky130_fd_sc_hd.lef]
read_lef [file join $kit sky130_sram_macros lef sky130_sram_2kbyte_1rw1r_32x512_8.lef]

# ----------------------------------------------------------------------------
# Cells kept out of the logic
# ----------------------------------------------------------------------------

# lpflow      second supply or isolation cells, and the block has one domain
# probe       probe points, no logic function
# diode decap physical cells placed by the layout flow
# sparecell   spare-gate macro for metal ECOs
# sdf sedf    scan flops, swapped in after the floorplan
# edf         enable flops, whose scan twins are the slow sedf cells
# dlclkp      clock gate without a test enable
# ebufn einv  three-state drivers, and the block has no shared bus
# dly clkdly  delay cells, left to hold repair in layout
set_dont_use {
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__diode_*
    sky130_fd_sc_hd__decap_*
    sky130_fd_sc_hd__macro_sparecell
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dlclkp_*
    sky130_fd_sc_hd__ebufn_*
    sky130_fd_sc_hd__einvn_*
    sky130_fd_sc_hd__einvp_*
    sky130_fd_sc_hd__dlygate4sd*
    sky130_fd_sc_hd__dlymetal6s*
    sky130_fd_sc_hd__clkdlybuf4s*
}

# ----------------------------------------------------------------------------
# Registers and clock gates
# ----------------------------------------------------------------------------

# Every register of the RTL keeps its own flop and polarity, so the netlist
# pairs register by register with the RTL in the equivalence and RTL checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Enables of eight bits or more get clock gates. Under the keep policy the
# gated registers keep their enable multiplexers, so the gates save clock
# power but no area. Synthesis ties the test enable of these gates low, so
# the scan step must connect it to scan_en.
set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_2 -min_bits 8

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

# The count run keeps every module as a group of cells, optimised across the
# module borders, so that cells can be counted by unit.
if {$units} {
    set_keep_hierarchy -all -across
}

read_rtl -top spc -ignore_assertions {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages [file join $out_dir hints]

# ----------------------------------------------------------------------------
# Netlist and reports
# ----------------------------------------------------------------------------

if {$units} {
    write_netlist [file join $out_dir spc.v]
} else {
    write_netlist -flat [file join $out_dir spc.v]
}
write_hints [file join $out_dir hints]
write_register_record -flat [file join $out_dir registers.tsv]

report_results                            > [file join $out_dir results.txt]
report_cell_usage                         > [file join $out_dir cells.txt]
report_checks -path_count 20              > [file join $out_dir paths.txt]
report_checks -path_count 200 -format end > [file join $out_dir endpoints.txt]
report_estimate -path_count 4             > [file join $out_dir estimate.txt]
report_check_types -violators             > [file join $out_dir electrical.txt]
report_self_check                         > [file join $out_dir self_check.txt]
