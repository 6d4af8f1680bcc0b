#!/usr/bin/env tclsh
# ============================================================================
# corner_ratio.tcl  Standard-cell delay ratios between PDK corners
# ============================================================================

# Each cell below drives a chain of copies of itself at a fanout of four, and
# its input slew is iterated until it equals its own output slew at that
# corner. The stage delay is the mean of cell_rise and cell_fall at that
# point, interpolated in the Liberty tables. The ratio of a corner to the
# typical one is the stage delay there over the typical stage delay. The
# figure printed for the slow corner is the largest ratio of any cell, and
# for the fast corner the smallest, each rounded outward to 0.01.

set library_dir [file join $::env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd lib]
set corners {
    slow    ss_100C_1v60
    typical tt_025C_1v80
    fast    ff_n40C_1v95
}

# cell  output  arc input  fanout input
set cells {
    inv_1     Y     A    A
    inv_4     Y     A    A
    buf_1     X     A    A
    buf_4     X     A    A
    clkbuf_4  X     A    A
    nand2_1   Y     A    A
    nor2_1    Y     A    A
    nand3_1   Y     A    A
    and2_1    X     A    A
    or2_1     X     A    A
    xor2_1    X     A    A
    xnor2_1   Y     A    A
    a21oi_1   Y     A1   A1
    o21ai_1   Y     A1   A1
    a22o_1    X     A1   A1
    mux2_1    X     A0   A0
    mux2i_1   Y     A0   A0
    maj3_1    X     A    A
    fa_1      COUT  A    A
    ha_1      SUM   A    A
    dfxtp_1   Q     CLK  D
    dfrtp_1   Q     CLK  D
    sdlclkp_1 GCLK  CLK  CLK
}

# ----------------------------------------------------------------------------
# Liberty access
# ----------------------------------------------------------------------------

# Body of the brace group that opens at or after index start
proc group_body {text start} {
    set open [string first "\{" $text $start]
    set depth 1
    set at [expr {$open + 1}]
    while {$depth > 0} {
        set next_open  [string first "\{" $text $at]
        set next_close [string first "\}" $text $at]
        if {$next_close < 0} { error "unbalanced braces after index $start" }
        if {$next_open >= 0 && $next_open < $next_close} {
            incr depth
            set at [expr {$next_open + 1}]
        } else {
            incr depth -1
            set at [expr {$next_close + 1}]
        }
    }
    return [string range $text [expr {$open + 1}] [expr {$at - 2}]]
}

proc cell_body {text cell} {
    set at [string first "cell (\"sky130_fd_sc_hd__$cell\")" $text]
    if {$at < 0} { error "cell $cell not found" }
    return [group_body $text $at]
}

proc pin_body {cell_text pin} {
    set at [string first "pin (\"$pin\")" $cell_text]
    if {$at < 0} { error "pin $pin not found" }
    return [group_body $cell_text $at]
}

proc pin_capacitance {cell_text pin} {
    if {![regexp {\n\s*capacitance : ([0-9.eE+-]+)} [pin_body $cell_text $pin] -> value]} {
        error "pin $pin has no capacitance"
    }
    return $value
}

proc numbers {text} {
    regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $text
}

# Tables of the timing group on output pin from input pin, as a dict
proc arc_tables {cell_text output input} {
    set pin_text [pin_body $cell_text $output]
    set at 0
    while {[set at [string first "timing ()" $pin_text $at]] >= 0} {
        set timing_text [group_body $pin_text $at]
        incr at
        if {![regexp "related_pin : \"$input\"" $timing_text]} continue
        set tables {}
        foreach kind {cell_rise cell_fall rise_transition fall_transition} {
            set table_at [string first "$kind (" $timing_text]
            if {$table_at < 0} { error "$kind missing on $output from $input" }
            set table_text [group_body $timing_text $table_at]
            regexp {index_1\s*\(([^)]*)\)} $table_text -> first
            regexp {index_2\s*\(([^)]*)\)} $table_text -> second
            regexp {values\s*\((.*)\)} $table_text -> values
            dict set tables $kind [list [numbers $first] [numbers $second] [numbers $values]]
        }
        return $tables
    }
    error "no arc to $output from $input"
}

