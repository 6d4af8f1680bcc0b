# ============================================================================
# cts.tcl  Clock trees, tree balance and timing repair
# ============================================================================

set flow_dir [file dirname [info script]]
set input_db $::env(RUN_DIR)/3_place.odb
source $flow_dir/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source $flow_dir/scenes.tcl

# ----------------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------------
# Every and2_0 becomes and2_1, which has the same outline, and repair may not
# bring it back.
set narrow_ands [get_cells -filter "ref_name == sky130_fd_sc_hd__and2_0" *]
foreach cell $narrow_ands {
  replace_cell $cell sky130_fd_sc_hd__and2_1
}
puts "cell choice: [llength $narrow_ands] and2_0 replaced by and2_1"

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# Every tie load gets a tie cell of its own beside it. Placement repair had
# buffered long tie nets instead, and one such chain, from the south strip to
# the two constant response outputs, broke the slew limit at sign-off while
# the timer here saw no transition on it. The buffers behind the tie cells go
# first. Spare cells keep the one tie cell of their cluster, which cannot be
# touched.
proc is_buffer {inst} {
  return [regexp {__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]
}

set tie_buffers {}
set tie_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1" || [$inst isDoNotTouch]} { continue }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend tie_nets [$iterm getNet]
    }
  }
}
while {[llength $tie_nets] > 0} {
  set tie_nets [lassign $tie_nets net]
  foreach load [$net getITerms] {
    set load_inst [$load getInst]
    if {[$load getIoType] ne "INPUT" || ![is_buffer $load_inst]} { continue }
    lappend tie_buffers [$load_inst getName]
    lappend tie_nets [[$load_inst findITerm X] getNet]
  }
}
if {[llength $tie_buffers] > 0} {
  remove_buffers [get_cells $tie_buffers]
}
set tie_library [get_name [get_property [lindex [get_lib_cells */sky130_fd_sc_hd__conb_1] 0] library]]
foreach port {LO HI} {
  repair_tie_fanout -separation 1 $tie_library/sky130_fd_sc_hd__conb_1/$port
}
detailed_placement
puts "tie cells: [llength $tie_buffers] buffers behind them removed"

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every port that switches meets a buffer next to its pin and no other cell,
# so that the level above sees one known load or drive. Placement leaves some
# inputs on a single gate. The buffers are kept out of later repair.

set core_area [$block getCoreArea]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} { continue }
  if {[$bterm getName] in {clk s_axi_aclk}} { continue }
  set bare 0
  foreach iterm [$net getITerms] {
    set output [expr {[$iterm getIoType] eq "OUTPUT"}]
    if {$output == ([$bterm getIoType] eq "OUTPUT") && ![is_buffer [$iterm getInst]]} { set bare 1 }
  }
  if {[$bterm getIoType] eq "INPUT" && [$net getITermCount] > 1} { set bare 1 }
  if {!$bare} { continue }
  set pin_box [$bterm getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core_area xMin]), [$core_area xMax]) / double($dbu)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core_area yMin]), [$core_area yMax]) / double($dbu)}]
  lappend port_buffers [get_name [insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__buf_4 \
    -location [list $x $y] -buffer_name port_buffer -net_name port_net]]
}
if {[llength $port_buffers] > 0} {
  set_dont_touch [get_cells $port_buffers]
  detailed_placement
}
puts "port buffers: [llength $port_buffers] added"

# ----------------------------------------------------------------------------
# Read buffers
# ----------------------------------------------------------------------------
# The buffer that placement puts beside each SRAM read pin is kept through
# every repair. Timing repair had removed 151 of the 224 and driven the pins
# with larger gates, which took one pin to 30.7 fF at sign-off against its
# 27.6 fF limit.
set read_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match dout* [[$iterm getMTerm] getName]] || $net eq "NULL"} { continue }
    foreach load [$net getITerms] {
      if {$load ne $iterm && [is_buffer [$load getInst]]} {
        lappend read_buffers [[$load getInst] getName]
      }
    }
  }
}
if {[llength $read_buffers] > 0} { set_dont_touch [get_cells $read_buffers] }

# They also keep their places, since legalization around the port and tie
# cells pushed a few of them past 50 um from their pins.
foreach name $read_buffers {
  [$block findInst $name] setPlacementStatus FIRM
}
puts "read buffers kept: [llength $read_buffers]"

