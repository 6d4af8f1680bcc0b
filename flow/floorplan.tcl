# ============================================================================
# floorplan.tcl  Outline, macros, pins, taps and power grid
# ============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl
source $flow_dir/outline.tcl

set outline_name $::env(OUTLINE)
if {$outline_name ni {base short}} {
  error "OUTLINE must be base or short, not '$outline_name'"
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set core_llx      $outline(margin_x)
set core_lly      $outline(margin_y)
set core_urx      [expr {$core_llx + $outline(core_width)}]
set base_core_ury [expr {$core_lly + $outline(core_height)}]
set north_drop    [expr {$outline_name eq "short" ? $outline(short_strip) : 0.0}]
set core_ury      [expr {$base_core_ury - $north_drop}]
set die_urx       [expr {$core_urx + $outline(margin_x)}]
set die_ury       [expr {$core_ury + $outline(margin_y)}]

initialize_floorplan -site unithd \
  -die_area  [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/make_tracks.tcl
set_routing_layers -signal met1-met4 -clock met3-met4

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Macro slots
# ----------------------------------------------------------------------------
# Each macro's top edge is put 0.8 um above a boundary of the 6.9 um global
# routing cells, an offset known to route cleanly past the top pins of these
# SRAMs.
proc routing_cell_top {y rounding} {
  set cells [expr {($y - 0.8) / 6.9}]
  if {$rounding eq "up"} {
    set cells [expr {ceil($cells - 1e-6)}]
  } else {
    set cells [expr {floor($cells + 1e-6)}]
  }
  return [expr {round(($cells * 6.9 + 0.8) * 1000) / 1000.0}]
}

set sram [[ord::get_db] findMaster $sram_master]
set macro_width  [expr {[$sram getWidth] / double($dbu)}]
set macro_height [expr {[$sram getHeight] / double($dbu)}]

set column_x(west)   [expr {$core_llx + $outline(west_strip)}]
set column_x(centre) [expr {$column_x(west) + $macro_width + $outline(west_channel)}]
set column_x(east)   [expr {$core_urx - $macro_width}]

set row_top(south)  [routing_cell_top \
  [expr {$core_lly + $outline(south_strip) + $macro_height}] up]
set row_top(north)  [routing_cell_top [expr {$core_ury - $outline(north_strip)}] down]
# The channel below RT holds its read buffers, so it gets the larger share
set row_top(middle) [routing_cell_top \
  [expr {($row_top(south) + $row_top(north)) / 2.0}] up]

#                slot  instance                   column  row     orientation
set macro_slots {
                 RB0   u_reorder*u_rb0*u_macro    west    south   MX
                 RT    u_phase*u_rt*u_macro       west    middle  R180
                 RB1   u_reorder*u_rb1*u_macro    west    north   R0
                 PI0   u_merge*u_pi0*u_macro      centre  south   R180
                 PI2   u_merge*u_pi2*u_macro      centre  north   MY
                 PI1   u_merge*u_pi1*u_macro      east    south   MX
                 PI3   u_merge*u_pi3*u_macro      east    north   R0
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend macros $inst
  }
}
if {[llength $macros] != 7} {
  error "expected 7 instances of $sram_master, found [llength $macros]"
}

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------
# Halos are 10 um on the side faces, which carry the met3 control pins, and
# 2 um on the top and bottom faces, which carry the read data. Rows reach to
# within 2 um of those faces so that every read bit is buffered next to its
# pin.
set placed_macros {}
foreach {slot pattern column row orientation} $macro_slots {
  set matches {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "slot $slot: [llength $matches] instances match $pattern"
  }
  set inst [lindex $matches 0]
  set x $column_x($column)
  set y [expr {$row_top($row) - $macro_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [expr {10 * $dbu}] [expr {2 * $dbu}] \
    [expr {10 * $dbu}] [expr {2 * $dbu}]
  lappend placed_macros $inst
  puts [format "macro %-4s %-26s %-5s at %9.3f %9.3f" \
    $slot [$inst getName] $orientation $x $y]
}

# ----------------------------------------------------------------------------
# Channel blockages
# ----------------------------------------------------------------------------
# Soft blockages keep global placement out of the channels between facing
# macros, whose mouths carry the read data and write ports. Buffers and
# legalization may still use them. The corridor is far wider and stays open.
set channel_limit 150.0
foreach first $placed_macros {
  foreach second $placed_macros {
    if {[string compare [$first getName] [$second getName]] >= 0} { continue }
    set a [$first getBBox]
    set b [$second getBBox]
    set x_lo [expr {max([$a xMin], [$b xMin]) / double($dbu)}]
    set x_hi [expr {min([$a xMax], [$b xMax]) / double($dbu)}]
    set y_lo [expr {max([$a yMin], [$b yMin]) / double($dbu)}]
    set y_hi [expr {min([$a yMax], [$b yMax]) / double($dbu)}]
    if {$x_hi > $x_lo && $y_lo - $y_hi > 0 && $y_lo - $y_hi < $channel_limit} {
      create_blockage -soft -region [list $x_lo [expr {$y_hi + 2}] $x_hi [expr {$y_lo - 2}]]
    } elseif {$y_hi > $y_lo && $x_lo - $x_hi > 0 && $x_lo - $x_hi < $channel_limit} {
      create_blockage -soft -region [list [expr {$x_hi + 10}] $y_lo [expr {$x_lo - 10}] $y_hi]
    }
  }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# West, east and south pins take their places from the shorter outline's
# geometry, so that both outlines put them in exactly the same places. North
# pins keep their x positions and follow the top edge.
proc place_pin_row {ports layer edge start step} {
  global die_urx die_ury
  set position $start
  foreach port $ports {
    switch $edge {
      west  { set location [list 0.0 $position] }
      east  { set location [list $die_urx $position] }
      south { set location [list $position 0.0] }
      north { set location [list $position $die_ury] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc bus_bits {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# first pin of a row centred on a line, put on a track
proc pin_row_start {centre count step pitch offset} {
  set start [expr {$centre - ($count - 1) * $step / 2.0}]
  return [expr {round(($start - $offset) / $pitch) * $pitch + $offset}]
}

set short_north_top [routing_cell_top \
  [expr {$base_core_ury - $outline(short_strip) - $outline(north_strip)}] down]
set short_rt_centre [expr {[routing_cell_top \
  [expr {($row_top(south) + $short_north_top) / 2.0}] up] - $macro_height / 2.0}]
set short_corridor_centre [expr {($row_top(south) + $short_north_top - $macro_height) / 2.0}]
set west_channel_centre [expr {$column_x(west) + $macro_width + $outline(west_channel) / 2.0}]

# Input stream: lane 0 south, lane 1 north, framing between them
set in_data   [bus_bits in_data 64]
set west_pins [concat [lrange $in_data 0 31] in_valid in_header [lrange $in_data 32 63]]
place_pin_row $west_pins met3 west \
  [pin_row_start $short_rt_centre [llength $west_pins] 2.72 0.68 0.34] 2.72

# Output stream, the same order along the corridor
set out_data  [bus_bits out_data 64]
set east_pins [concat [lrange $out_data 0 31] out_valid out_header [lrange $out_data 32 63]]
place_pin_row $east_pins met3 east \
  [pin_row_start $short_corridor_centre [llength $east_pins] 2.72 0.68 0.34] 2.72

# Clocks, resets and test at the foot of the west channel, clock in the middle
set south_pins [concat [bus_bits scan_in 8] scan_en rst_n clk s_axi_aclk \
  s_axi_aresetn scan_mode [bus_bits scan_out 8]]
place_pin_row $south_pins met2 south \
  [pin_row_start $west_channel_centre [llength $south_pins] 1.84 0.46 0.23] 1.84

# Control port in channel order: write address, write data, write response,
# read address, read data
set north_pins [concat \
  s_axi_awvalid s_axi_awready [bus_bits s_axi_awaddr 12] \
  s_axi_wvalid s_axi_wready [bus_bits s_axi_wdata 32] [bus_bits s_axi_wstrb 4] \
  s_axi_bvalid s_axi_bready [bus_bits s_axi_bresp 2] \
  s_axi_arvalid s_axi_arready [bus_bits s_axi_araddr 12] \
  s_axi_rvalid s_axi_rready [bus_bits s_axi_rdata 32] [bus_bits s_axi_rresp 2]]
place_pin_row $north_pins met2 north \
  [pin_row_start $west_channel_centre [llength $north_pins] 0.92 0.46 0.23] 0.92

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  if {[llength [$bterm getBPins]] == 0} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: $unplaced"
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source $flow_dir/pdn.tcl

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
report_design_area
write_db  $run_dir/1_floorplan.odb
write_def $run_dir/1_floorplan.def
