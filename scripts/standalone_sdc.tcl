# ============================================================================
# standalone_sdc.tcl  One mode's constraints as a single self-contained SDC
# ============================================================================

set project_dir  [file dirname [file dirname [file normalize [info script]]]]
set mode_sdc     [file normalize $::env(MODE_SDC)]
set mode         $::env(MODE)
set outline      $::env(OUTLINE)
set commit       $::env(COMMIT)
set out_file     $::env(SDC_OUT)
set corners      {slow typical fast}
array set corner_library {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}

# The design gives the port lists of the queries, and the width of each bus
read_db $::env(RUN_DIR)/6_final.odb
foreach port [get_ports *] {
  if {[regexp {^(.+)\[\d+\]$} [get_full_name $port] -> bus]} { incr bus_width($bus) }
}

# ----------------------------------------------------------------------------
# Reference arrivals and credits
# ----------------------------------------------------------------------------
# arrival: clock -> {pin early late}, credit: port -> {max min}
proc read_arrivals {path} {
  set arrivals [dict create]
  set credits  [dict create]
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} { continue }
    if {[catch {lindex $line 0} kind]} { error "$path: unparsed line '$line'" }
    if {$kind eq "arrival" && [llength $line] == 6} {
      lassign $line -> clock pin early late
      dict set arrivals $clock [list $pin $early $late]
    } elseif {$kind eq "credit" && [llength $line] == 4} {
      dict set credits [lindex $line 1] [lrange $line 2 3]
    } else {
      error "$path: unparsed line '$line'"
    }
  }
  close $channel
  if {[dict size $arrivals] == 0} { error "$path: no reference arrivals" }
  return [list $arrivals $credits]
}

foreach corner $corners name {SLOW_ARRIVALS TYPICAL_ARRIVALS FAST_ARRIVALS} {
  lassign [read_arrivals $::env($name)] arrivals($corner) credits($corner)
}

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
# Every SDC command that may appear, by the section of the output file that
# it goes to. The order of commands within a section is kept.
set sections {
  clocks      {create_clock create_generated_clock set_clock_groups set_clock_latency
               set_clock_uncertainty set_clock_transition set_propagated_clock set_clock_sense}
  mode        {set_case_analysis set_disable_timing set_logic_zero set_logic_one}
  environment {set_driving_cell set_drive set_input_transition set_load set_max_transition
               set_max_capacitance set_max_fanout set_fanout_load}
  derates     {set_timing_derate}
  ports       {set_input_delay set_output_delay}
  exceptions  {set_false_path set_multicycle_path set_max_delay set_min_delay}
}
set section_titles {
  clocks      Clocks
  mode        Mode
  environment "Port drivers, loads and limits"
  derates     Derates
  ports       "Port delays"
  exceptions  Exceptions
}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
             all_inputs all_outputs all_clocks all_registers current_design}

set section_of [dict create]
dict for {section commands} $sections {
  foreach command $commands { dict set section_of $command $section }
}

# A query is kept as its own text, to be run when the written file is read
proc query {name args} {
  set text "\[[list $name {*}$args]\]"
  dict set ::query_texts $text 1
  return $text
}

# The reference pin that the project's helper would pick, kept as a marker
proc mean_arrival {clock} {
  set marker "mean_arrival_of_$clock"
  dict set ::markers $marker $clock
  return [list -clock $clock -reference_pin $marker]
}

proc format_argument {argument} {
  if {[dict exists $::query_texts $argument]} { return $argument }
  if {[llength $argument] > 1} {
    set all_queries 1
    foreach item $argument {
      if {![dict exists $::query_texts $item]} { set all_queries 0 }
    }
    if {$all_queries} { return "\[list [join $argument]\]" }
  }
  return [list $argument]
}

proc format_command {command arguments} {
  set line $command
  foreach argument $arguments { append line " " [format_argument $argument] }
  return $line
}