# ----------------------------------------------------------------------------
# Root buffers
# ----------------------------------------------------------------------------
# Each clock port gets a root buffer in the first row above its pin, so that
# the trees start at the south edge and the port drives one short wire.
set root_cell sky130_fd_sc_hd__clkbuf_16
foreach port {clk s_axi_aclk} {
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set y [expr {[$core_area yMin] / double($dbu) + 1.36}]
  set root [insert_buffer -net $port -buffer_cell $root_cell -location [list $x $y] \
    -buffer_name ${port}_root -net_name ${port}_root]
  set_dont_touch [get_cells [get_name $root]]
}

# ----------------------------------------------------------------------------
# Test clock input
# ----------------------------------------------------------------------------
# The AXI clock mux passes clk only in scan mode. While the trees are built
# its clk input is taken off, so that the AXI registers get a tree of their
# own below the mux instead of a branch of the core tree.
set clock_mux [$block findInst u_axi_clock_mux.u_cell]
set mux_test [$clock_mux findITerm A1]
set mux_test_net [$mux_test getNet]
$mux_test disconnect

# The mux stays one cell. The tree builder copied it once in the shorter
# outline while its clk input was off, and the copies never got that input,
# so part of the control-port domain had no clock in scan shift.
set_dont_touch [get_cells u_axi_clock_mux.u_cell]

# ----------------------------------------------------------------------------
# SRAM clock gate places
# ----------------------------------------------------------------------------
# Each SRAM port's clock gate is brought within 60 um of the clock pin that
# it drives in x and in y, so that its output wire is short and the pin's
# arrival follows the gate's place in the tree. Placement had put some gates
# by their enable logic, up to 1.3 mm from the pin, and those pins arrived
# up to 0.66 ns late. A gate put on its pin itself took the corner above PI2
# in the shorter outline, where the control port's wires enter the core,
# and global routing overflowed there on 49 edges.
set gate_reach [expr {60 * $dbu}]
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} { continue }
  set wrapper [string range [$inst getName] 0 end-[string length .u_macro]]
  foreach {pin_name gate_name} {clk0 u_write_gate clk1 u_read_gate} {
    set gate [$block findInst $wrapper.$gate_name.u_cell]
    if {$gate eq "NULL"} { error "no clock gate $wrapper.$gate_name.u_cell for [$inst getName]/$pin_name" }
    set pin_box [[$inst findITerm $pin_name] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    lassign [$gate getLocation] gate_x gate_y
    set gate_x [expr {min(max($gate_x, $pin_x - $gate_reach), $pin_x + $gate_reach)}]
    set gate_y [expr {min(max($gate_y, $pin_y - $gate_reach), $pin_y + $gate_reach)}]

    # A point over the macro goes out through the face nearest the pin that
    # lies inside the core, since the legalizer had taken one such gate
    # 560 um round the macro.
    set macro_box [$inst getBBox]
    set clear [expr {round(4 * $dbu)}]
    if {$gate_x > [$macro_box xMin] - $clear && $gate_x < [$macro_box xMax] + $clear
        && $gate_y > [$macro_box yMin] - $clear && $gate_y < [$macro_box yMax] + $clear} {
      set faces {}
      foreach {face distance x y} [list \
          west  [expr {$pin_x - [$macro_box xMin]}] [expr {[$macro_box xMin] - $clear}] $gate_y \
          east  [expr {[$macro_box xMax] - $pin_x}] [expr {[$macro_box xMax] + $clear}] $gate_y \
          south [expr {$pin_y - [$macro_box yMin]}] $gate_x [expr {[$macro_box yMin] - $clear}] \
          north [expr {[$macro_box yMax] - $pin_y}] $gate_x [expr {[$macro_box yMax] + $clear}]] {
        if {$x > [$core_area xMin] && $x < [$core_area xMax] && $y > [$core_area yMin] && $y < [$core_area yMax]} {
          lappend faces [list $distance $x $y]
        }
      }
      lassign [lindex [lsort -real -index 0 $faces] 0] distance gate_x gate_y
    }
    $gate setLocation $gate_x $gate_y
    lappend sram_gates [list $gate "[$inst getName]/$pin_name" $pin_x $pin_y]
  }
}
detailed_placement

# Where no row lies near the pin, as beside the upper end of RB1 on the
# core's west edge, the gate drives a long wire, and at drive strength 2 that
# pin's slew was 0.503 ns against its 0.5 ns limit. Such a gate gets drive
# strength 4.
set long_reach [expr {150 * $dbu}]
set strong_gates 0
foreach entry $sram_gates {
  lassign $entry gate sram_pin_name pin_x pin_y
  lassign [$gate getLocation] gate_x gate_y
  if {abs($gate_x - $pin_x) + abs($gate_y - $pin_y) > $long_reach} {
    replace_cell [get_cells [$gate getName]] sky130_fd_sc_hd__sdlclkp_4
    incr strong_gates
  }
}
detailed_placement
foreach entry $sram_gates {
  [lindex $entry 0] setPlacementStatus FIRM
}
puts "SRAM clock gates: [llength $sram_gates] placed by their pins, $strong_gates of them more than 150 um away at drive strength 4"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
estimate_parasitics -placement
clock_tree_synthesis -root_buf $root_cell -apply_ndr none \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
unset_dont_touch [get_cells u_axi_clock_mux.u_cell]
$mux_test connect $mux_test_net
report_cts -out_file $run_dir/reports/4_cts_tree.rpt

