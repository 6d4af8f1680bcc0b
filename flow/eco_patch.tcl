# ============================================================================
# eco_patch.tcl  Logical patch mapped onto free spare cells
# ============================================================================

set flow_dir [file dirname [info script]]
set input_db $::env(ECO_BASE_DB)
set ::clock_tree_built 1
source $flow_dir/setup.tcl
source $flow_dir/spare_plan.tcl

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# ----------------------------------------------------------------------------
# Patch ports
# ----------------------------------------------------------------------------
# Each port of the patch joins a register pin of the base layers. An input on
# a D pin takes the net that the pin had, and an output on a D pin drives the
# pin from then on.
# The patch is given as one netlist for each of its parts. Nets that join
# the parts carry the same port name in each, and the other nets of a part
# are its own.
#          port                        register                   pin
set patch_ports {
           state[0]                    u_regs.state[0]            Q
           state[1]                    u_regs.state[1]            Q
           state[2]                    u_regs.state[2]            Q
           access_address_2            u_regs.access_address[2]   Q
           access_address_3            u_regs.access_address[3]   Q
           access_address_4            u_regs.access_address[4]   Q
           access_address_5            u_regs.access_address[5]   Q
           access_address_6            u_regs.access_address[6]   Q
           access_address_7            u_regs.access_address[7]   Q
           access_address_8            u_regs.access_address[8]   Q
           access_address_9            u_regs.access_address[9]   Q
           access_address_10           u_regs.access_address[10]  Q
           access_address_11           u_regs.access_address[11]  Q
           access_write                u_regs.access_write        Q
           response_error_next         u_regs.response_error      D
           read_data_next[0]           u_regs.s_axi_rdata[0]      D
           read_data_next[1]           u_regs.s_axi_rdata[1]      D
           response_error_patched      u_regs.response_error      D
           read_data_patched[0]        u_regs.s_axi_rdata[0]      D
           read_data_patched[1]        u_regs.s_axi_rdata[1]      D
}

# A register is found by its RTL name, which synthesis extends with the kind
# of flop it inferred. The database keeps bus brackets escaped.
proc find_register {name} {
  set prefix "[string map {\[ \\\[ \] \\\]} $name]\$"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] == 0} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    error "register $name: [llength $found] instances"
  }
  return [lindex $found 0]
}

# ----------------------------------------------------------------------------
# Patch netlist
# ----------------------------------------------------------------------------
# Each part's netlist holds one gate of a spare kind per instance. Its port
# declarations give the nets that are shared; the rest get the part's name.
set patch_gates {}
foreach file $::env(PATCH_NETLIST) {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text "" text
  if {![regexp {module\s+(\w+)} $text -> part]} {
    error "no module in $file"
  }
  set ports {}
  foreach {all names} [regexp -all -inline {(?:input|output)\s+(?:\[[^]]*\]\s*)?([^;]+);} $text] {
    foreach name [split $names ,] { lappend ports [string trim $name] }
  }
  set gates 0
  foreach {all master name body} [regexp -all -inline \
      {(sky130_fd_sc_hd__\w+)\s+(\\?\S+)\s*\(([^;]*)\);} $text] {
    set pins {}
    foreach {all pin net} [regexp -all -inline {\.(\w+)\(\s*([^)]*?)\s*\)} $body] {
      set net [string map {"\\" ""} $net]
      if {[regsub {\[.*} $net ""] ni $ports} {
        set net $part/$net
      }
      lappend pins $pin $net
    }
    lappend patch_gates [list $part/$name $master $pins]
    incr gates
  }
  if {$gates == 0} {
    error "no gate in $file"
  }
}

# ----------------------------------------------------------------------------
# Nets of the patch in the base layers
# ----------------------------------------------------------------------------
set touched [dict create]
set port_net [dict create]
set net_places [dict create]
set register_places [dict create]
set sinks {}
foreach {port register pin} $patch_ports {
  set inst [find_register $register]
  set iterm [$inst findITerm $pin]
  dict lappend net_places $port [$inst getLocation]
  dict lappend register_places $port [$inst getLocation]
  if {[string match *_patched* $port]} {
    lappend sinks $port $iterm
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "$register/$pin has no net"
  }
  dict set port_net $port $net
}

# The places already known on a gate's nets: their registers and the spares
# chosen for other gates
proc gate_points {pins} {
  global net_places
  set points {}
  foreach {pin net_name} $pins {
    if {[dict exists $net_places $net_name]} {
      lappend points {*}[dict get $net_places $net_name]
    }
  }
  return $points
}

# ----------------------------------------------------------------------------
# Spare choice
# ----------------------------------------------------------------------------
# Gates are placed one at a time, the one with the most known places on its
# nets first. Each takes the free spare (spare_free) of its kind with the
# least sum of distances to those places, which keeps a patch that joins
# registers far apart in groups beside them, with few wires between. The
# spare's output net, with its diode, becomes the patch net that the gate
# drives, so no net is created.
set free_spares [dict create]
foreach inst [$block getInsts] {
  if {[spare_free $inst]} {
    dict lappend free_spares [[$inst getMaster] getName] $inst
  }
}