# Port names of a query text, run on the design
proc port_names {ports} {
  if {[dict exists $::query_texts $ports]} {
    set objects [uplevel #0 [string range $ports 1 end-1]]
  } else {
    set objects [get_ports $ports]
  }
  return [lsort -dictionary [lmap object $objects {get_full_name $object}]]
}

# A port list as a query, with every whole bus as one pattern
proc port_query {names} {
  set words {}
  set members [dict create]
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
      if {![dict exists $members $bus]} { lappend words "bus:$bus" }
      dict lappend members $bus $name
    } else {
      lappend words $name
    }
  }
  set words [lmap word $words {
    set bus [string range $word 4 end]
    if {![string match bus:* $word]} {
      set word
    } elseif {[llength [dict get $members $bus]] == $::bus_width($bus)} {
      set word "$bus\[*\]"
    } else {
      join [dict get $members $bus]
    }
  }]
  set list_text [join $words]
  if {[llength $names] > 1 || [string first "\[" $list_text] >= 0} {
    set list_text "{$list_text}"
  }
  set text "\[get_ports $list_text\]"
  dict set ::query_texts $text 1
  return $text
}

# A port delay against a marker becomes numbers: the budget plus the
# reference arrival for an input, and the budget less the arrival and less
# the reconvergence credit of the port's worst path for an output. The
# arrival is the one that the timer takes: late for input -max and output
# -min, early for input -min and output -max. Outputs are grouped by value.
proc resolve_port_delay {command arguments} {
  set valued {-clock -reference_pin}
  set flags {-clock_fall -level_sensitive -rise -fall -max -min -add_delay
             -network_latency_included -source_latency_included}
  set options [dict create]
  set kept {}
  set positional {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {$word in $valued} {
      dict set options $word [lindex $arguments [incr i]]
    } elseif {$word in $flags} {
      dict set options $word 1
      if {$word ni {-max -min}} { lappend kept $word }
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      error "$command: unknown option $word"
    } else {
      lappend positional $word
    }
  }
  if {[llength $positional] != 2} { error "$command: expected a delay and a port list in '$arguments'" }
  lassign $positional delay ports

  if {![dict exists $options -reference_pin]} {
    return [list [format_command $command $arguments]]
  }
  set marker [dict get $options -reference_pin]
  if {![dict exists $::markers $marker]} {
    error "$command: reference pin $marker is not the clock's mean arrival"
  }
  foreach option {-clock_fall -network_latency_included -source_latency_included} {
    if {[dict exists $options $option]} { error "$command: $option with a reference pin" }
  }
  set clock [dict get $::markers $marker]
  if {[dict exists $options -clock] && [dict get $options -clock] ne $clock} {
    error "$command: clock [dict get $options -clock] against the arrival of $clock"
  }

  set sides {}
  foreach side {max min} {
    if {[dict exists $options -$side]} { lappend sides $side }
  }
  if {$sides eq ""} { set sides {max min} }

  set lines {}
  foreach side $sides {
    set corner [expr {$side eq "max" ? $::max_corner : $::min_corner}]
    if {![dict exists $::arrivals($corner) $clock]} {
      error "$command: no reference arrival of $clock at the $corner corner"
    }
    lassign [dict get $::arrivals($corner) $clock] pin early late
    set late_side [expr {($command eq "set_input_delay") == ($side eq "max")}]
    set arrival [expr {$late_side ? $late : $early}]
    if {$command eq "set_input_delay"} {
      set value [format %.4f [expr {$delay + $arrival}]]
      lappend lines [format_command $command [list -clock $clock {*}$kept -$side $value $ports]]
      continue
    }
    set by_value [dict create]
    foreach port [port_names $ports] {
      if {![dict exists $::credits($corner) $port]} {
        error "$command: no reconvergence credit of $port at the $corner corner"
      }
      set credit [lindex [dict get $::credits($corner) $port] [expr {$side eq "max" ? 0 : 1}]]
      dict lappend by_value [format %.4f [expr {$delay - $arrival - $credit}]] $port
    }
    dict for {value names} $by_value {
      lappend lines [format_command $command [list -clock $clock {*}$kept -$side $value [port_query $names]]]
    }
  }
  return $lines
}