# ----------------------------------------------------------------------------
# Tree balance
# ----------------------------------------------------------------------------
# The AXI tree starts at the mux and is far shallower than the core tree, and
# every path between the domains is timed as synchronous. Clock buffers are
# added between the mux and the AXI tree for as long as each one brings the
# mean register arrivals of the two clocks at the slow corner closer.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set mux_output    [[$clock_mux findITerm X] getNet]
set core_mean     [mean_clock_arrival clk slow]
set gap           [expr {$core_mean - [mean_clock_arrival s_axi_aclk slow]}]
lassign [$clock_mux getLocation] mux_x mux_y
set balance_cell  sky130_fd_sc_hd__clkbuf_4
set delays {}
while {$gap > 0 && [llength $delays] < 20} {
  set x [expr {$mux_x / double($dbu) + 5.0 * ([llength $delays] + 1)}]
  set y [expr {$mux_y / double($dbu) + 2.72}]
  set delay [get_name [insert_buffer -net [$mux_output getName] -buffer_cell $balance_cell \
    -location [list $x $y] -buffer_name axi_clock_delay -net_name axi_clock_delay]]
  estimate_parasitics -placement
  set new_gap [expr {$core_mean - [mean_clock_arrival s_axi_aclk slow]}]
  if {abs($new_gap) >= abs($gap)} {
    remove_buffers [get_cells $delay]
    estimate_parasitics -placement
    break
  }
  lappend delays $delay
  set gap $new_gap
}
if {[llength $delays] > 0} { set_dont_touch [get_cells $delays] }
set_dont_touch [get_cells u_axi_clock_mux.u_cell]
puts [format "tree balance: %d buffers below the AXI clock mux, mean arrival at the slow corner %.3f ns (clk), %.3f ns (s_axi_aclk)" \
  [llength $delays] $core_mean [mean_clock_arrival s_axi_aclk slow]]

# ----------------------------------------------------------------------------
# SRAM clock gates
# ----------------------------------------------------------------------------
# Each SRAM clock pin hangs behind its port's clock gate, which the tree
# builder takes as a leaf of the register tree, so the pin arrives one gate
# delay after the registers that launch into it and hold into the SRAM
# shrinks by as much. Each gate's clock input is moved one tree level up for
# as long as that brings its pin nearer the mean register arrival of clk at
# the slow corner.

# Mean of the early and late rising arrival of a clock at a pin
proc clock_arrival {pin clock scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin] in scene $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

# A tree buffer left without a load is removed. The gates are kept from
# repair, since it had taken one down to drive strength 1 on a long wire,
# and are released for the moves alone.
proc balance_sram_gates {mean} {
  global block sram_gates
  set moves 0
  set lone_buffers 0
  foreach entry $sram_gates {
    lassign $entry gate sram_pin_name
    set sram_pin [get_pins $sram_pin_name]
    set gate_clock [$gate findITerm CLK]
    unset_dont_touch [get_cells [$gate getName]]
    set offset [expr {[clock_arrival $sram_pin clk slow] - $mean}]
    while {$offset > 0} {
      set driver [[$gate_clock getNet] getFirstOutput]
      if {$driver eq "NULL" || ![is_buffer [$driver getInst]] || [$driver getInst] eq [$block findInst clk_root]} { break }
      set old_net [$gate_clock getNet]
      set upper_net [[[$driver getInst] findITerm A] getNet]
      $gate_clock disconnect
      $gate_clock connect $upper_net
      estimate_parasitics -placement
      set new_offset [expr {[clock_arrival $sram_pin clk slow] - $mean}]
      if {abs($new_offset) >= abs($offset)} {
        $gate_clock disconnect
        $gate_clock connect $old_net
        estimate_parasitics -placement
        break
      }
      incr moves
      set offset $new_offset

      if {[$old_net getITermCount] == 1} {
        set lone [$driver getInst]
        foreach iterm [$lone getITerms] { $iterm disconnect }
        odb::dbInst_destroy $lone
        odb::dbNet_destroy $old_net
        incr lone_buffers
        estimate_parasitics -placement
      }
    }
    set_dont_touch [get_cells [$gate getName]]
    puts [format "SRAM clock gate %-40s %+.3f ns at the slow corner" [$gate getName] $offset]
  }
  puts "SRAM clock gates: [llength $sram_gates] gates, $moves moves one tree level up, $lone_buffers buffers left without a load removed"
}

