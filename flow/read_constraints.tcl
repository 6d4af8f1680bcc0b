# ============================================================================
# read_constraints.tcl  Constraints, stopping on any that match nothing
# ============================================================================
# A query in the SDC that finds nothing constrains nothing, and the timer
# only warns about it. Each query and each named path point is therefore
# checked while the file is read, and the stage stops if any came back empty.

set sdc_queries {get_ports get_pins get_cells get_nets get_clocks}
set sdc_exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay}
set sdc_misses {}

proc sdc_names_found {name} {
  foreach query $::sdc_queries {
    if {[llength [::sdc_$query -quiet $name]] > 0} { return 1 }
  }
  return 0
}

foreach query $sdc_queries {
  rename ::$query ::sdc_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::sdc_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::sdc_misses "QUERY $args"
    }
    return $found
  }]
}

# Bare names in -from, -through and -to lists, as opposed to query results
foreach command $sdc_exceptions {
  rename ::$command ::sdc_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set options {-from -rise_from -fall_from -through -rise_through -fall_through
                 -to -rise_to -fall_to}
    for {set i 0} {$i < [llength $args] - 1} {incr i} {
      set option [lindex $args $i]
      if {$option ni $options} { continue }
      foreach item [lindex $args [incr i]] {
        if {![regexp {^_[0-9a-f]+_p_} $item] && ![sdc_names_found $item]} {
          lappend ::sdc_misses "COMMAND $option $item"
        }
      }
    }
    return [::sdc_COMMAND {*}$args]
  }]
}

read_sdc $::env(SDC)

foreach command [concat $sdc_queries $sdc_exceptions] {
  rename ::$command {}
  rename ::sdc_$command ::$command
}

if {[llength $sdc_misses] > 0} {
  foreach miss $sdc_misses {
    puts "constraint matches nothing: $miss"
  }
  error "[llength $sdc_misses] constraints in $::env(SDC) match nothing"
}
