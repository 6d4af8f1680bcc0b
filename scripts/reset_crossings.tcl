# ============================================================================
# reset_crossings.tcl  Flops that sample the other domain's reset
# ============================================================================
# A flop is cleared asynchronously by a reset port when its clear or set pin
# is reached through logic from the port, or from a flop that the port
# clears; its output then moves at a time unrelated to any clock. Every flop,
# latch, clock gate and SRAM of one domain whose other inputs reach such an
# output of the other domain's reset is reported, in functional mode.

set project_dir [file dirname [file dirname [file normalize [info script]]]]

# Clock: domain, own reset, other reset
set domains {
  clk        {core    rst_n         s_axi_aresetn}
  s_axi_aclk {control s_axi_aresetn rst_n}
}

proc stop {message} {
  error "reset crossings not decided: $message"
}

proc is_constant {pin} {
  expr {[sta::pin_sim_logic_value $pin] in {0 1}}
}

# Instances are looked up by object, since their names hold brackets.
proc input_pins {instance} {
  get_pins -of_objects [dict get $::element_cell $instance] -filter "direction == input"
}

proc output_nets {instance} {
  set nets {}
  foreach pin [get_pins -of_objects [dict get $::element_cell $instance] -filter "direction == output"] {
    if {[is_constant $pin]} { continue }
    lappend nets {*}[get_nets -quiet -of_objects $pin]
  }
  return $nets
}

# ----------------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------------
# Inputs
foreach name {NETLIST LIBERTY CHECK_SDC CROSSINGS_OUT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}
foreach file [concat $::env(LIBERTY) [list $::env(NETLIST) $::env(CHECK_SDC)]] {
  if {![file isfile $file]} {
    stop "missing file $file"
  }
}

foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design spc

# Unmapped cells
set cells [get_cells -quiet *]
if {[llength $cells] == 0} {
  stop "the netlist holds no cells"
}
set unmapped {}
foreach cell $cells {
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    lappend unmapped [get_full_name $cell]
  }
}
if {[llength $unmapped] > 0} {
  stop "[llength $unmapped] cells have no Liberty cell, among them [lrange $unmapped 0 4]"
}
# Reset and test ports
foreach port {rst_n s_axi_aresetn scan_mode scan_en} {
  if {[llength [get_ports -quiet $port]] != 1} {
    stop "the netlist has no port $port"
  }
}

# ----------------------------------------------------------------------------
# Functional mode
# ----------------------------------------------------------------------------
# The test controls are held low whatever the constraints say.
set ::env(SDC) $::env(CHECK_SDC)
source $project_dir/flow/read_constraints.tcl
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Sampling elements
# ----------------------------------------------------------------------------
# Registers, SRAMs and clock gates
set element_kind {}
set element_cell {}
foreach cell [all_registers -cells] {
  dict set element_kind [get_full_name $cell] register
  dict set element_cell [get_full_name $cell] $cell
}
foreach cell [get_cells -quiet -filter "is_clock_gate == 1" *] {
  dict set element_kind [get_full_name $cell] gate
  dict set element_cell [get_full_name $cell] $cell
}
# Other sequential cells
foreach cell [get_cells -quiet -filter "is_sequential == 1" *] {
  if {![dict exists $element_kind [get_full_name $cell]]} {
    stop "[get_full_name $cell] ([get_property $cell ref_name]) is sequential but neither a register nor a clock gate"
  }
}
if {[dict size $element_kind] == 0} {
  stop "the netlist has no registers"
}

# Clock and asynchronous pins
set pin_kind {}
foreach pin [all_registers -clock_pins] {
  dict set pin_kind [get_full_name $pin] clock
}
foreach pin [all_registers -async_pins] {
  dict set pin_kind [get_full_name $pin] async
}
dict for {name kind} $element_kind {
  if {$kind ne "gate"} { continue }
  foreach pin [input_pins $name] {
    if {[get_property [get_property $pin liberty_port] is_clock]} {
      dict set pin_kind [get_full_name $pin] clock
    }
  }
}

