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
# An input port may take its signal from the register's own net or from any
# net that a chain of buffers and an even number of inverters drives from
# it, since repair's buffering copies a register's output to far loads. Each patch pin is
# joined to the copy whose pins or wires pass nearest to it: a copy whose
# wire already runs past a patch gate needs only a short branch there, where
# a new wire from the register might have to cross a crowded corner.
set buffer_pattern   {^sky130_fd_sc_hd__(buf|clkbuf)_[0-9]+$}
set inverter_pattern {^sky130_fd_sc_hd__(inv|clkinv)_[0-9]+$}

# Places of a net: its cells' origins and its wires' rectangles, each as
# {x_lo y_lo x_hi y_hi}
proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y $x $y]
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        lappend points [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $points
}

proc buffered_copies {net} {
  global buffer_pattern inverter_pattern
  set nets [list $net]
  set polarity [dict create $net 0]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set from [lindex $nets $index]
    foreach iterm [$from getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[spare_cluster_of [$inst getName]] ne ""} { continue }
      if {[regexp $buffer_pattern $master]} {
        set flip 0
      } elseif {[regexp $inverter_pattern $master]} {
        set flip 1
      } else {
        continue
      }
      foreach out [$inst getITerms] {
        set next [$out getNet]
        if {[$out isOutputSignal] && $next ne "NULL" && ![dict exists $polarity $next]} {
          lappend nets $next
          dict set polarity $next [expr {[dict get $polarity $from] ^ $flip}]
        }
      }
    }
  }
  return [lmap copy $nets {expr {[dict get $polarity $copy] == 0 ? $copy : [continue]}}]
}

# The base layers' repair leaves each net near the slew limit for what it
# drives, so a patch load on a net driven by a register or a gate of drive 1
# or 2 can break the limit (two address registers at 0.58 and 0.72 ns with
# two loads 20 to 40 um away, run 025): such a net costs 80 um more, as a
# distance, in every choice below. A touched net is routed again as a whole,
# and long copies crowd the passages that they run through (the mouth of the
# west channel in the shorter outline, run 025), so a copy also costs a
# quarter of its wire length.
set weak_copy_cost [expr {round(80.0 * $dbu)}]
proc copy_cost {net} {
  global weak_copy_cost
  set wire [$net getWire]
  set cost [expr {$wire eq "NULL" ? 0 : [$wire getLength] / 4}]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv)_([0-9]+)$} $master -> kind size] && $size >= 4} {
      return $cost
    }
  }
  return [expr {$cost + $weak_copy_cost}]
}

