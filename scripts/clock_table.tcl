#!/usr/bin/env tclsh
# ============================================================================
# clock_table.tcl  Clock insertion table of one outline at three corners
# ============================================================================
# Usage: tclsh scripts/clock_table.tcl OUTLINE SLOW.txt TYPICAL.txt FAST.txt
# Every line of the three corner reports must parse, or the table is not
# written and the exit status is 1.

proc fail {message} {
  puts stderr "clock_table: $message"
  exit 1
}

if {$argc != 4} { fail "usage: clock_table.tcl OUTLINE SLOW.txt TYPICAL.txt FAST.txt" }
set outline [lindex $argv 0]
set corners {slow typical fast}
set clocks  {clk s_axi_aclk}
set kinds   {register clock_gate sram}

# ----------------------------------------------------------------------------
# Corner reports
# ----------------------------------------------------------------------------
set number {-?[0-9]+\.[0-9]+}
foreach corner $corners path [lrange $argv 1 end] {
  if {[catch {open $path} channel]} { fail "cannot read $path" }
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel

  set seen {}
  foreach line $lines {
    if {[string trim $line] eq ""} { continue }
    if {[regexp {^Clock insertion of (\S+), corner (\S+) \((\S+)\), parasitics (\S+)$} $line \
          -> database named library spef]} {
      if {$named ne $corner} { fail "$path is the $named corner, not $corner" }
      set source($corner) [list $database $library $spef]
      lappend seen heading
    } elseif {[regexp {^clock\s+sinks\s+count\s+min_ns\s+mean_ns\s+max_ns$} $line]} {
      lappend seen columns
    } elseif {[regexp "^(\\S+)\\s+(\\S+)\\s+(\\d+)\\s+($number)\\s+($number)\\s+($number)\$" $line \
                 -> clock kind count low mean high]} {
      if {$clock ni $clocks || $kind ni $kinds} { fail "$path: unknown sinks in '$line'" }
      set row($corner,$clock,$kind) [list $count $low $mean $high]
      lappend seen "$clock $kind"
    } elseif {[regexp {^(\S+)\s+(\S+)\s+0\s+-\s+-\s+-$} $line -> clock kind]} {
      if {$clock ni $clocks || $kind ni $kinds} { fail "$path: unknown sinks in '$line'" }
      set row($corner,$clock,$kind) [list 0 - - -]
      lappend seen "$clock $kind"
    } elseif {[regexp "^skew s_axi_aclk-clk mean register\\s+(\[+-\]\[0-9\]+\\.\[0-9\]+)\$" $line -> skew]} {
      set skew_of($corner) $skew
      lappend seen skew
    } else {
      fail "$path: unparsed line '$line'"
    }
  }

  set expected [list heading columns]
  foreach clock $clocks {
    foreach kind $kinds { lappend expected "$clock $kind" }
  }
  lappend expected skew
  if {$seen ne $expected} { fail "$path: lines missing, repeated or out of order" }
}

# Every corner must describe the same layout and the same sinks
foreach corner {typical fast} {
  if {[lindex $source($corner) 0] ne [lindex $source(slow) 0]} {
    fail "the corner reports come from different layouts"
  }
  foreach clock $clocks {
    foreach kind $kinds {
      if {[lindex $row($corner,$clock,$kind) 0] != [lindex $row(slow,$clock,$kind) 0]} {
        fail "$clock $kind sinks differ between the slow and $corner corners"
      }
    }
  }
}
foreach clock $clocks {
  if {[lindex $row(slow,$clock,register) 0] == 0} { fail "$clock reaches no register" }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
proc figure {value} {
  if {$value eq "-"} { return [format %7s -] }
  return [format %7.3f $value]
}

puts "Clock insertion delay of outline $outline, [lindex $source(slow) 0]"
puts "Parasitics: [join [lmap corner $corners {lindex $source($corner) 2}] {, }]"
puts "Port to sink, midway between early and late arrival (ns)"
puts ""
set heading [format "%-11s %-11s %5s" "" "" ""]
set columns [format "%-11s %-11s %5s" clock sinks count]
foreach corner $corners {
  append heading [format "   %-23s" "$corner ([lindex $source($corner) 1])"]
  append columns [format "   %7s %7s %7s" min mean max]
}
puts [string trimright $heading]
puts $columns
puts [string repeat - [string length $columns]]
foreach clock $clocks {
  foreach kind $kinds {
    set line [format "%-11s %-11s %5d" $clock $kind [lindex $row(slow,$clock,$kind) 0]]
    foreach corner $corners {
      lassign $row($corner,$clock,$kind) count low mean high
      append line "   [figure $low] [figure $mean] [figure $high]"
    }
    puts $line
  }
}
puts ""
set line [format "%-29s" "skew, s_axi_aclk less clk"]
foreach corner $corners {
  append line [format "   %7s %+7.3f %7s" "" $skew_of($corner) ""]
}
puts [string trimright $line]
puts "(difference of the mean register arrivals)"