# ----------------------------------------------------------------------------
# Table interpolation
# ----------------------------------------------------------------------------

# Lower index of the segment that holds x, extrapolating at either end
proc segment {axis x} {
    set last [expr {[llength $axis] - 2}]
    for {set i 0} {$i < $last} {incr i} {
        if {$x < [lindex $axis [expr {$i + 1}]]} { return $i }
    }
    return $last
}

proc lookup {table slew load} {
    lassign $table slews loads values
    set columns [llength $loads]
    set i [segment $slews $slew]
    set j [segment $loads $load]
    set s0 [lindex $slews $i]
    set s1 [lindex $slews [expr {$i + 1}]]
    set c0 [lindex $loads $j]
    set c1 [lindex $loads [expr {$j + 1}]]
    set ts [expr {($slew - $s0) / ($s1 - $s0)}]
    set tc [expr {($load - $c0) / ($c1 - $c0)}]
    set v00 [lindex $values [expr {$i * $columns + $j}]]
    set v01 [lindex $values [expr {$i * $columns + $j + 1}]]
    set v10 [lindex $values [expr {($i + 1) * $columns + $j}]]
    set v11 [lindex $values [expr {($i + 1) * $columns + $j + 1}]]
    expr {(1 - $ts) * ((1 - $tc) * $v00 + $tc * $v01) + $ts * ((1 - $tc) * $v10 + $tc * $v11)}
}

proc stage_delay {tables load} {
    set slew 0.05
    for {set step 0} {$step < 50} {incr step} {
        set slew [expr {([lookup [dict get $tables rise_transition] $slew $load] \
                       + [lookup [dict get $tables fall_transition] $slew $load]) / 2}]
    }
    expr {([lookup [dict get $tables cell_rise] $slew $load] \
         + [lookup [dict get $tables cell_fall] $slew $load]) / 2}
}

# ----------------------------------------------------------------------------
# Stage delays at each corner
# ----------------------------------------------------------------------------

foreach {role corner} $corners {
    set path [file join $library_dir sky130_fd_sc_hd__$corner.lib]
    set channel [open $path]
    set text [read $channel]
    close $channel
    foreach {cell output input fanout_pin} $cells {
        set cell_text [cell_body $text $cell]
        set load [expr {4 * [pin_capacitance $cell_text $fanout_pin]}]
        dict set delay $role $cell [stage_delay [arc_tables $cell_text $output $input] $load]
    }
}

# ----------------------------------------------------------------------------
# Ratios
# ----------------------------------------------------------------------------

puts [format "%-10s %9s %9s %9s %7s %7s" cell slow_ns typical_ns fast_ns slow fast]
set slow_ratios {}
set fast_ratios {}
foreach {cell output input fanout_pin} $cells {
    set typical [dict get $delay typical $cell]
    set slow [expr {[dict get $delay slow $cell] / $typical}]
    set fast [expr {[dict get $delay fast $cell] / $typical}]
    lappend slow_ratios $slow
    lappend fast_ratios $fast
    puts [format "%-10s %9.4f %9.4f %9.4f %7.3f %7.3f" $cell \
        [dict get $delay slow $cell] $typical [dict get $delay fast $cell] $slow $fast]
}

proc geometric_mean {values} {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + log($value)}] }
    expr {exp($sum / [llength $values])}
}

set slow_sorted [lsort -real $slow_ratios]
set fast_sorted [lsort -real $fast_ratios]
puts [format "slow/typical  min %.3f  mean %.3f  max %.3f" \
    [lindex $slow_sorted 0] [geometric_mean $slow_ratios] [lindex $slow_sorted end]]
puts [format "fast/typical  min %.3f  mean %.3f  max %.3f" \
    [lindex $fast_sorted 0] [geometric_mean $fast_ratios] [lindex $fast_sorted end]]
puts [format "slow_ratio %.2f" [expr {ceil([lindex $slow_sorted end] * 100) / 100}]]
puts [format "fast_ratio %.2f" [expr {floor([lindex $fast_sorted 0] * 100) / 100}]]