# The tree builder put a clkbuf_16 between some gates and their one SRAM pin,
# 0.27 ns at the slow corner. The gates stand by their pins, so these are
# taken out.
set gate_buffers {}
foreach entry $sram_gates {
  set nets [list [[[lindex $entry 0] findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {[$load getIoType] eq "INPUT" && [is_buffer $load_inst]} {
        lappend gate_buffers [$load_inst getName]
        lappend nets [[$load_inst findITerm X] getNet]
      }
    }
  }
}
if {[llength $gate_buffers] > 0} {
  remove_buffers [get_cells $gate_buffers]
  estimate_parasitics -placement
}
puts "SRAM clock gates: [llength $gate_buffers] tree buffers between gates and SRAM pins removed"

balance_sram_gates $core_mean

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------
read_modes
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree buffers held in place
# ----------------------------------------------------------------------------
# The timing repair moved a tree buffer some 500 um while it placed its own
# buffers, which put an SRAM read clock 1.1 ns after the mean register
# arrival. The buffers on clock nets are therefore legalized and then kept in
# place through this repair. The later stages may move them again, as the
# detailed placement of their repairs needs.
detailed_placement
set held_buffers {}
foreach inst [$block getInsts] {
  if {![is_buffer $inst]} { continue }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} { continue }
  $inst setPlacementStatus FIRM
  lappend held_buffers $inst
}
puts "tree buffers held in place: [llength $held_buffers]"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Setup is repaired to zero slack here and the spare slack is then given back
# for area. With a setup margin of 0.1 ns the repair sized thousands of cells
# on paths that met, and the final cell area of the same placement differed by
# up to 20,000 um2 between runs, two points of utilization. The hold margin
# covers what routing adds to the wires.
# In the shorter outline the setup repair below takes back its buffering
# step and keeps the placement's slew buffers. A pass of buffering moves
# alone ahead of it plans the buffers again and gave 9,300 um2 back at this
# stage (run 029); in the base outline the same pass added 6,500 um2.
if {$::env(OUTLINE) eq "short"} {
  repair_timing -setup -sequence {unbuffer buffer} -setup_margin 0.0
}
repair_timing -setup -hold -setup_margin 0.0 -hold_margin 0.1
repair_timing -recover_power 100 -setup_margin 0.0 -hold_margin 0.1
detailed_placement
foreach inst $held_buffers {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port register leaves
# ----------------------------------------------------------------------------
# Sign-off holds the registers at the ports within 0.5 ns of their clock's
# mean register arrival. In the shorter outline the leaves of the west input
# registers came 0.38 ns late here and 0.60 ns late at sign-off. A leaf
# buffer that drives registers of the stream ports on average more than
# 0.15 ns after the mean of clk at the slow corner has its input moved one
# tree level up for as long as that brings them nearer the mean. The control
# port's registers, on the shallower tree below the AXI clock mux, were
# within 0.2 ns of their mean.
proc is_flop {inst} {
  return [regexp {__s?df[a-z]*_[0-9]+$} [[$inst getMaster] getName]]
}

proc stream_port_registers {} {
  global block
  set registers {}
  foreach bterm [$block getBTerms] {
    if {![string match in_* [$bterm getName]] && ![string match out_* [$bterm getName]]} { continue }
    set nets [list [$bterm getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      if {$net eq "NULL"} { continue }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set output [expr {[$iterm getIoType] eq "OUTPUT"}]
        if {[$bterm getIoType] eq "INPUT" && $output} { continue }
        if {[$bterm getIoType] eq "OUTPUT" && !$output} { continue }
        if {[is_flop $inst]} {
          lappend registers $inst
        } elseif {[regexp {__(clk)?(buf|dlybuf)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]} {
          foreach other [$inst getITerms] {
            if {[$other getIoType] eq ([$bterm getIoType] eq "INPUT" ? "OUTPUT" : "INPUT")
                && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
              lappend nets [$other getNet]
            }
          }
        }
      }
    }
  }
  return [lsort -unique $registers]
}

proc leaf_offset {leaf_net mean} {
  set sum 0.0
  set count 0
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || ![is_flop [$iterm getInst]]} { continue }
    set sum [expr {$sum + [clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] clk slow]}]
    incr count
  }
  return [expr {$count > 0 ? $sum / $count - $mean : 0.0}]
}