proc record {command args} {
  if {$command in {set_input_delay set_output_delay}} {
    set lines [resolve_port_delay $command $args]
  } else {
    # A driving cell names its cell alone, which every corner's library holds
    if {$command eq "set_driving_cell"} {
      set index [lsearch -exact $args -library]
      if {$index >= 0} { set args [lreplace $args $index [expr {$index + 1}]] }
    }
    set lines [list [format_command $command $args]]
  }
  lappend ::records [list [dict get $::section_of $command] $command $lines]
  return ""
}

# Files of the project are read. Any other file is a helper of the machine
# that the markers stand in for, and is left out.
proc source_file {child path} {
  set path [file normalize $path]
  if {[string first $::project_dir/ $path] != 0} {
    return ""
  }
  if {![file readable $path]} { error "cannot read $path" }
  $child eval [list tcl_source $path]
}

# The constraints as read with one corner role. An empty role stands for a
# session that names no corner: -max values then take the slow corner and
# -min values the fast one.
proc evaluate {role} {
  set ::records {}
  set ::query_texts [dict create]
  set ::markers [dict create]
  set ::max_corner [expr {$role eq "" ? "slow" : $role}]
  set ::min_corner [expr {$role eq "" ? "fast" : $role}]

  set child [interp create]
  $child eval {rename source tcl_source}
  interp alias $child source {} source_file $child
  interp alias $child at_mean_arrival {} mean_arrival
  foreach name $::queries { interp alias $child $name {} query $name }
  dict for {command section} $::section_of { interp alias $child $command {} record $command }
  if {$role ne ""} { $child eval [list set SIGNOFF_ROLE $role] }

  if {[catch {$child eval [list source $::mode_sdc]} message]} {
    interp delete $child
    error "[file tail $::mode_sdc] with role '$role': $message"
  }
  interp delete $child
  return $::records
}

set saved_role [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : ""}]
unset -nocomplain ::env(SIGNOFF_ROLE)
set roles [list slow typical fast ""]
foreach role $roles {
  set by_role($role) [evaluate $role]
}

# ----------------------------------------------------------------------------
# Lines that depend on the corner
# ----------------------------------------------------------------------------
set count [llength $by_role(slow)]
foreach role $roles {
  if {[llength $by_role($role)] != $count} {
    error "role '$role' gives [llength $by_role($role)] commands, the slow role $count"
  }
}
set body [dict create]
set switched {}
dict for {section commands} $sections {
  set lines {}
  set block {}
  for {set i 0} {$i <= $count} {incr i} {
    set same 1
    set inside 0
    if {$i < $count} {
      lassign [lindex $by_role(slow) $i] record_section command command_lines
      if {$record_section ne $section} { continue }
      set inside 1
      foreach role $roles {
        lassign [lindex $by_role($role) $i] other_section other_command other_lines
        if {$other_command ne $command} {
          error "command $i is $command for the slow role and $other_command for role '$role'"
        }
        if {$other_lines ne $command_lines} { set same 0 }
      }
    }
    if {$inside && !$same} {
      lappend block $i
      continue
    }
    if {[llength $block] > 0} {
      lappend lines "switch -- \$corner_role \{"
      foreach role $roles {
        lappend lines "  [expr {$role eq "" ? "default" : $role}] \{"
        foreach index $block {
          foreach line [lindex $by_role($role) $index 2] { lappend lines "    $line" }
        }
        lappend lines "  \}"
      }
      lappend lines "\}"
      if {$section ni $switched} { lappend switched $section }
      set block {}
    }
    if {$inside} { lappend lines {*}$command_lines }
  }
  if {$section eq "clocks"} {
    lappend lines "set_propagated_clock \[all_clocks\]"
  }
  dict set body $section $lines
}