set touched [dict create]
set register_place [dict create]
set d_port_place [dict create]
set port_copies [dict create]
set port_points [dict create]
set sink_points [dict create]
set sinks {}
foreach {port register pin} $patch_ports {
  set inst [find_register $register]
  set iterm [$inst findITerm $pin]
  dict set register_place $port [$inst getLocation]
  if {$pin eq "D"} { dict set d_port_place $port [$inst getLocation] }
  if {[string match *_patched* $port]} {
    lappend sinks $port $iterm
    dict set sink_points $port [list [$inst getLocation]]
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "$register/$pin has no net"
  }
  set copies [expr {$pin eq "Q" ? [buffered_copies $net] : [list $net]}]
  dict set port_copies $port $copies
  set points {}
  foreach copy $copies {
    set cost [copy_cost $copy]
    foreach box [net_points $copy] { lappend points [concat $box $cost] }
  }
  dict set port_points $port $points
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Nearest point of a rectangle to a point
proc nearest_point {point box} {
  lassign $point x y
  lassign $box x1 y1 x2 y2
  list [expr {min(max($x, $x1), $x2)}] [expr {min(max($y, $y1), $y2)}]
}

# A box may carry a fifth element, a cost added to the distance to it
proc nearest_distance {point boxes} {
  set best 1e30
  foreach box $boxes {
    set cost [expr {[llength $box] > 4 ? [lindex $box 4] : 0}]
    set best [expr {min($best, [distance $point [nearest_point $point $box]] + $cost)}]
  }
  return $best
}

# ----------------------------------------------------------------------------
# Spare kinds
# ----------------------------------------------------------------------------
# A gate goes onto a free spare (spare_free) of its own kind, or onto one of
# another kind that computes the same function with inputs joined: a nor2 on
# an a21oi with A1 and A2 together, a nand2 on an o21ai likewise, and an
# inverter on a nand2 or a nor2. Each such stand-in counts a cost in the
# choice below, so that it is taken only where it saves wire.
set stand_in_cost [expr {round(40.0 * $dbu)}]
set stand_ins [dict create \
  sky130_fd_sc_hd__nor2_2  {sky130_fd_sc_hd__a21oi_2 {A {A1 A2} B {B1} Y {Y}}} \
  sky130_fd_sc_hd__nand2_2 {sky130_fd_sc_hd__o21ai_2 {A {A1 A2} B {B1} Y {Y}}} \
  sky130_fd_sc_hd__inv_2   {sky130_fd_sc_hd__nand2_2 {A {A B} Y {Y}} sky130_fd_sc_hd__nor2_2 {A {A B} Y {Y}}}]

# Spare kinds that can hold a gate of the given kind, with the pin map
proc holders {master} {
  global stand_ins
  set result [list $master ""]
  if {[dict exists $stand_ins $master]} { lappend result {*}[dict get $stand_ins $master] }
  return $result
}

set free_spares [dict create]
foreach inst [$block getInsts] {
  if {[spare_free $inst]} {
    dict lappend free_spares [[$inst getMaster] getName] $inst
  }
}

# Each part of the patch is built beside the registers that it joins: its
# home is the median place of those registers, so that one register whose
# signal reaches the part on a buffered copy does not pull it away, and its
# gates take spares of
# clusters whose tie cells lie within this reach of it, or within twice,
# four times and so on where none is left. Gates placed one at a time by wire alone ended in local minima
# with the read-data gates 150 um from their registers.
set part_reach [expr {round(60.0 * $dbu)}]
set part_home [dict create]
set part_ports [dict create]
foreach gate $patch_gates {
  set part [lindex [split [lindex $gate 0] /] 0]
  foreach {pin net_name} [lindex $gate 2] {
    if {[dict exists $register_place $net_name]} {
      dict set part_ports $part $net_name [dict get $register_place $net_name]
    }
  }
}
proc median {values} {
  set sorted [lsort -integer $values]
  set count [llength $sorted]
  expr {([lindex $sorted [expr {($count - 1) / 2}]] + [lindex $sorted [expr {$count / 2}]]) / 2}
}
dict for {part ports} $part_ports {
  set places [dict values $ports]
  set x [median [lmap place $places {lindex $place 0}]]
  set y [median [lmap place $places {lindex $place 1}]]
  dict set part_home $part [list $x $y]
  puts [format "patch part %s: home %.1f %.1f um, %d registers" $part [expr {$x / $dbu}] [expr {$y / $dbu}] [llength $places]]
}

# A gate on a register's D input, or on the net that drives it now, has that
# register's place as its own home, so that it stands beside the small gate
# that drives the input in the base layers
proc gate_home {gate} {
  global d_port_place part_home
  lassign $gate name master pins
  set places {}
  foreach {pin net_name} $pins {
    if {[dict exists $d_port_place $net_name]} { lappend places [dict get $d_port_place $net_name] }
  }
  if {[llength $places] > 0} {
    return [list [median [lmap place $places {lindex $place 0}]] [median [lmap place $places {lindex $place 1}]]]
  }
  set part [lindex [split $name /] 0]
  return [expr {[dict exists $part_home $part] ? [dict get $part_home $part] : ""}]
}

# Free spares that can hold a gate of the given kind, near its home
proc candidates {gate} {
  global free_spares part_reach
  lassign $gate name master
  set all {}
  foreach {holder pin_map} [holders $master] {
    if {[dict exists $free_spares $holder]} { lappend all {*}[dict get $free_spares $holder] }
  }
  set home [gate_home $gate]
  if {$home eq ""} { return $all }
  for {set reach $part_reach} {[llength $all] > 0} {set reach [expr {2 * $reach}]} {
    set near [lmap spare $all {expr {[distance $home [cluster_place $spare]] <= $reach ? $spare : [continue]}}]
    if {[llength $near] > 0} { return $near }
  }
  return {}
}

# A spare's cluster is placed by its tie cell
proc cluster_place {spare} {
  global block spare_tie_master
  set tie [$block findInst "[spare_cluster_of [$spare getName]]_tie"]
  if {$tie eq "NULL"} { error "spare [$spare getName] has no tie cell" }
  return [$tie getLocation]
}

proc holds {master spare} {
  expr {[dict exists [holders $master] [[$spare getMaster] getName]]}
}

proc take_spare {spare} {
  global free_spares
  set kind [[$spare getMaster] getName]
  dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $spare]
}

