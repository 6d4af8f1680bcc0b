# ============================================================================
# reference_arrivals.tcl  Clock arrivals at the port budgets' reference pins
# ============================================================================

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/corner.tcl

set mode         $::env(MODE)
set mode_sdc     $::env(MODE_SDC)
set arrivals_out $::env(ARRIVALS_OUT)
read_mode_constraints $mode_sdc

# ----------------------------------------------------------------------------
# Reference pins
# ----------------------------------------------------------------------------
# The timer's own copy of the constraints names the reference pin of every
# port delay. Lines that it continues with a backslash are joined first.
set written $arrivals_out.sdc
write_sdc -digits 6 $written
set channel [open $written]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel

set references [dict create]
set port_delays 0
foreach line [split $text \n] {
  if {![regexp {^set_(input|output)_delay } $line]} { continue }
  incr port_delays
  if {![regexp {\-reference_pin } $line]} { continue }
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]
      || ![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
    error "unparsed port delay in $written: $line"
  }
  dict set references $clock $pin [expr {[dict exists $references $clock $pin]
                                         ? [dict get $references $clock $pin] + 1 : 1}]
}
if {$port_delays == 0} {
  error "no port delays in $written"
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# The early and late arrivals of the rising clock edge, as the timer takes
# them for the port delays
set lines [list "# mode $mode, corner $corner ($corner_library($corner)), times in ns" \
                "# clock, reference pin, early and late arrival, port delays against it"]
dict for {clock pins} $references {
  if {[dict size $pins] != 1} {
    error "clock $clock has port delays against [dict size $pins] reference pins: [dict keys $pins]"
  }
  set name  [lindex [dict keys $pins] 0]
  set found [get_pins -quiet $name]
  if {[llength $found] != 1} {
    error "reference pin $name not found"
  }
  set early [get_property $found arrival_min_rise]
  set late  [get_property $found arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no clock arrival at $name (early '$early', late '$late')"
  }
  lappend lines [list arrival $clock $name [format %.6f $early] [format %.6f $late] [dict get $pins $name]]
  puts [format "%-12s %-44s early %.4f late %.4f ns" $clock $name $early $late]
}

# ----------------------------------------------------------------------------
# Reconvergence credit
# ----------------------------------------------------------------------------
# An output's required time counts from the reference register's clock, so
# the timer gives back the pessimism of the clock path that the launching
# register shares with it. The credit of each output's worst path is kept,
# for setup (max) and hold (min).
lappend lines "# output, credit of the worst setup and hold path"
set outputs 0
foreach port [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]] {
  set credits {}
  foreach side {max min} {
    set worst {}
    foreach path_end [find_timing_paths -to [get_ports $port] -path_delay $side \
                        -group_path_count 1 -endpoint_path_count 1] {
      set slack [$path_end slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [$path_end check_crpr]]
      }
    }
    lappend credits [format %.6f [expr {$worst eq "" ? 0.0 : 1e9 * [lindex $worst 1]}]]
  }
  lappend lines [list credit $port {*}$credits]
  incr outputs
}
puts "$outputs outputs"

set channel [open $arrivals_out w]
puts $channel [join $lines \n]
close $channel