# ----------------------------------------------------------------------------
# File
# ----------------------------------------------------------------------------
proc ruled {title} {
  return [list "# [string repeat - 76]" "# $title" "# [string repeat - 76]"]
}

set switched_names [lmap section $switched {string tolower [dict get $section_titles $section]}]
set reference_rows {}
foreach corner $corners {
  dict for {clock entry} $arrivals($corner) {
    lassign $entry pin early late
    lappend reference_rows [format "#   %-8s %-11s %7.4f %7.4f  %s" $corner $clock $early $late $pin]
  }
}

set out [list \
  "# [string repeat = 76]" \
  "# [file tail $out_file]  Mode $mode of spc, $outline outline, stand-alone" \
  "# [string repeat = 76]" \
  "# Written from the project's constraints of mode $mode on the final layout" \
  "# of the $outline outline (commit $commit). The file sources nothing." \
  "#" \
  "# The project's constraints give each port budget against the clock at the" \
  "# register nearest the mean clock arrival. Here every port delay is a number" \
  "# against the clock edge at the block's clock port, the budget plus that" \
  "# register's clock arrival for an input and the budget less it for an output." \
  "# The arrival is the one that the timer takes, late for input -max and" \
  "# output -min and early for input -min and output -max. An output's number" \
  "# also takes the clock reconvergence credit that the timer gives the worst" \
  "# path to that output, since the launching register shares part of its clock" \
  "# path with the reference register. The numbers hold only with propagated" \
  "# clocks." \
  "#" \
  "# Unless a corner is named, every -max value takes the slow corner's arrival" \
  "# ($corner_library(slow)) and every -min value the fast corner's ($corner_library(fast))." \
  "# With SIGNOFF_ROLE set to slow, typical or fast, as a Tcl or environment" \
  "# variable, the [join $switched_names { and }] take that corner's values alone, as" \
  "# the project's constraints do." \
  "#" \
  "# The hand-off timing views were written from this file without its" \
  "# set_driving_cell lines." \
  "#" \
  "# Reference registers, with the early and late clock arrival in ns:" \
  {*}$reference_rows \
  "" \
  "set sdc_version 2.1" \
  ""]
if {[llength $switched] > 0} {
  lappend out {*}[ruled "Corner"] \
    "if \{\[info exists SIGNOFF_ROLE\]\} \{" \
    "  set corner_role \$SIGNOFF_ROLE" \
    "\} elseif \{\[info exists ::env(SIGNOFF_ROLE)\]\} \{" \
    "  set corner_role \$::env(SIGNOFF_ROLE)" \
    "\} else \{" \
    "  set corner_role \"\"" \
    "\}" \
    "if \{\$corner_role ni \{slow typical fast \"\"\}\} \{" \
    "  error \"unknown corner role '\$corner_role'\"" \
    "\}" \
    ""
}
foreach {section title} $section_titles {
  set lines [dict get $body $section]
  if {[llength $lines] == 0} { continue }
  lappend out {*}[ruled $title] {*}$lines ""
}
set text [join $out \n]

# No path of this machine and no helper may be left in the file
foreach line [split $text \n] {
  if {[regexp {(^|[\s\{\"\(])/[A-Za-z_]} $line]} {
    error "an absolute path is left in the output: $line"
  }
  if {[string index $line 0] ne "#"
      && [regexp {(^|\s)source\s|at_mean_arrival|mean_clock_arrival|mean_arrival_of_} $line]} {
    error "a sourced file or helper is left in the output: $line"
  }
}

set channel [open $out_file w]
puts -nonewline $channel $text
close $channel
if {$saved_role ne ""} { set ::env(SIGNOFF_ROLE) $saved_role }
puts "[file tail $out_file]: [llength [split $text \n]] lines, $count commands,\
  corner switches in [join $switched_names {, }]"
