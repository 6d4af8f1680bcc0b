#!/usr/bin/env tclsh
# ============================================================================
# compare_pins.tcl  Pins of two layouts or abstracts of the block
# ============================================================================
# Usage: tclsh scripts/compare_pins.tcl BASE SHORT
#        tclsh scripts/compare_pins.tcl -same FIRST SECOND
# Each file is a DEF or a LEF abstract. The first form holds the shorter
# outline to the base outline, the second holds two views of one outline to
# each other. Exits with 1 on any difference and with 2 when a file cannot be
# read in full.

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/outline.tcl

proc fail {message} {
  puts stderr "compare_pins: $message"
  exit 2
}

proc read_file {path} {
  if {[catch {open $path} channel]} { fail "cannot read $path" }
  set text [read $channel]
  close $channel
  return $text
}

proc pin_side {path name x1 y1 x2 y2 die} {
  lassign $die die_x1 die_y1 die_x2 die_y2
  set side ""
  if {$x1 == $die_x1} { set side west }
  if {$x2 == $die_x2} { set side east }
  if {$y1 == $die_y1} { set side south }
  if {$y2 == $die_y2} { set side north }
  if {$side eq ""} { fail "$path: pin $name is not on the die edge" }
  return $side
}

# Signal pins as name -> {side layer x1 y1 x2 y2}, with the shape in database
# units from the die origin. Supply pins are the met5 straps, which the power
# grid checks cover.
proc read_def_pins {path text} {
  if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> units]} { fail "$path has no units" }
  if {![regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> \
        die_x1 die_y1 die_x2 die_y2]} {
    fail "$path has no rectangular die area"
  }
  set die [list $die_x1 $die_y1 $die_x2 $die_y2]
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
    set box [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    dict set pins $name [list [pin_side $path $name {*}$box $die] $layer {*}$box]
  }
  if {$statements != $count} { fail "$path: $statements pins read, $count declared" }
  return [list $pins $units $die]
}

# A LEF abstract holds one macro, whose shapes count from its lower left
# corner. Shapes are read in microns and kept in database units.
proc read_lef_pins {path text} {
  if {![regexp {\n\s*DATABASE\s+MICRONS\s+(\d+)\s*;} $text -> units]} { fail "$path has no units" }
  if {[llength [regexp -all -inline {\n\s*MACRO\s+\S+} $text]] != 1} { fail "$path does not hold exactly one macro" }
  if {![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> width height]} {
    fail "$path has no macro size"
  }
  if {[regexp {\n\s*ORIGIN\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*;} $text -> origin_x origin_y]
      && ($origin_x != 0 || $origin_y != 0)} {
    fail "$path: macro origin is not 0 0"
  }
  set die [list 0 0 [expr {round($width * $units)}] [expr {round($height * $units)}]]

  set pins [dict create]
  set name ""
  foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} $line]
    set keyword [lindex $words 0]
    if {$name eq ""} {
      if {$keyword eq "PIN"} {
        set name [lindex $words 1]
        set use SIGNAL
        set layers {}
        set rects {}
        set others 0
      }
      continue
    }
    switch -- $keyword {
      USE     { set use [string trimright [lindex $words 1] ";"] }
      LAYER   { lappend layers [lindex $words 1] }
      RECT    { lappend rects [lrange $words 1 4] }
      POLYGON { incr others }
      END {
        if {[lindex $words 1] ne $name} { continue }
        if {$use ni {POWER GROUND}} {
          if {[llength $layers] != 1 || [llength $rects] != 1 || $others > 0} {
            fail "$path: pin $name is not one shape"
          }
          set box [lmap value [lindex $rects 0] {expr {round($value * $units)}}]
          dict set pins $name [list [pin_side $path $name {*}$box $die] [lindex $layers 0] {*}$box]
        }
        set name ""
      }
    }
  }
  if {$name ne ""} { fail "$path: pin $name has no end" }
  return [list $pins $units $die]
}

proc read_pins {path} {
  set text [read_file $path]
  if {[regexp {\nPINS \d+ ;} $text]} {
    return [read_def_pins $path $text]
  }
  if {[regexp {\n\s*MACRO\s} $text]} {
    return [read_lef_pins $path $text]
  }
  fail "$path is neither a DEF nor a LEF abstract"
}

set same_outline 0
if {[lindex $argv 0] eq "-same"} {
  set same_outline 1
  set argv [lrange $argv 1 end]
  incr argc -1
}
if {$argc != 2} { fail "usage: compare_pins.tcl \[-same\] FIRST SECOND" }
lassign $argv first_file second_file
lassign [read_pins $first_file]  first_pins  first_units  first_die
lassign [read_pins $second_file] second_pins second_units second_die
if {$first_units != $second_units} { fail "the two files use different units" }
if {[dict size $first_pins] == 0} { fail "no signal pins in $first_file" }
set drop [expr {$same_outline ? 0 : round($outline(short_strip) * $first_units)}]
if {$same_outline} {
  set first_label  [file tail $first_file]
  set second_label [file tail $second_file]
} else {
  set first_label  "the base outline"
  set second_label "the shorter outline"
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
set differences {}
lassign $first_die  fx1 fy1 fx2 fy2
lassign $second_die sx1 sy1 sx2 sy2
if {$sx1 != $fx1 || $sy1 != $fy1 || $sx2 != $fx2 || $fy2 - $sy2 != $drop} {
  lappend differences "die: $second_die in $second_label, $first_die in $first_label, strip $drop"
}

foreach side {west east south north} {
  set count($side) 0
  set matched($side) 0
}
foreach name [lsort -dictionary [dict keys $first_pins]] {
  set first [dict get $first_pins $name]
  set side [lindex $first 0]
  incr count($side)
  if {![dict exists $second_pins $name]} {
    lappend differences "$name: missing from $second_label"
    continue
  }
  set second [dict get $second_pins $name]
  set expected $first
  # North pins keep their x and stand lower by the strip
  if {$side eq "north"} {
    lset expected 3 [expr {[lindex $first 3] - $drop}]
    lset expected 5 [expr {[lindex $first 5] - $drop}]
  }
  if {$second eq $expected} {
    incr matched($side)
  } else {
    lappend differences "$name: {$second} in $second_label, expected {$expected}"
  }
}
foreach name [dict keys $second_pins] {
  if {![dict exists $first_pins $name]} {
    lappend differences "$name: not in $first_label"
  }
}

# North pins in x order must be the same sequence in both
foreach which {first_pins second_pins} {
  set north {}
  dict for {name pin} [set $which] {
    if {[lindex $pin 0] eq "north"} { lappend north [list [lindex $pin 2] $name] }
  }
  set order($which) [lmap entry [lsort -integer -index 0 $north] {lindex $entry 1}]
}
if {$order(first_pins) ne $order(second_pins)} {
  lappend differences "north pins: order differs"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
if {$same_outline} {
  set rules {
    west  "same layer and shape"
    east  "same layer and shape"
    south "same layer and shape"
    north "same layer and shape"
  }
} else {
  set rules {
    west  "same layer, shape and position"
    east  "same layer, shape and position"
    south "same layer, shape and position"
    north "same layer, shape and x, y lower by the strip"
  }
}
proc short_path {path} {
  return [file join {*}[lrange [file split $path] end-1 end]]
}
if {$same_outline} {
  puts [format "Pins of %s against %s" [short_path $second_file] [short_path $first_file]]
} else {
  puts [format "Pins of %s against %s, strip %.2f um" [short_path $second_file] \
    [short_path $first_file] [expr {double($drop) / $first_units}]]
}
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
