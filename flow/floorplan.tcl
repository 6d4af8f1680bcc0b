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

# The west column holds three macros and has gaps of its own. RB0 and RT
# stand at the same height in both outlines and RB1 follows the north edge,
# so the base outline's extra height goes to the upper channel.
set row_top(west_south)  [routing_cell_top \
  [expr {$core_lly + $outline(west_south_gap) + $macro_height}] up]
set row_top(west_middle) [routing_cell_top \
  [expr {$row_top(west_south) + $outline(lower_channel) + $macro_height}] up]
set row_top(west_north)  [routing_cell_top [expr {$core_ury - $outline(west_north_gap)}] down]
set upper_channel [expr {$row_top(west_north) - $macro_height - $row_top(west_middle)}]
if {$upper_channel < $outline(upper_channel) - 1e-6} {
  error [format "upper channel of the west column is %.2f um, under %.2f" \
    $upper_channel $outline(upper_channel)]
}

# RB1 is mirrored like RB0, so that its read data leave through the upper
# channel and not along the north gap to the west channel, whose north end
# carries the control-port wires.
#                slot  instance                   column  row          orientation
set macro_slots {
                 RB0   u_reorder*u_rb0*u_macro    west    west_south   MX
                 RT    u_phase*u_rt*u_macro       west    west_middle  R180
                 RB1   u_reorder*u_rb1*u_macro    west    west_north   MX
                 PI0   u_merge*u_pi0*u_macro      centre  south        R180
                 PI2   u_merge*u_pi2*u_macro      centre  north        MY
                 PI1   u_merge*u_pi1*u_macro      east    south        MX
                 PI3   u_merge*u_pi3*u_macro      east    north        R0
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
# The north end of the west channel stays open too, so that the control
# port's registers sit under the north pins rather than along the north strip
# of PI2.
set channel_limit 150.0
set core_middle [expr {($core_lly + $core_ury) / 2.0}]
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
      if {abs($x_lo - $column_x(centre)) < 0.01 && $y_lo > $core_middle} {
        set y_hi [expr {$y_hi - $outline(port_registers)}]
      }
      create_blockage -soft -region [list [expr {$x_hi + 10}] $y_lo [expr {$x_lo - 10}] $y_hi]
    }
  }
}

# The strips between the east column and the south and north core edges are
# kept from global placement too. The east column stands flush with the core's
# east edge, so logic there reaches the corridor only round a 417 um macro
# through the centre-east channel: in the shorter outline of run 020 eight
# such nets of about 450 um were routed over 1,800 um, and kept their slew
# violations through three ECO rounds.
set strip_x_lo [expr {$column_x(east) - 10.0}]
set south_row_bottom [expr {$row_top(south) - $macro_height}]
create_blockage -soft -region [list $strip_x_lo $core_lly $core_urx [expr {$south_row_bottom - 2}]]
create_blockage -soft -region [list $strip_x_lo [expr {$row_top(north) + 2}] $core_urx $core_ury]

# ----------------------------------------------------------------------------
# West column rows
# ----------------------------------------------------------------------------
# The gaps of the west column carry most of the wires between the west strip
# and the corridor, so their rows and met1 rails are cut away, leaving met1
# free for routing. Only the first row beyond the halo of each face with
# dout pins comes back after the taps, for the read-data buffers.
#
# The west strip keeps rows only beside RT and its two channels, between the
# write faces of RB0 and RB1, where the input register and the write logic
# go. The placer would otherwise spill corridor logic into the rest of the
# strip, whose wires then cross the west column.
proc read_face_edges {inst} {
  set box [$inst getBBox]
  set edges {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match dout* [[$iterm getMTerm] getName]] || $net eq "NULL"} { continue }
    if {[$net getITermCount] < 2 && [$net getBTermCount] == 0} { continue }
    set pin [$iterm getBBox]
    if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
      lappend edges [list [$box yMin] below]
    } else {
      lappend edges [list [$box yMax] above]
    }
  }
  return [lsort -unique $edges]
}

proc cut_row_span {row x_lo x_hi} {
  set block [$row getBlock]
  set site  [$row getSite]
  set step  [$site getWidth]
  lassign [$row getOrigin] x y
  set orient [$row getOrient]
  set name  [$row getName]
  set sites [$row getSiteCount]
  set left  [expr {max(0, ($x_lo - $x) / $step)}]
  set right [expr {min($sites, ($x_hi - $x + $step - 1) / $step)}]
  odb::dbRow_destroy $row
  if {$left > 0} {
    odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $left $step
  }
  if {$right < $sites} {
    odb::dbRow_create $block ${name}_east $site [expr {$x + $right * $step}] $y \
      $orient HORIZONTAL [expr {$sites - $right}] $step
  }
}