set report {}
set used_spares {}
set gate_spare [dict create]
set waiting $patch_gates
while {[llength $waiting] > 0} {
  set gate ""
  set points {}
  foreach candidate $waiting {
    set candidate_points [gate_points [lindex $candidate 2]]
    if {[llength $candidate_points] > [llength $points]} {
      set gate $candidate
      set points $candidate_points
    }
  }
  if {$gate eq ""} {
    error "patch gates joined to no register: [lmap candidate $waiting {lindex $candidate 0}]"
  }
  set waiting [lsearch -all -inline -not -exact $waiting $gate]
  lassign $gate name master pins
  if {![dict exists $free_spares $master] || [llength [dict get $free_spares $master]] == 0} {
    error "no free spare $master for patch gate $name"
  }
  set best ""
  set best_cost 1e30
  foreach inst [dict get $free_spares $master] {
    lassign [$inst getLocation] x y
    set cost 0
    foreach point $points {
      set cost [expr {$cost + abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    }
    if {$cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  foreach {pin net_name} $pins {
    dict lappend net_places $net_name [$best getLocation]
  }
  dict set free_spares $master [lsearch -all -inline -not -exact [dict get $free_spares $master] $best]
  dict set gate_spare $name $best
}

# The first choice is then improved, one gate at a time, by moving a gate to
# another free spare of its kind or swapping two gates of one kind, while
# the sum of the patch nets' half perimeters falls. Registers far apart
# then get groups of gates beside them and few wires between the groups.
proc patch_wire {} {
  global patch_gates gate_spare register_places
  set places $register_places
  foreach gate $patch_gates {
    lassign $gate name master pins
    set place [[dict get $gate_spare $name] getLocation]
    foreach {pin net_name} $pins { dict lappend places $net_name $place }
  }
  set total 0
  dict for {net_name points} $places {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set total [expr {$total + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  return $total
}

set wire [patch_wire]
set first_wire $wire
for {set pass 0} {$pass < 20} {incr pass} {
  set improved 0
  foreach gate $patch_gates {
    lassign $gate name master pins
    set current [dict get $gate_spare $name]
    set others [lmap other $patch_gates {
      expr {[lindex $other 1] eq $master && [lindex $other 0] ne $name ? [lindex $other 0] : [continue]}
    }]
    foreach candidate [concat [dict get $free_spares $master] $others] {
      set swap [expr {[lsearch -exact $others $candidate] >= 0}]
      if {$swap} {
        set other_spare [dict get $gate_spare $candidate]
        dict set gate_spare $candidate $current
        dict set gate_spare $name $other_spare
      } else {
        dict set gate_spare $name $candidate
      }
      set trial [patch_wire]
      if {$trial < $wire} {
        set wire $trial
        set improved 1
        if {!$swap} {
          dict set free_spares $master [concat [lsearch -all -inline -not -exact [dict get $free_spares $master] $candidate] [list $current]]
        }
        set current [dict get $gate_spare $name]
      } elseif {$swap} {
        dict set gate_spare $candidate $other_spare
        dict set gate_spare $name $current
      } else {
        dict set gate_spare $name $current
      }
    }
  }
  if {!$improved} { break }
}
puts [format "patch wire estimate: %.0f um first choice, %.0f um after %d passes" \
  [expr {$first_wire / $dbu}] [expr {$wire / $dbu}] $pass]

foreach gate $patch_gates {
  lassign $gate name master pins
  set spare [dict get $gate_spare $name]
  foreach {pin net_name} $pins {
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master has no pin $pin"
    }
    if {![$iterm isInputSignal]} {
      dict set port_net $net_name [$iterm getNet]
    }
  }
  lappend used_spares [$spare getName]
  lassign [$spare getLocation] x y
  lappend report [format "%-8s %-10s %-28s %9.1f %9.1f" $name [string map {sky130_fd_sc_hd__ ""} $master] \
    [$spare getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# Spare inputs leave their tie nets for the patch nets, and each patched
# register input leaves its old net for the net of the gate that drives it.
# The nets may not be touched in the base flow, which is lifted for each
# move alone.
proc move_pin {iterm net} {
  global touched
  set old [$iterm getNet]
  foreach changed [list $old $net] {
    dict set touched [$changed getName] 1
  }
  set inst [$iterm getInst]
  set held [list [$inst isDoNotTouch] [$old isDoNotTouch] [$net isDoNotTouch]]
  foreach object [list $inst $old $net] { $object setDoNotTouch 0 }
  $iterm disconnect
  $iterm connect $net
  foreach object [list $inst $old $net] flag $held { $object setDoNotTouch $flag }
}

foreach gate $patch_gates {
  lassign $gate name master pins
  set spare [dict get $gate_spare $name]
  foreach {pin net_name} $pins {
    set iterm [$spare findITerm $pin]
    if {![$iterm isInputSignal]} { continue }
    if {![dict exists $port_net $net_name]} {
      error "patch net $net_name of gate $name has no driver"
    }
    move_pin $iterm [dict get $port_net $net_name]
  }
}
foreach {port iterm} $sinks {
  if {![dict exists $port_net $port]} {
    error "patch output $port has no driver"
  }
  move_pin $iterm [dict get $port_net $port]
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set channel [open $run_dir/reports/eco_spares.txt w]
puts $channel [format "%-8s %-10s %-28s %9s %9s" gate kind spare x_um y_um]
puts $channel [join $report \n]
close $channel
puts [join $report \n]

set channel [open $run_dir/eco_cells.txt w]
puts $channel [join $used_spares \n]
close $channel

set channel [open $run_dir/eco_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

puts "patch: [llength $patch_gates] spare cells used, [dict size $touched] nets touched"

write_def $run_dir/eco_patched.def
write_db  $run_dir/eco_patched.odb