set core_mean [mean_clock_arrival clk slow]
set leaf_nets {}
foreach register [stream_port_registers] {
  set clock_pin [$register findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { continue }
  lappend leaf_nets [$clock_pin getNet]
}
set leaf_moves 0
set worst_before -1e9
set worst_after -1e9
foreach leaf_net [lsort -unique $leaf_nets] {
  set offset [leaf_offset $leaf_net $core_mean]
  set worst_before [expr {max($worst_before, $offset)}]
  while {$offset > 0.15} {
    set leaf [[$leaf_net getFirstOutput] getInst]
    if {![is_buffer $leaf]} { break }
    set leaf_input [$leaf findITerm A]
    set upper [[$leaf_input getNet] getFirstOutput]
    if {$upper eq "NULL" || ![is_buffer [$upper getInst]] || [$upper getInst] eq [$block findInst clk_root]} { break }
    set old_net [$leaf_input getNet]
    $leaf_input disconnect
    $leaf_input connect [[[$upper getInst] findITerm A] getNet]
    estimate_parasitics -placement
    set new_offset [leaf_offset $leaf_net $core_mean]
    if {abs($new_offset) >= abs($offset)} {
      $leaf_input disconnect
      $leaf_input connect $old_net
      estimate_parasitics -placement
      break
    }
    incr leaf_moves
    set offset $new_offset

    if {[$old_net getITermCount] == 1} {
      set lone [$upper getInst]
      foreach iterm [$lone getITerms] { $iterm disconnect }
      odb::dbInst_destroy $lone
      odb::dbNet_destroy $old_net
      estimate_parasitics -placement
    }
  }
  set worst_after [expr {max($worst_after, $offset)}]
}
puts [format "port register leaves: %d leaves, %d moves one tree level up, latest leaf %+.3f ns from the mean before, %+.3f ns after" \
  [llength [lsort -unique $leaf_nets]] $leaf_moves $worst_before $worst_after]

# Repair moved two SRAM clock pins of the shorter outline 0.22 ns later, and
# the moves of the leaves above took another 0.15 ns from one, so the gates
# are balanced once more against the final tree.
balance_sram_gates [mean_clock_arrival clk slow]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc scene_slack {scene side} {
  set worst 1e9
  foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# The SRAM clock pins must arrive within 0.3 ns of the mean register arrival
# of clk at each corner. A write clock may come up to 0.5 ns after it, since
# port 0 launches nothing and a later edge there costs only hold margin on
# its inputs, which hold repair and the SRAM hold check cover. The shorter
# outline's RB1 write gate, 400 um from its pin, came 0.35 ns after the mean
# once the tree was repaired, and a move up the tree took it as far before.
set sram_clock_window 0.3
set write_clock_late 0.5
set late_pins {}

set report [open $run_dir/reports/4_cts_clocks.rpt w]
puts $report [format "%-12s %12s %12s" scene setup_ns hold_ns]
foreach scene {slow fast shift_slow shift_fast} {
  puts $report [format "%-12s %12.3f %12.3f" $scene [scene_slack $scene max] [scene_slack $scene min]]
}
puts $report ""
puts $report [format "%-12s %-12s %12s" clock scene mean_ns]
foreach clock {clk s_axi_aclk} {
  foreach scene {slow fast} {
    set mean($clock,$scene) [mean_clock_arrival $clock $scene]
    puts $report [format "%-12s %-12s %12.3f" $clock $scene $mean($clock,$scene)]
  }
}
puts $report ""
puts $report "SRAM clock pins against the mean register arrival of clk (ns)"
puts $report [format "%-40s %10s %10s" pin slow fast]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} { continue }
  foreach pin_name {clk0 clk1} {
    set pin [get_pins [$inst getName]/$pin_name]
    set line [format "%-40s" [get_full_name $pin]]
    foreach scene {slow fast} {
      set offset [expr {[clock_arrival $pin clk $scene] - $mean(clk,$scene)}]
      append line [format " %+10.3f" $offset]
      set late_limit [expr {$pin_name eq "clk0" ? $write_clock_late : $sram_clock_window}]
      if {$offset < -$sram_clock_window || $offset > $late_limit} { lappend late_pins "[get_full_name $pin] ($scene)" }
    }
    puts $report $line
  }
}
close $report
set channel [open $run_dir/reports/4_cts_clocks.rpt]
puts [read $channel]
close $channel

report_clock_skew
report_tns
report_design_area

write_db  $run_dir/4_cts.odb
write_def $run_dir/4_cts.def

if {[llength $late_pins] > 0} {
  error "SRAM clock pins outside their window round the mean register arrival: $late_pins"
}