# The rows are cut on the site grid over the west column and its side halos
set core      [$block getCoreArea]
set site      [[lindex [$block getRows] 0] getSite]
set site_step [$site getWidth]
set row_step  [$site getHeight]
set halo_y    [expr {round(2 * $dbu)}]
set span_lo   [expr {[$core xMin] + (round(($column_x(west) - 10) * $dbu) - [$core xMin])
  / $site_step * $site_step}]
set span_hi   [expr {[$core xMin] + (round(($column_x(west) + $macro_width + 10) * $dbu)
  - [$core xMin] + $site_step - 1) / $site_step * $site_step}]

set gap_edges [list [$core yMin]]
set buffer_rows {}
foreach inst $placed_macros {
  if {[[$inst getBBox] xMin] != round($column_x(west) * $dbu)} { continue }
  lappend gap_edges [[$inst getBBox] yMin] [[$inst getBBox] yMax]
  foreach edge [read_face_edges $inst] {
    lassign $edge y side
    if {$side eq "below"} {
      set index [expr {($y - $halo_y - [$core yMin]) / $row_step - 1}]
    } else {
      set index [expr {($y + $halo_y - [$core yMin] + $row_step - 1) / $row_step}]
    }
    lappend buffer_rows $index
  }
}
lappend gap_edges [$core yMax]
set gap_edges [lsort -integer $gap_edges]

set band_low  [lindex $gap_edges 2]
set band_high [lindex $gap_edges end-2]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= $span_hi} { continue }
  if {[$box yMax] <= $band_low || [$box yMin] >= $band_high} {
    cut_row_span $row [$core xMin] $span_hi
    continue
  }
  foreach {gap_lo gap_hi} $gap_edges {
    if {[$box yMax] > $gap_lo && [$box yMin] < $gap_hi} {
      cut_row_span $row $span_lo $span_hi
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
tapcell -distance 14 -tapcell_master $tap_master

# The tap step removes row areas under about 14 um between a macro and the
# core edge, so the read-data rows of the west column are made here, each
# with a tap every 30 sites as in the other rows. A read row in a strip
# whose rows the west strip has no part of starts at the core's west edge,
# so that its rails cross the west strip's stripe pair as well as the west
# channel's: fed from the channel alone, 700 um of rail under RB0 dropped
# 3.5% at its west end in the shorter outline (run 023). In a gap between
# the west column's macros the west strip keeps its own row there.
set tap [[ord::get_db] findMaster $tap_master]
set tap_pitch [expr {30 * $site_step}]
set read_taps 0
foreach index [lsort -integer -unique $buffer_rows] {
  set y [expr {[$core yMin] + $index * $row_step}]
  set read_lo [$core xMin]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] < $span_lo} { set read_lo $span_lo }
  }
  set orient [expr {$index % 2 == 0 ? "R0" : "MX"}]
  set sites [expr {($span_hi - $read_lo) / $site_step}]
  odb::dbRow_create $block READ_ROW_$index $site $read_lo $y $orient HORIZONTAL $sites $site_step
  create_blockage -soft -region [list [expr {$read_lo / $dbu}] [expr {$y / $dbu}] \
    [expr {$span_hi / $dbu}] [expr {($y + $row_step) / $dbu}]]
  for {set x [expr {$read_lo + $tap_pitch / 2}]} {$x < $span_hi} {incr x $tap_pitch} {
    set inst [odb::dbInst_create $block $tap READ_ROW_TAP_${index}_$read_taps]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr read_taps
  }
}
puts "west column: [llength [lsort -unique $buffer_rows]] read-data rows, $read_taps taps"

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
set rt_centre [expr {$row_top(west_middle) - $macro_height / 2.0}]
set short_corridor_centre [expr {($row_top(south) + $short_north_top - $macro_height) / 2.0}]
set west_channel_centre [expr {$column_x(west) + $macro_width + $outline(west_channel) / 2.0}]

# Input stream: lane 0 south, lane 1 north, framing between them
set in_data   [bus_bits in_data 64]
set west_pins [concat [lrange $in_data 0 31] in_valid in_header [lrange $in_data 32 63]]
place_pin_row $west_pins met3 west \
  [pin_row_start $rt_centre [llength $west_pins] 2.72 0.68 0.34] 2.72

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
# The row ends at the east edge of the west channel, since the north strip of
# PI2 carries that macro's read data and has no room for control-port wires.
# Its west part lies over the north gap of the west column, whose only pins,
# the write port of RB1, are at its west end.
set north_end   [expr {$column_x(centre) - 10.0}]
set north_start [expr {floor(($north_end - ([llength $north_pins] - 1) * 0.92 - 0.23) / 0.46)
  * 0.46 + 0.23}]
place_pin_row $north_pins met2 north $north_start 0.92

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
