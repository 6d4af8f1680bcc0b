#!/usr/bin/env tclsh
# ============================================================================
# equiv_job.tcl  Equivalence job of a netlist against the RTL reference
# ============================================================================

if {[llength $argv] != 4} {
    puts stderr "usage: tclsh tools/equiv_job.tcl RUN_DIR NETLIST HINTS_DIR THREADS"
    exit 2
}
lassign $argv run_dir netlist hints_dir threads

# The check runs in functional mode with scan_en held low. With two clocks
# the rule on pulses at clocks and resets is off, so glitches there are not
# judged by this job.
set top          spc
set clocks       {clk s_axi_aclk}
set held         {scan_en 0}
set scan_outputs {scan_out}
set budget_s     3600

set kit [file join $::env(PDK_ROOT) sky130A libs.ref]
set libraries [list \
    [file join $kit sky130_fd_sc_hd lib sky130_fd_sc_hd__ss_100C_1v60.lib] \
    [file join $kit sky130_sram_macros lib sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]]

# The reference step has written ref.v, ref.v.boxes and ref.findings into
# RUN_DIR/in. The checker reads its inputs from a folder below its own.
set inputs [file join $run_dir in]
foreach name {ref.v ref.v.boxes ref.findings} {
    if {![file exists [file join $inputs $name]]} { error "missing [file join $inputs $name]" }
}
if {![file exists [file join $hints_dir hints.lec]]} { error "missing [file join $hints_dir hints.lec]" }

# ----------------------------------------------------------------------------
# Netlist without scan outputs
# ----------------------------------------------------------------------------

# Scan outputs leave the reference, so the copy keeps their drivers on plain
# wires of the same name and drops them from the port list.
set channel [open $netlist]
set text [read $channel]
close $channel
if {![regexp -indices "module $top\\s*\\((\[^)\]*)\\);" $text -> header]} {
    error "no header of module $top in $netlist"
}
set ports [lmap port [split [string range $text {*}$header] ,] { string trim $port }]
foreach port $scan_outputs {
    set at [lsearch -exact $ports $port]
    if {$at < 0} { error "port $port not in the header of $top" }
    set ports [lreplace $ports $at $at]
    if {![regsub "\n(\\s*)output(\\s+\\\[\[^\\\]\]*\\\])?\\s+$port\\s*;" $text "\n\\1wire\\2 $port;" text]} {
        error "no output declaration of $port"
    }
}
set text [string replace $text {*}$header [join $ports ", "]]
set channel [open [file join $inputs spc.v] w]
puts -nonewline $channel $text
close $channel

# ----------------------------------------------------------------------------
# Hints
# ----------------------------------------------------------------------------

file delete -force [file join $inputs hints]
file copy $hints_dir [file join $inputs hints]

# Keys that the synthesis run asks for are lines '# the job needs KEY: VALUE'.
set needed {}
set channel [open [file join $hints_dir hints.lec]]
foreach line [split [read $channel] \n] {
    if {[regexp {^# the job needs ([a-z_]+): (.+)$} $line -> key value]} {
        dict set needed $key $value
    }
}
close $channel

# Where the reference holds an x, as at the default of a unique case, the
# netlist may take any value.
set golden_x free
set channel [open [file join $inputs ref.findings]]
foreach line [split [read $channel] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        set golden_x dont_care
        puts "golden_x dont_care: $line"
    }
}
close $channel

# ----------------------------------------------------------------------------
# Job file
# ----------------------------------------------------------------------------

set constants [lmap {name value} $held { format "%s: %s" $name $value }]
set lines [list \
    "input_paths:" \
    "  - \['in/ref.v', 'in/ref.v.boxes'\]" \
    "  - \['in/spc.v', 'in/ref.v.boxes'\]" \
    "verilog_design1_top: '$top'" \
    "verilog_design2_top: '$top'" \
    "liberty_files: \[[join [lmap path $libraries { format '%s' $path }] {, }]\]" \
    "mode: replace" \
    "golden_x: $golden_x" \
    "coarse_cells: true" \
    "clock: \[[join $clocks {, }]\]" \
    "control_rule: off" \
    "constants: \{[join $constants {, }]\}" \
    "hints: \['in/hints'\]" \
    "budget_wall_s: $budget_s" \
    "threads: $threads" \
    "report_json: report.json" \
    "log_file: check.log"]
dict for {key value} $needed {
    lappend lines "$key: $value"
}

set channel [open [file join $run_dir job.yaml] w]
puts $channel [join $lines \n]
close $channel
puts "wrote [file join $run_dir job.yaml]"
