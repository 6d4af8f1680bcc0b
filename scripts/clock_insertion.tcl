# ============================================================================
# clock_insertion.tcl  Clock insertion delays of a final layout at one corner
# ============================================================================

set project_dir [file dirname [file dirname [file normalize [info script]]]]
set database    $::env(FINAL_DB)
set corner      $::env(CORNER)
set spef        $::env(SPEF)
set views_dir   $::env(VIEWS_DIR)
set report_file $::env(CLOCK_REPORT)
set sdc         [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$project_dir/constraints/spc_func.sdc"}]
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_master  sky130_sram_2kbyte_1rw1r_32x512_8
set clocks       {clk s_axi_aclk}

array set library {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
if {![info exists library($corner)]} {
  error "CORNER must be slow, typical or fast, not '$corner'"
}
set cell_lib  $cell_lib_dir/sky130_fd_sc_hd__$library($corner).lib
set sram_lib  $views_dir/${sram_master}_TT_1p8V_25C.lib
foreach input [list $database $spef $sdc $cell_lib $sram_lib] {
  if {![file readable $input]} { error "cannot read $input" }
}

# Parasitics extracted before the layout was last written belong to an
# earlier layout, whose nets may still carry the same names.
if {[file mtime $spef] < [file mtime $database]} {
  error "$spef is older than $database"
}

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------
# One corner per session. With two corners loaded, the arrivals of one took
# delays of the other.
read_liberty $cell_lib
read_liberty $sram_lib
read_db $database

set ::env(SIGNOFF_ROLE) $corner
set ::env(SDC) $sdc
source $project_dir/flow/read_constraints.tcl

read_spef $spef
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics on the clock nets
# ----------------------------------------------------------------------------
# Drivers without parasitics are allowed only off the clock network, such as
# unread inputs and the outputs of antenna loads.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set lines [split [string trim $annotation] \n]
if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $lines 0] -> unannotated]} {
  error "unparsed annotation report: [lindex $lines 0]"
}
set bare_clock_drivers {}
set listed 0
foreach line [lrange $lines 1 end] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found \d+ partially unannotated drivers\.$} $name]} { continue }
  incr listed
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { error "unparsed annotation report line: $line" }
  # An antenna load's output drives nothing, even on a clock net
  set driven 0
  foreach net [get_nets -quiet -of_objects [get_pins $name]] {
    incr driven [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  }
  if {[sta::is_clock $pin] && $driven > 0} { lappend bare_clock_drivers $name }
}
if {$listed < $unannotated} {
  error "annotation report lists $listed of $unannotated unannotated drivers"
}
if {[llength $bare_clock_drivers] > 0} {
  error "[llength $bare_clock_drivers] clock drivers without parasitics in $spef, first [lindex $bare_clock_drivers 0]"
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Register and SRAM clock pins, and the clock inputs of the clock gates. The
# arrival of a sink is midway between its early and late arrival, as for the
# mean arrival that the port budgets count from.
# Spare flops have their clock tied low until an ECO uses them, and are no
# sinks.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  if {[string match spare_* [get_full_name $pin]]} { continue }
  dict set sinks [get_full_name $pin] $pin
}
foreach gate [get_cells -quiet -filter "ref_name =~ *dlclkp*" *] {
  dict set sinks [get_full_name $gate]/CLK [get_pins [get_full_name $gate]/CLK]
}

foreach clock $clocks {
  foreach kind {register clock_gate sram} {
    set arrivals($clock,$kind) {}
  }
}

set stray {}
foreach pin [dict values $sinks] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master eq $sram_master} {
    set kind sram
  } elseif {[string match *dlclkp* $master]} {
    set kind clock_gate
  } else {
    set kind register
  }

  with_output_to_variable text { report_arrival -digits 6 $pin }
  set reached {}
  foreach clock $clocks {
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      set edge [lindex [[get_clocks $clock] waveform] 0]
      lappend arrivals($clock,$kind) [expr {($early + $late) / 2.0 - $edge}]
      lappend reached $clock
    } elseif {![regexp "\\($clock \\^\\) r ---:---" $text] && [string first "($clock ^)" $text] >= 0} {
      error "unparsed arrival of $clock at [get_full_name $pin]: $text"
    }
  }
  if {[llength $reached] != 1} {
    lappend stray "[get_full_name $pin] ([expr {[llength $reached] ? [join $reached {, }] : {no clock}}])"
  }
}
if {[llength $stray] > 0} {
  error "[llength $stray] sinks not reached by exactly one clock, first [lindex $stray 0]"
}
foreach clock $clocks {
  if {[llength $arrivals($clock,register)] == 0} { error "no register reached by $clock" }
}
if {[llength $arrivals(clk,sram)] != 14} {
  error "clk reaches [llength $arrivals(clk,sram)] SRAM clock pins, not 14"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set lines [list "Clock insertion of [file tail $database], corner $corner ($library($corner)),\
 parasitics [file tail $spef]" ""]
lappend lines [format "%-12s %-12s %6s %9s %9s %9s" clock sinks count min_ns mean_ns max_ns]
foreach clock $clocks {
  foreach kind {register clock_gate sram} {
    set values $arrivals($clock,$kind)
    if {[llength $values] == 0} {
      lappend lines [format "%-12s %-12s %6d %9s %9s %9s" $clock $kind 0 - - -]
      continue
    }
    lappend lines [format "%-12s %-12s %6d %9.4f %9.4f %9.4f" $clock $kind [llength $values] \
      [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
  }
}
set skew [expr {[mean $arrivals(s_axi_aclk,register)] - [mean $arrivals(clk,register)]}]
lappend lines "" [format "%-38s %+9.4f" "skew s_axi_aclk-clk mean register" $skew]

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