# A scan flop samples its scan data only while its scan enable is high.
proc sampled_pin {pin} {
  set name [get_full_name $pin]
  if {[dict exists $::pin_kind $name]} { return 0 }
  if {[get_property $pin name] eq "SCD"} {
    foreach enable [get_pins -of_objects [get_property $pin instance] -filter "direction == input"] {
      if {[get_property $enable name] eq "SCE" && [sta::pin_sim_logic_value $enable] eq "0"} { return 0 }
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Domains
# ----------------------------------------------------------------------------
# The clocks at each element's clock pins, past clock gates and the clock
# mux. all_registers -clock is not used: it follows the mux's test input in
# spite of scan_mode and puts every register under clk.
set element_clock {}
set domain_count {}
dict for {name kind} $element_kind {
  set clocks {}
  foreach pin [input_pins $name] {
    set pin_name [get_full_name $pin]
    if {![dict exists $pin_kind $pin_name] || [dict get $pin_kind $pin_name] ne "clock"} { continue }
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_full_name $clock]
    }
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] == 0} {
    stop "no clock reaches $name"
  }
  if {[llength $clocks] > 1} {
    stop "$name is clocked by [join $clocks { and }]"
  }
  if {![dict exists $domains $clocks]} {
    stop "$name is clocked by $clocks, which is in no domain"
  }
  dict set element_clock $name $clocks
  dict incr domain_count $clocks
}
# Empty domains
foreach clock [dict keys $domains] {
  if {![dict exists $domain_count $clock]} {
    stop "no register is clocked by $clock"
  }
}

# ----------------------------------------------------------------------------
# Reach of each reset port
# ----------------------------------------------------------------------------
# Forward from the port through every arc that the mode constants leave
# open. The outputs of a flop cleared on the way are walked only once the
# logic reached so far is done, so that each net keeps the nearest flop as
# its source. Returns the cleared flops, those cleared before any other flop
# and the elements whose sampled pins were reached.
proc spread {port} {
  set cleared {}
  set direct {}
  set sampled {}
  set visited {}
  set wave [list [list [get_nets -of_objects [get_ports $port]] "port $port"]]
  set first 1
  while {[llength $wave] > 0} {
    set later {}
    while {[llength $wave] > 0} {
      set next {}
      foreach item $wave {
        lassign $item net source
        set net_name [get_full_name $net]
        if {[dict exists $visited $net_name]} { continue }
        dict set visited $net_name $source
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set instance [get_full_name [get_property $load instance]]

          # Sampling element
          if {[dict exists $::element_kind $instance]} {
            set load_name [get_full_name $load]
            if {[dict exists $::pin_kind $load_name] && [dict get $::pin_kind $load_name] eq "async"} {
              if {![dict exists $cleared $instance]} {
                dict set cleared $instance $source
                if {$first} { lappend direct $instance }
                foreach output [output_nets $instance] {
                  lappend later [list $output $instance]
                }
              }
            } elseif {[sampled_pin $load] && ![dict exists $sampled $instance]} {
              dict set sampled $instance [list $load_name $source]
            }
            continue
          }

          # Logic
          set arcs 0
          foreach edge [get_timing_edges -from $load] {
            set to [get_property $edge to_pin]
            if {[get_property $to direction] eq "input"} { continue }
            incr arcs
            if {[sta::Edge_is_disabled_constant $edge] || [is_constant $to]} { continue }
            foreach output [get_nets -quiet -of_objects $to] {
              lappend next [list $output $source]
            }
          }
          if {$arcs == 0 && [llength [get_pins -of_objects [get_property $load instance] -filter "direction != input"]] > 0} {
            stop "no arc leads from [get_full_name $load] to an output of its cell"
          }
        }
      }
      set wave $next
    }
    set wave $later
    set first 0
  }
  return [list $cleared $direct $sampled]
}

set reach {}
foreach port {rst_n s_axi_aresetn} {
  dict set reach $port [spread $port]
  if {[dict size [lindex [dict get $reach $port] 0]] == 0} {
    stop "$port clears no flop"
  }
}

# ----------------------------------------------------------------------------
# Synchronizer stages
# ----------------------------------------------------------------------------
# A chain that brings a reset into the other domain starts at a flop of that
# domain which the port clears directly and whose data is constant. Each
# further stage has the same clock and port, whether the port clears it or
# not, and takes its data from earlier stages alone. Stages sample the reset
# by design and are no findings.

