#!/usr/bin/env tclsh
# ============================================================================
# compare_pins.tcl  Shorter outline's pins against the base outline's
# ============================================================================
# Usage: tclsh scripts/compare_pins.tcl BASE.def SHORT.def
# Exits with 1 on any difference and with 2 when a file cannot be read in full.

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/outline.tcl

proc fail {message} {
  puts stderr "compare_pins: $message"
  exit 2
}

# Signal pins of a DEF as name -> {side layer x1 y1 x2 y2 x y orientation}.
# Supply pins are the met5 straps, which the power grid checks cover.
proc read_pins {path} {
  if {[catch {open $path} channel]} { fail "cannot read $path" }
  set text [read $channel]
  close $channel

  if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> units]} { fail "$path has no units" }
  if {![regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> \
        die_x1 die_y1 die_x2 die_y2]} {
    fail "$path has no rectangular die area"
  }
  if {![regexp {\nPINS (\d+) ;(.*?)\nEND PINS} $text -> count body]} { fail "$path has no pins" }

  set pins [dict create]
  set statements 0
  foreach statement [split $body ";"] {
    if {[string trim $statement] eq ""} { continue }
    incr statements
    if {![regexp {^\s*-\s+(\S+)} $statement -> name]} { fail "$path: unparsed pin '$statement'" }
    if {[regexp {\+\s+USE\s+(POWER|GROUND)} $statement]} { continue }
    set shapes [regexp -all -inline \
      {\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement]
    if {[llength $shapes] != 6
        || ![regexp {\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $statement -> x y orient]} {
      fail "$path: pin $name is not one placed shape"
    }
    lassign $shapes -> layer x1 y1 x2 y2
    if {$orient ne "N"} { fail "$path: pin $name is turned ($orient)" }
    set side ""
    if {$x + $x1 == $die_x1} { set side west }
    if {$x + $x2 == $die_x2} { set side east }
    if {$y + $y1 == $die_y1} { set side south }
    if {$y + $y2 == $die_y2} { set side north }
    if {$side eq ""} { fail "$path: pin $name is not on the die edge" }
    dict set pins $name [list $side $layer $x1 $y1 $x2 $y2 $x $y $orient]
  }
  if {$statements != $count} { fail "$path: $statements pins read, $count declared" }
  return [list $pins $units [list $die_x1 $die_y1 $die_x2 $die_y2]]
}

if {$argc != 2} { fail "usage: compare_pins.tcl BASE.def SHORT.def" }
lassign [read_pins [lindex $argv 0]] base_pins base_units base_die
lassign [read_pins [lindex $argv 1]] short_pins short_units short_die
if {$base_units != $short_units} { fail "the two DEFs use different units" }
if {[dict size $base_pins] == 0} { fail "no signal pins in [lindex $argv 0]" }
set drop [expr {round($outline(short_strip) * $base_units)}]

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
set differences {}
lassign $base_die bx1 by1 bx2 by2
lassign $short_die sx1 sy1 sx2 sy2
if {$sx1 != $bx1 || $sy1 != $by1 || $sx2 != $bx2 || $by2 - $sy2 != $drop} {
  lappend differences "die: short $short_die, base $base_die, strip $drop"
}

foreach side {west east south north} {
  set count($side) 0
  set matched($side) 0
}
foreach name [lsort -dictionary [dict keys $base_pins]] {
  set base [dict get $base_pins $name]
  set side [lindex $base 0]
  incr count($side)
  if {![dict exists $short_pins $name]} {
    lappend differences "$name: missing from the shorter outline"
    continue
  }
  set short [dict get $short_pins $name]
  set expected $base
  # North pins keep their x and stand lower by the strip
  if {$side eq "north"} {
    lset expected 7 [expr {[lindex $base 7] - $drop}]
  }
  if {$short eq $expected} {
    incr matched($side)
  } else {
    lappend differences "$name: short {$short}, expected {$expected}"
  }
}
foreach name [dict keys $short_pins] {
  if {![dict exists $base_pins $name]} {
    lappend differences "$name: not in the base outline"
  }
}

# North pins in x order must be the same sequence in both outlines
foreach which {base_pins short_pins} {
  set north {}
  dict for {name pin} [set $which] {
    if {[lindex $pin 0] eq "north"} { lappend north [list [lindex $pin 6] $name] }
  }
  set order($which) [lmap entry [lsort -integer -index 0 $north] {lindex $entry 1}]
}
if {$order(base_pins) ne $order(short_pins)} {
  lappend differences "north pins: order differs"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set rules {
  west  "same layer, shape and position"
  east  "same layer, shape and position"
  south "same layer, shape and position"
  north "same layer, shape and x, y lower by the strip"
}
proc short_path {path} {
  return [file join {*}[lrange [file split $path] end-1 end]]
}
puts [format "Pins of %s against %s, strip %.2f um" [short_path [lindex $argv 1]] \
  [short_path [lindex $argv 0]] [expr {double($drop) / $base_units}]]
puts ""
puts [format "%-6s %-46s %6s %8s" side rule pins matched]
puts [string repeat - 69]
foreach {side rule} $rules {
  puts [format "%-6s %-46s %6d %8d" $side $rule $count($side) $matched($side)]
}
puts ""
foreach difference $differences {
  puts "DIFFERENT $difference"
}
if {[llength $differences] > 0} {
  puts "pin comparison FAILED: [llength $differences] differences"
  exit 1
}
puts "pin comparison passed"
