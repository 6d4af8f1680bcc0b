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
# Constraints behind the tree
# ----------------------------------------------------------------------------
read_modes
estimate_parasitics -placement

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
estimate_parasitics -placement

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

# Mean of the early and late rising arrival of a clock at a pin
proc clock_arrival {pin clock scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin] in scene $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

# The SRAM clock pins must arrive within 0.3 ns of the mean register arrival
# of clk at each corner.
set sram_clock_window 0.3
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
      if {abs($offset) > $sram_clock_window} { lappend late_pins "[get_full_name $pin] ($scene)" }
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
  error "SRAM clock pins more than $sram_clock_window ns from the mean register arrival: $late_pins"
}