# Flops and ports behind the sampled pins of an element
proc data_sources {instance} {
  set sources {}
  set visited {}
  set pending {}
  foreach pin [input_pins $instance] {
    if {[sampled_pin $pin] && ![is_constant $pin]} { lappend pending $pin }
  }
  while {[llength $pending] > 0} {
    set pin [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set nets [get_nets -quiet -of_objects $pin]
    if {[llength $nets] == 0} { lappend sources "open [get_full_name $pin]"; continue }
    set net_name [get_full_name $nets]
    if {[dict exists $visited $net_name]} { continue }
    dict set visited $net_name 1
    set drivers [get_pins -quiet -of_objects $nets -filter "direction != input"]
    set ports [get_ports -quiet -of_objects $nets]
    foreach port $ports {
      lappend sources "port [get_full_name $port]"
    }
    if {[llength $drivers] == 0 && [llength $ports] == 0} {
      lappend sources "open $net_name"
    }
    foreach driver $drivers {
      set driver_instance [get_full_name [get_property $driver instance]]
      if {[dict exists $::element_kind $driver_instance]} {
        lappend sources $driver_instance
        continue
      }
      foreach edge [get_timing_edges -to $driver] {
        set from [get_property $edge from_pin]
        if {[get_property $from direction] ne "input"} { continue }
        if {[sta::Edge_is_disabled_constant $edge] || [is_constant $from]} { continue }
        lappend pending $from
      }
    }
  }
  lsort -unique $sources
}

# Stages in chain order
set stage_of {}
foreach clock [dict keys $domains] {
  set foreign [lindex [dict get $domains $clock] 2]
  set candidates [lmap instance [concat [lindex [dict get $reach $foreign] 1] \
                                        [dict keys [lindex [dict get $reach $foreign] 2]]] {
    expr {[dict get $element_clock $instance] eq $clock ? $instance : [continue]}
  }]
  set candidates [lsort -unique $candidates]
  set sources {}
  foreach instance $candidates {
    dict set sources $instance [data_sources $instance]
  }
  set changed 1
  while {$changed} {
    set changed 0
    foreach instance $candidates {
      if {[dict exists $stage_of $instance]} { continue }
      set from [dict get $sources $instance]
      if {[llength $from] == 0} {
        dict set stage_of $instance [list 1 $foreign]
        set changed 1
        continue
      }
      set depth 0
      foreach source $from {
        if {![dict exists $stage_of $source] || [lindex [dict get $stage_of $source] 1] ne $foreign
            || [dict get $element_clock $source] ne $clock} {
          set depth 0
          break
        }
        set depth [expr {max($depth, [lindex [dict get $stage_of $source] 0] + 1)}]
      }
      if {$depth > 0} {
        dict set stage_of $instance [list $depth $foreign]
        set changed 1
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Findings
# ----------------------------------------------------------------------------
set findings {}
dict for {instance clock} $element_clock {
  if {[dict exists $stage_of $instance]} { continue }
  lassign [dict get $domains $clock] domain own foreign
  set sampled [lindex [dict get $reach $foreign] 2]
  if {![dict exists $sampled $instance]} { continue }
  lassign [dict get $sampled $instance] pin source
  lappend findings [list $instance $domain $foreign $source]
}
set findings [lsort -dictionary -index 0 $findings]

# Register of an instance
proc register_name {instance} {
  regsub {\$_[A-Za-z0-9_]+_$} $instance {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set lines {}
lappend lines "Reset crossings of $::env(NETLIST) in functional mode"
dict for {clock fields} $domains {
  lassign $fields domain own foreign
  lappend lines [format "  %-8s clock %-11s reset %-14s %5d sampling elements" \
    $domain $clock $own [dict get $domain_count $clock]]
}
lappend lines ""

# Column width
set width 40
foreach instance [concat [lmap finding $findings {lindex $finding 0}] [dict keys $stage_of]] {
  set width [expr {max($width, [string length $instance])}]
}
set row "%-${width}s  %-8s  %-14s  %s"

# Tables
lappend lines "Synchronizer stages"
lappend lines [format $row instance domain reset stage]
foreach instance [lsort -dictionary [dict keys $stage_of]] {
  lassign [dict get $stage_of $instance] depth port
  set domain [lindex [dict get $domains [dict get $element_clock $instance]] 0]
  lappend lines [format $row $instance $domain $port $depth]
}
lappend lines ""

lappend lines "Elements that sample a signal cleared by the other domain's reset"
lappend lines [format $row instance domain reset "example startpoint"]
foreach finding $findings {
  lappend lines [format $row {*}$finding]
}
lappend lines ""

set registers {}
foreach finding $findings {
  lassign $finding instance domain port
  dict incr registers [list [register_name $instance] $domain $port]
}
lappend lines "By register"
foreach key [lsort -dictionary -index 0 [dict keys $registers]] {
  lappend lines [format "  %-${width}s  %-8s  %-14s  %5d" {*}$key [dict get $registers $key]]
}
lappend lines ""

# Count and verdict
set counts {}
foreach finding $findings {
  dict incr counts [lindex $finding 1]
}
set count [llength $findings]
set parts [lmap domain {core control} {
  format "%d in %s" [expr {[dict exists $counts $domain] ? [dict get $counts $domain] : 0}] $domain
}]
lappend lines "$count sampling elements in [llength [dict keys $registers]] registers ([join $parts {, }]),\
  [dict size $stage_of] synchronizer stages"
if {$count == 0} {
  lappend lines "reset crossings PASS: 0 flops sample a signal cleared by the other domain's reset"
} else {
  lappend lines "reset crossings FAIL: $count flops sample a signal cleared by the other domain's reset"
}

set channel [open $::env(CROSSINGS_OUT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$count > 0} {
  exit 1
}
