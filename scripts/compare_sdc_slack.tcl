#!/usr/bin/env tclsh
# ============================================================================
# compare_sdc_slack.tcl  Stand-alone constraints' slacks against the project's
# ============================================================================
# Usage: tclsh scripts/compare_sdc_slack.tcl PROJECT.txt STANDALONE.txt TITLE
# Exits with 1 on a difference over 1 ps and with 2 on a file that cannot be
# read in full.

set tolerance 0.001

proc fail {message} {
  puts stderr "compare_sdc_slack: $message"
  exit 2
}

# worst -> {max min}, ports -> name -> {max min}
proc read_slacks {path} {
  if {[catch {open $path} channel]} { fail "cannot read $path" }
  set worst [dict create]
  set ports [dict create]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} { continue }
    if {[catch {lindex $line 0} kind]} { fail "$path: unparsed line '$line'" }
    if {$kind eq "worst" && [llength $line] == 3} {
      lassign $line -> side value
      if {![string is double -strict $value]} { fail "$path: no worst $side slack" }
      dict set worst $side $value
    } elseif {$kind eq "port" && [llength $line] == 4} {
      dict set ports [lindex $line 1] [lrange $line 2 end]
    } else {
      fail "$path: unparsed line '$line'"
    }
  }
  close $channel
  if {![dict exists $worst max] || ![dict exists $worst min]} { fail "$path: worst slacks missing" }
  if {[dict size $ports] == 0} { fail "$path: no ports" }
  return [list $worst $ports]
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# The difference in ns, 0 for two equal words such as inf, and none where
# one side is a finite number and the other is not
proc difference {a b} {
  if {$a eq $b} { return 0.0 }
  if {[finite $a] && [finite $b]} {
    return [expr {$b - $a}]
  }
  return none
}

if {$argc != 3} { fail "usage: compare_sdc_slack.tcl PROJECT.txt STANDALONE.txt TITLE" }
lassign $argv project_file standalone_file title
lassign [read_slacks $project_file]    project_worst    project_ports
lassign [read_slacks $standalone_file] standalone_worst standalone_ports

set differences {}
puts $title
puts ""
puts [format "%-34s %10s %12s %10s" "" project stand-alone "diff (ps)"]
puts [string repeat - 69]
foreach side {max min} label {"worst setup (ns)" "worst hold (ns)"} {
  set a [dict get $project_worst $side]
  set b [dict get $standalone_worst $side]
  set delta [expr {$b - $a}]
  puts [format "%-34s %10.4f %12.4f %10.2f" $label $a $b [expr {1000 * $delta}]]
  if {abs($delta) > $tolerance} {
    lappend differences "worst $side slack: $a against $b"
  }
}

# The worst slack through each port
foreach name [dict keys $project_ports] {
  if {![dict exists $standalone_ports $name]} { lappend differences "$name: missing from the stand-alone run" }
}
foreach name [dict keys $standalone_ports] {
  if {![dict exists $project_ports $name]} { lappend differences "$name: not in the project's run" }
}
foreach side {max min} column {0 1} label {"port setup" "port hold"} {
  set largest 0.0
  set largest_name -
  set timed 0
  dict for {name slacks} $project_ports {
    if {![dict exists $standalone_ports $name]} { continue }
    set a [lindex $slacks $column]
    set b [lindex [dict get $standalone_ports $name] $column]
    set delta [difference $a $b]
    if {$delta eq "none" || abs($delta) > $tolerance} {
      lappend differences "$name $side slack: $a against $b"
      continue
    }
    if {[finite $a]} { incr timed }
    if {abs($delta) >= abs($largest)} {
      set largest $delta
      set largest_name $name
    }
  }
  puts [format "%-34s %10s %12s %10.2f  largest at %s" "$label ($timed ports)" "" "" \
    [expr {1000 * $largest}] $largest_name]
}

puts ""
foreach difference [lrange $differences 0 19] {
  puts "DIFFERENT $difference"
}
if {[llength $differences] > 0} {
  puts "slack comparison FAILED: [llength $differences] differences over [expr {1000 * $tolerance}] ps"
  exit 1
}
puts "slack comparison passed"