proc give_back {spare} {
  global free_spares
  dict lappend free_spares [[$spare getMaster] getName] $spare
}

# ----------------------------------------------------------------------------
# Spare choice
# ----------------------------------------------------------------------------
# The wire of a choice: the half perimeter of each patch net over its
# gates and the register that it drives, the distance from each pin on an
# input port to the nearest pin of that port's copies, and the stand-in cost.
proc patch_wire {} {
  global patch_gates gate_spare sink_points port_points stand_in_cost
  set places $sink_points
  set total 0
  foreach gate $patch_gates {
    lassign $gate name master pins
    set spare [dict get $gate_spare $name]
    set place [$spare getLocation]
    if {[[$spare getMaster] getName] ne $master} { incr total $stand_in_cost }
    foreach {pin net_name} $pins {
      if {[dict exists $port_points $net_name]} {
        set total [expr {$total + [nearest_distance $place [dict get $port_points $net_name]]}]
      } else {
        dict lappend places $net_name $place
      }
    }
  }
  dict for {net_name points} $places {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set total [expr {$total + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  return $total
}

# First choice: gates one at a time, the one with the most known places on
# its nets first, each on the holder with the least sum of distances to
# them.
proc known_points {pins} {
  global gate_spare patch_gates port_points sink_points
  set points {}
  foreach {pin net_name} $pins {
    if {[dict exists $port_points $net_name]} {
      lappend points [list port $net_name]
    } elseif {[dict exists $sink_points $net_name]} {
      lappend points {*}[dict get $sink_points $net_name]
    }
    foreach gate $patch_gates {
      if {![dict exists $gate_spare [lindex $gate 0]]} { continue }
      if {[lsearch -exact [lindex $gate 2] $net_name] >= 0} {
        lappend points [[dict get $gate_spare [lindex $gate 0]] getLocation]
      }
    }
  }
  return $points
}

set gate_spare [dict create]
set waiting $patch_gates
while {[llength $waiting] > 0} {
  set gate ""
  set points {}
  foreach candidate $waiting {
    set candidate_points [known_points [lindex $candidate 2]]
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
  set best ""
  set best_cost 1e30
  foreach spare [candidates $gate] {
    set place [$spare getLocation]
    set cost [expr {[[$spare getMaster] getName] eq $master ? 0 : $stand_in_cost}]
    foreach point $points {
      if {[lindex $point 0] eq "port"} {
        set cost [expr {$cost + [nearest_distance $place [dict get $port_points [lindex $point 1]]]}]
      } else {
        set cost [expr {$cost + [distance $place $point]}]
      }
    }
    if {$cost < $best_cost} {
      set best $spare
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no free spare can hold patch gate $name ([string map {sky130_fd_sc_hd__ ""} $master])"
  }
  take_spare $best
  dict set gate_spare $name $best
}

# The first choice is then improved, one gate at a time, by moving a gate to
# another free holder near its part's home or swapping two gates of one part
# whose spares hold each other's kind, while the wire falls.
set wire [patch_wire]
set first_wire $wire
for {set pass 0} {$pass < 20} {incr pass} {
  set improved 0
  foreach gate $patch_gates {
    lassign $gate name master pins
    set current [dict get $gate_spare $name]
    set others {}
    foreach other $patch_gates {
      set other_name [lindex $other 0]
      if {$other_name ne $name && [lindex [split $other_name /] 0] eq [lindex [split $name /] 0]
          && [holds $master [dict get $gate_spare $other_name]] && [holds [lindex $other 1] $current]} {
        lappend others $other_name
      }
    }
    foreach candidate [concat [candidates $gate] $others] {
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
          take_spare $candidate
          give_back $current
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

# The spare pins of each gate pin, by the holder's pin map
proc spare_pins {gate spare} {
  lassign $gate name master pins
  set pin_map ""
  foreach {holder map} [holders $master] {
    if {$holder eq [[$spare getMaster] getName]} { set pin_map $map }
  }
  set result {}
  foreach {pin net_name} $pins {
    set mapped [expr {$pin_map eq "" ? [list $pin] : [dict get $pin_map $pin]}]
    foreach spare_pin $mapped {
      set iterm [$spare findITerm $spare_pin]
      if {$iterm eq "NULL"} {
        error "[[$spare getMaster] getName] has no pin $spare_pin"
      }
      lappend result $iterm $net_name
    }
  }
  return $result
}

# Nets driven by the gates: each spare's output net becomes the patch net
set patch_net [dict create]
set net_loads [dict create]
set report {}
set used_spares {}
foreach gate $patch_gates {
  set spare [dict get $gate_spare [lindex $gate 0]]
  foreach {iterm net_name} [spare_pins $gate $spare] {
    if {[$iterm isInputSignal]} {
      dict lappend net_loads $net_name $iterm
    } else {
      dict set patch_net $net_name [$iterm getNet]
    }
  }
  lappend used_spares [$spare getName]
  lassign [$spare getLocation] x y
  lappend report [format "%-8s %-10s %-28s %9.1f %9.1f" [lindex $gate 0] \
    [string map {sky130_fd_sc_hd__ ""} [lindex $gate 1]] [$spare getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
foreach {port iterm} $sinks {
  dict lappend net_loads $port $iterm
}
puts [join $report \n]

# ----------------------------------------------------------------------------
# Repeaters
# ----------------------------------------------------------------------------
# A spare of drive 2 reaches about 60 um within the slew limit at the slow
# corner (a nor2_2 rises in 0.5 ns into some 25 fF), and a register's output
# or a small gate of the base layers little more. Loads farther than that
# from their source are driven by a free buf_4, or by a free buf_8 where the
# farthest load is more than 300 um away (a buf_4 drove 650 um of wire in
# 0.64 ns, run 025). The repeater's input joins the source net and its
# output net carries the signal on. A port's source is the pin or wire of
# its copies nearest the load. The repeater is the free one within that
# reach of the source with the shortest way from the source through it to
# the farthest load. A far load takes a buf_8 within 60 or 90 um, else a
# buf_4 within 60 or 90 um, else either within 120 um; a nearer one a buf_4
# before a buf_8 at each reach of 60, 90 and 120 um. Where
# none is left within 120 um the loads stay on the source net, and the
# sign-off's slew check judges them. The sources with the farthest loads choose first.
set repeater_reach [expr {round(60.0 * $dbu)}]
set repeater_long  [expr {round(150.0 * $dbu)}]
set repeaters {}
set repeater_cells {}

proc free_repeater {source loads} {
  global free_spares repeater_reach repeater_long dbu
  set farthest [tcl::mathfunc::max {*}[lmap load $loads {distance $source $load}]]
  set tries {}
  if {$farthest > $repeater_long} {
    set tries {buf_8 1.0 buf_8 1.5 buf_4 1.0 buf_4 1.5 buf_8 2.0 buf_4 2.0}
  } else {
    foreach widening {1.0 1.5 2.0} { lappend tries buf_4 $widening buf_8 $widening }
  }
  foreach {kind widening} $tries {
    set reach [expr {$widening * $repeater_reach}]
    set master sky130_fd_sc_hd__$kind
    set best ""
    set best_cost 1e30
    foreach spare [expr {[dict exists $free_spares $master] ? [dict get $free_spares $master] : {}}] {
      set place [$spare getLocation]
      set near [distance $source $place]
      if {$near > $reach} { continue }
      set cost [expr {$near + [tcl::mathfunc::max {*}[lmap load $loads {distance $place $load}]]}]
      if {$cost < $best_cost} { set best $spare; set best_cost $cost }
    }
    if {$best ne ""} {
      take_spare $best
      return [list $best [expr {[distance $source [$best getLocation]] / $dbu}]]
    }
  }
  error [format "no free buffer within %.0f um of %.1f %.1f um for a repeater" \
    [expr {2.0 * $repeater_reach / $dbu}] [expr {[lindex $source 0] / $dbu}] [expr {[lindex $source 1] / $dbu}]]
}

# Source of each load: the net that it joins and the point it is fed from
set load_source [dict create]
dict for {net_name loads} $net_loads {
  foreach iterm $loads {
    set place [[$iterm getInst] getLocation]
    if {[dict exists $port_copies $net_name]} {
      set best ""
      set best_distance 1e30
      foreach copy [dict get $port_copies $net_name] {
        set cost [copy_cost $copy]
        foreach box [net_points $copy] {
          set point [nearest_point $place $box]
          set d [expr {[distance $place $point] + $cost}]
          if {$d < $best_distance} { set best [list $copy $point]; set best_distance $d }
        }
      }
      dict set load_source $iterm $best
    } else {
      if {![dict exists $patch_net $net_name]} {
        error "patch net $net_name has no driver"
      }
      set net [dict get $patch_net $net_name]
      set driver ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { set driver [$pin getInst] }
      }
      dict set load_source $iterm [list $net [$driver getLocation]]
    }
  }
}

# Far loads of one source net share its repeater
set far [dict create]
dict for {iterm source} $load_source {
  lassign $source net point
  if {[distance $point [[$iterm getInst] getLocation]] > $repeater_reach} {
    dict lappend far [$net getName] $iterm
  }
}
set connections [dict create]
dict for {iterm source} $load_source {
  dict set connections $iterm [lindex $source 0]
}
set far_order {}
dict for {net_name loads} $far {
  set point [lindex [dict get $load_source [lindex $loads 0]] 1]
  set farthest [tcl::mathfunc::max {*}[lmap iterm $loads {distance $point [[$iterm getInst] getLocation]}]]
  lappend far_order [list $net_name $farthest]
}
foreach entry [lsort -integer -decreasing -index 1 $far_order] {
  set net_name [lindex $entry 0]
  set loads [dict get $far $net_name]
  set net [$block findNet $net_name]
  set point [lindex [dict get $load_source [lindex $loads 0]] 1]
  if {[catch {free_repeater $point [lmap iterm $loads {[$iterm getInst] getLocation}]} found]} {
    puts "far loads of $net_name left on it: $found"
    continue
  }
  lassign $found repeater near
  move_pin [$repeater findITerm A] $net
  set out [[$repeater findITerm X] getNet]
  set chain [list $repeater]
  # A buf_4 taken for loads more than twice the long distance away drives a
  # free buf_8 within 150 um of it where one is left, which drives the
  # loads: a buf_4 over 530 um of wire rose in 0.51 ns (run 025).
  set farthest [tcl::mathfunc::max {*}[lmap iterm $loads {distance $point [[$iterm getInst] getLocation]}]]
  if {[[$repeater getMaster] getName] eq "sky130_fd_sc_hd__buf_4" && $farthest > 2 * $repeater_long
      && [dict exists $free_spares sky130_fd_sc_hd__buf_8]} {
    set second ""
    set second_cost 1e30
    foreach spare [dict get $free_spares sky130_fd_sc_hd__buf_8] {
      set near_second [distance [$repeater getLocation] [$spare getLocation]]
      if {$near_second > round(150.0 * $dbu)} { continue }
      set cost [expr {$near_second + [tcl::mathfunc::max {*}[lmap iterm $loads {distance [$spare getLocation] [[$iterm getInst] getLocation]}]]}]
      if {$cost < $second_cost} { set second $spare; set second_cost $cost }
    }
    if {$second ne ""} {
      take_spare $second
      move_pin [$second findITerm A] $out
      set out [[$second findITerm X] getNet]
      lappend chain $second
    }
  }
  foreach iterm $loads { dict set connections $iterm $out }
  foreach cell $chain {
    set kind [string map {sky130_fd_sc_hd__ ""} [[$cell getMaster] getName]]
    lappend used_spares [$cell getName]
    lappend repeater_cells [$cell getName]
    lassign [$cell getLocation] x y
    lappend report [format "%-8s %-10s %-28s %9.1f %9.1f" repeater $kind [$cell getName] \
      [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
  lappend repeaters [format "%s: %d loads, %.0f um from the source, through %s" $net_name [llength $loads] $near \
    [join [lmap cell $chain {$cell getName}] " and "]]
}

dict for {iterm net} $connections {
  move_pin $iterm $net
}

# ----------------------------------------------------------------------------
# Slew after the patch
# ----------------------------------------------------------------------------
# A patch load on a net of the base layers adds to what its driver, often a
# register or a small gate, already drives: in run 025 two address
# registers' outputs rose from under the limit to 0.58 and 0.72 ns with two
# patch loads each 20 to 40 um away. The slew of every touched net is
# therefore estimated at the slow corner, and the patch
# loads of a net over this target, which leaves room for the routed wires,
# move to a repeater beside its driver. A few rounds follow, since a
# repeater's own net can then be the one over. The estimate follows a global
# route of the patched design: from placement alone it read both registers
# under 0.35 ns.
set slew_target 0.35
proc slew_violators {} {
  global slew_target
  set_max_transition $slew_target [current_design]
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set text ""
  with_output_to_variable text {
    report_check_types -max_slew -violators
  }
  set nets {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} { continue }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { continue }
    foreach net [get_nets -quiet -of_objects $pin] { dict set nets [get_full_name $net] 1 }
  }
  return [dict keys $nets]
}

# A copy of a base-layer gate on a free spare of the same function, nearest
# the given loads, which then hang on the copy's output; "" for a spare
# driver, or where none is free within 60 um of the loads
proc clone_driver {driver loads} {
  global free_spares used_spares repeater_reach
  if {[spare_cluster_of [$driver getName]] ne ""} { return "" }
  if {![regexp {^sky130_fd_sc_hd__(\w+)_([0-9]+)$} [[$driver getMaster] getName] -> kind size]} { return "" }
  set master sky130_fd_sc_hd__${kind}_2
  if {![dict exists $free_spares $master]} { return "" }
  set places [lmap iterm $loads {[$iterm getInst] getLocation}]
  set best ""
  set best_cost 1e30
  foreach spare [dict get $free_spares $master] {
    set cost [tcl::mathfunc::max {*}[lmap place $places {distance $place [$spare getLocation]}]]
    if {$cost <= $repeater_reach && $cost < $best_cost} { set best $spare; set best_cost $cost }
  }
  if {$best eq ""} { return "" }
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
    set pin [$best findITerm [[$iterm getMTerm] getName]]
    if {$pin eq "NULL"} { return "" }
  }
  take_spare $best
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
    move_pin [$best findITerm [[$iterm getMTerm] getName]] [$iterm getNet]
  }
  set out ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} { set out [$iterm getNet] }
  }
  foreach iterm $loads { move_pin $iterm $out }
  lappend used_spares [$best getName]
  return $best
}

set repeated {}
for {set round 1} {$round <= 3} {incr round} {
  set over [lmap name [slew_violators] {expr {[dict exists $touched $name] ? $name : [continue]}}]
  set repaired 0
  foreach name $over {
    if {$name in $repeated} { continue }
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[$inst getName] in $used_spares} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0 || [$driver getName] in $repeater_cells} { continue }
    if {[catch {free_repeater [$driver getLocation] [lmap iterm $loads {[$iterm getInst] getLocation}]} found]} {
      puts "slew round $round: $name left as it is: $found"
      lappend repeated $name
      continue
    }
    lassign $found repeater near
    # A repeater no nearer to the driver than the nearest patch load would
    # only lengthen the driver's wire. The driver is then copied instead
    # onto a free spare of its kind beside the patch loads, whose inputs join
    # the driver's input nets and whose output takes the patch loads over.
    set nearest [tcl::mathfunc::min {*}[lmap iterm $loads {distance [$driver getLocation] [[$iterm getInst] getLocation]}]]
    if {$near * $dbu >= $nearest} {
      give_back $repeater
      set clone [clone_driver $driver $loads]
      if {$clone eq ""} {
        puts [format "slew round %d: %s left as it is: its nearest patch load is %.0f um from the driver, the nearest free repeater %.0f um, and no spare of its kind is free" \
          $round $name [expr {$nearest / $dbu}] $near]
      } else {
        lappend repeaters [format "%s: %d loads taken over by %s, a copy of its driver %s" $name [llength $loads] \
          [$clone getName] [$driver getName]]
        lassign [$clone getLocation] x y
        lappend report [format "%-8s %-10s %-28s %9.1f %9.1f" copy [string map {sky130_fd_sc_hd__ ""} [[$clone getMaster] getName]] \
          [$clone getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
        incr repaired
      }
      lappend repeated $name
      continue
    }
    move_pin [$repeater findITerm A] $net
    set out [[$repeater findITerm X] getNet]
    foreach iterm $loads { move_pin $iterm $out }
    lappend used_spares [$repeater getName]
    lappend repeater_cells [$repeater getName]
    lappend repeated $name
    set kind [string map {sky130_fd_sc_hd__ ""} [[$repeater getMaster] getName]]
    lassign [$repeater getLocation] x y
    lappend report [format "%-8s %-10s %-28s %9.1f %9.1f" repeater $kind [$repeater getName] \
      [expr {$x / $dbu}] [expr {$y / $dbu}]]
    lappend repeaters [format "%s: %d loads over the slew target, %.0f um from its driver" $name [llength $loads] $near]
    incr repaired
  }
  puts [format "slew round %d: %d touched nets over %.2f ns, %d repeated" $round [llength $over] $slew_target $repaired]
  if {$repaired == 0} { break }
}
set over [lmap name [slew_violators] {expr {[dict exists $touched $name] ? $name : [continue]}}]
puts "touched nets over the slew target at the end: [llength $over] $over"
puts "repeaters: [llength $repeaters]\n  [join $repeaters "\n  "]"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
set channel [open $run_dir/reports/eco_spares.txt w]
puts $channel [format "%-8s %-10s %-28s %9s %9s" gate kind spare x_um y_um]
puts $channel [join $report \n]
close $channel

set channel [open $run_dir/eco_cells.txt w]
puts $channel [join $used_spares \n]
close $channel

set channel [open $run_dir/eco_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

puts "patch: [llength $patch_gates] gates and [llength $repeaters] repeaters on [llength $used_spares] spare cells, [dict size $touched] nets touched"

write_def $run_dir/eco_patched.def
write_db  $run_dir/eco_patched.odb
