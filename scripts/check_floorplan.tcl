# ============================================================================
# check_floorplan.tcl  Placed design against the floorplan and scan targets
# ============================================================================

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/outline.tcl

set outline_name $::env(OUTLINE)
set placed_def   [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "$::env(RUN_DIR)/3_place.def"}]
set report_file  [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$::env(RUN_DIR)/reports/floorplan_check.txt"}]
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set sram_master  sky130_sram_2kbyte_1rw1r_32x512_8

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(VIEWS_DIR)/$sram_master.lef
read_def $placed_def

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
set density_limit    65.0
set region_size     100.0
set chain_count       8
set signal_top_layer met4
set aspect_range     {1.5 1.75}
set util_target      $outline(target_util,$outline_name)
set util_floor       [expr {$util_target - $outline(growth_allowance)}]
set util_ceiling     $util_target

# The final layout is held to its utilization target within one point, and
# its region density is only reported, since the density limit applies after
# global placement.
set check_stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
if {$check_stage eq "final"} {
  set util_floor   [expr {$util_target - 1.0}]
  set util_ceiling [expr {$util_target + 1.0}]
} elseif {$check_stage ne "placed"} {
  error "unknown check stage '$check_stage'"
}

set results {}
proc result {check value limit pass} {
  lappend ::results [list $check $value $limit [expr {$pass ? "pass" : "FAIL"}]]
}

proc box_area {x1 y1 x2 y2} {
  return [expr {max(0.0, $x2 - $x1) * max(0.0, $y2 - $y1)}]
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [box_area [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}] \
                   [expr {min($ax2, $bx2)}] [expr {min($ay2, $by2)}]]
}

proc microns {box} {
  return [list [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \
               [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]]
}

set core_box [microns $core]
lassign $core_box core_x1 core_y1 core_x2 core_y2

# ----------------------------------------------------------------------------
# Macros and their keep-outs
# ----------------------------------------------------------------------------
# The halo is 10 um on the side faces and 2 um on the faces with read data,
# in the macro's own frame.
set macros {}
set standard_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $sram_master} {
    lappend macros $inst
  } elseif {![$master isBlock] && ![string match *__fill_* [$master getName]]
            && ![string match *__decap_* [$master getName]]} {
    lappend standard_cells $inst
  }
}
result "macros of $sram_master" [llength $macros] 7 [expr {[llength $macros] == 7}]

set keepouts {}
set halo_faults 0
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    incr halo_faults
    continue
  }
  set halo_sides [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  if {$halo_sides ne [list [expr {round(10 * $dbu)}] [expr {round(2 * $dbu)}] \
                           [expr {round(10 * $dbu)}] [expr {round(2 * $dbu)}]]} {
    incr halo_faults
  }
  set box [microns [$inst getBBox]]
  lassign $box x1 y1 x2 y2
  lappend keepouts [list [expr {$x1 - 10}] [expr {$y1 - 2}] [expr {$x2 + 10}] [expr {$y2 + 2}]]
}
result "macro halos 10 um sides, 2 um read faces" "$halo_faults wrong" 0 [expr {$halo_faults == 0}]

set intruders 0
foreach inst $standard_cells {
  set cell_box [microns [$inst getBBox]]
  foreach keepout $keepouts {
    if {[overlap $cell_box $keepout] > 0} { incr intruders }
  }
}
result "cells inside macro halos" $intruders 0 [expr {$intruders == 0}]

# Channels: every gap under 150 um between facing macros has a soft blockage,
# but for the north end of the west channel, which is left to the control
# port's registers
set blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { lappend blockages [microns [$blockage getBBox]] }
}
set macro_columns [lsort -real -unique [lmap inst $macros {lindex [microns [$inst getBBox]] 0}]]
set channels 0
set open_channels 0
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} { continue }
    lassign [microns [$first getBBox]] ax1 ay1 ax2 ay2
    lassign [microns [$second getBBox]] bx1 by1 bx2 by2
    set x_lo [expr {max($ax1, $bx1)}]
    set x_hi [expr {min($ax2, $bx2)}]
    set y_lo [expr {max($ay1, $by1)}]
    set y_hi [expr {min($ay2, $by2)}]
    set channel {}
    if {$x_hi > $x_lo && $y_lo > $y_hi && $y_lo - $y_hi < 150} {
      set channel [list $x_lo [expr {$y_hi + 2}] $x_hi [expr {$y_lo - 2}]]
    } elseif {$y_hi > $y_lo && $x_lo > $x_hi && $x_lo - $x_hi < 150} {
      if {abs($x_lo - [lindex $macro_columns 1]) < 0.001 && $y_lo > ($core_y1 + $core_y2) / 2} {
        set y_hi [expr {$y_hi - $outline(port_registers)}]
      }
      set channel [list [expr {$x_hi + 10}] $y_lo [expr {$x_lo - 10}] $y_hi]
    }
    if {$channel eq ""} { continue }
    incr channels
    set covered 0.0
    foreach blockage $blockages {
      set covered [expr {$covered + [overlap $channel $blockage]}]
    }
    if {$covered < 0.95 * [box_area {*}$channel]} { incr open_channels }
  }
}
result "channels without soft blockage" "$open_channels of $channels" 0 \
  [expr {$open_channels == 0 && $channels > 0}]

# Every read pin with a load reaches all its loads within 50 um
set read_pins 0
set far_reads {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match dout* [[$iterm getMTerm] getName]] || $net eq "NULL"} { continue }
    if {[$net getITermCount] < 2 && [$net getBTermCount] == 0} { continue }
    incr read_pins
    set pin_box [$iterm getBBox]
    foreach load [$net getITerms] {
      if {$load eq $iterm} { continue }
      set load_box [$load getBBox]
      set distance [expr {(abs([$load_box xMin] - [$pin_box xMin])
                           + abs([$load_box yMin] - [$pin_box yMin])) / $dbu}]
      if {$distance > 50.0} {
        lappend far_reads "[$inst getName]/[[$iterm getMTerm] getName] [format %.0f $distance] um"
      }
    }
  }
}
result "read pins with a load beyond 50 um (of $read_pins)" \
  [expr {[llength $far_reads] == 0 ? 0 : "[llength $far_reads]: [lindex $far_reads 0]"}] 0 \
  [expr {[llength $far_reads] == 0 && $read_pins > 0}]

# ----------------------------------------------------------------------------
# Macro slots and orientations
# ----------------------------------------------------------------------------
# Columns and rows are ranked by position, so that a swapped or turned macro
# shows whatever the coordinates.
#               instance                  column  row  orientation
set expected_slots {
                u_reorder*u_rb0*u_macro   0       0    MX
                u_phase*u_rt*u_macro      0       1    R180
                u_reorder*u_rb1*u_macro   0       2    MX
                u_merge*u_pi0*u_macro     1       0    R180
                u_merge*u_pi2*u_macro     1       1    MY
                u_merge*u_pi1*u_macro     2       0    MX
                u_merge*u_pi3*u_macro     2       1    R0
}
set column_edges {}
foreach inst $macros {
  lappend column_edges [[$inst getBBox] xMin]
}
set column_edges [lsort -integer -unique $column_edges]
set slot_faults {}
foreach {pattern column row orientation} $expected_slots {
  set found {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    lappend slot_faults "$pattern found [llength $found] times"
    continue
  }
  set inst [lindex $found 0]
  set x [[$inst getBBox] xMin]
  set rows {}
  foreach other $macros {
    if {[[$other getBBox] xMin] == $x} { lappend rows [[$other getBBox] yMin] }
  }
  set actual_column [lsearch $column_edges $x]
  set actual_row [lsearch [lsort -integer $rows] [[$inst getBBox] yMin]]
  if {$actual_column != $column || $actual_row != $row} {
    lappend slot_faults "[$inst getName] in column $actual_column row $actual_row"
  }
  if {[$inst getOrient] ne $orientation} {
    lappend slot_faults "[$inst getName] is [$inst getOrient], not $orientation"
  }
  lassign [microns [$inst getBBox]] x1 y1 x2 y2
  if {$x1 < $core_x1 || $y1 < $core_y1 || $x2 > $core_x2 || $y2 > $core_y2} {
    lappend slot_faults "[$inst getName] leaves the core"
  }
}
if {[llength $column_edges] != 3} {
  lappend slot_faults "[llength $column_edges] macro columns"
}
result "macro slots and orientations" \
  [expr {[llength $slot_faults] == 0 ? "as planned" : [join $slot_faults "; "]}] \
  "as planned" [expr {[llength $slot_faults] == 0}]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
# Utilization counts placed standard cells, taps included, over the core less
# the macros and their halos.
set core_width  [expr {$core_x2 - $core_x1}]
set core_height [expr {$core_y2 - $core_y1}]
set aspect [expr {$core_width / $core_height}]
result "core aspect (width/height)" [format %.3f $aspect] "[lindex $aspect_range 0] to [lindex $aspect_range 1]" \
  [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}]

set reserved 0.0
foreach keepout $keepouts {
  set reserved [expr {$reserved + [overlap $keepout $core_box]}]
}
for {set i 0} {$i < [llength $keepouts]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $keepouts]} {incr j} {
    set reserved [expr {$reserved - [overlap [lindex $keepouts $i] [lindex $keepouts $j]]}]
  }
}
set free_area [expr {$core_width * $core_height - $reserved}]

set cell_area 0.0
set unplaced 0
foreach inst $standard_cells {
  if {![$inst isPlaced]} { incr unplaced }
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {100.0 * $cell_area / $free_area}]
result "unplaced standard cells" $unplaced 0 [expr {$unplaced == 0}]
result "free area (core less macros, halos) um2" [format %.0f $free_area] "" 1
result "standard cell area um2" [format %.0f $cell_area] "" 1
result "utilization of free area %" [format %.2f $utilization] \
  [format "%.1f to %.1f" $util_floor $util_ceiling] \
  [expr {$utilization >= $util_floor && $utilization <= $util_ceiling}]

# ----------------------------------------------------------------------------
# Region density in the corridor
# ----------------------------------------------------------------------------
# The corridor runs between the south and north macro rows, from the west
# column's halo to the core's east edge. Regions smaller than a quarter of a
# full one at the corridor's edges are left out.
set south_top [expr {-1e9}]
set north_bottom 1e9
set west_right 0.0
foreach inst $macros {
  lassign [microns [$inst getBBox]] x1 y1 x2 y2
  if {[[$inst getBBox] xMin] == [lindex $column_edges 0]} {
    set west_right [expr {max($west_right, $x2 + 10)}]
  } elseif {$y1 < ($core_y1 + $core_y2) / 2} {
    set south_top [expr {max($south_top, $y2 + 2)}]
  } else {
    set north_bottom [expr {min($north_bottom, $y1 - 2)}]
  }
}
set corridor [list $west_right $south_top $core_x2 $north_bottom]

set columns [expr {int(ceil(($core_x2 - $west_right) / $region_size))}]
set rows    [expr {int(ceil(($north_bottom - $south_top) / $region_size))}]
for {set c 0} {$c < $columns} {incr c} {
  for {set r 0} {$r < $rows} {incr r} {
    set region_area($c,$r) [overlap $corridor [list \
      [expr {$west_right + $c * $region_size}] [expr {$south_top + $r * $region_size}] \
      [expr {$west_right + ($c + 1) * $region_size}] [expr {$south_top + ($r + 1) * $region_size}]]]
    set region_cells($c,$r) 0.0
  }
}
foreach inst $standard_cells {
  set cell_box [microns [$inst getBBox]]
  lassign $cell_box x1 y1 x2 y2
  set c [expr {int(floor(($x1 - $west_right) / $region_size))}]
  set r [expr {int(floor(($y1 - $south_top) / $region_size))}]
  foreach dc {0 1} {
    foreach dr {0 1} {
      set cc [expr {$c + $dc}]
      set rr [expr {$r + $dr}]
      if {![info exists region_area($cc,$rr)]} { continue }
      set region [list \
        [expr {max($west_right + $cc * $region_size, $west_right)}] \
        [expr {max($south_top + $rr * $region_size, $south_top)}] \
        [expr {min($west_right + ($cc + 1) * $region_size, $core_x2)}] \
        [expr {min($south_top + ($rr + 1) * $region_size, $north_bottom)}]]
      set region_cells($cc,$rr) [expr {$region_cells($cc,$rr) + [overlap $cell_box $region]}]
    }
  }
}
set worst_density 0.0
set worst_region ""
set regions 0
foreach key [array names region_area] {
  if {$region_area($key) < 0.25 * $region_size * $region_size} { continue }
  incr regions
  set density [expr {100.0 * $region_cells($key) / $region_area($key)}]
  if {$density > $worst_density} {
    set worst_density $density
    lassign [split $key ,] c r
    set worst_region [format "(%.0f, %.0f)" \
      [expr {$west_right + $c * $region_size}] [expr {$south_top + $r * $region_size}]]
  }
}
if {$check_stage eq "final"} {
  result "worst corridor region density % of $regions" \
    [format "%.1f at %s" $worst_density $worst_region] "reported" [expr {$regions > 0}]
} else {
  result "worst corridor region density % of $regions" \
    [format "%.1f at %s" $worst_density $worst_region] $density_limit \
    [expr {$regions > 0 && $worst_density <= $density_limit}]
}

# ----------------------------------------------------------------------------
# Pin sides and layers
# ----------------------------------------------------------------------------
proc expected_side {name} {
  switch -glob -- $name {
    s_axi_aclk    { return south }
    s_axi_aresetn { return south }
    s_axi_*       { return north }
    in_*          { return west }
    out_*         { return east }
    scan_*        { return south }
    clk           { return south }
    rst_n         { return south }
  }
  return unknown
}

set signal_layers {met1 met2 met3 met4}
set pin_faults {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  incr pins
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend pin_faults "$name unplaced"
    continue
  }
  foreach box [[lindex $bpins 0] getBoxes] {
    lassign [microns $box] x1 y1 x2 y2
    set layer [[$box getTechLayer] getName]
    if {$layer ni $signal_layers} { lappend pin_faults "$name on $layer" }
    set side unknown
    if {$x1 <= [$die xMin] / $dbu + 0.01} { set side west }
    if {$x2 >= [$die xMax] / $dbu - 0.01} { set side east }
    if {$y1 <= [$die yMin] / $dbu + 0.01} { set side south }
    if {$y2 >= [$die yMax] / $dbu - 0.01} { set side north }
    if {$side ne [expected_side $name]} {
      lappend pin_faults "$name on $side, not [expected_side $name]"
    }
  }
}
result "ports off their side or layer (of $pins)" \
  [expr {[llength $pin_faults] == 0 ? 0 : [join [lrange $pin_faults 0 4] "; "]}] 0 \
  [expr {[llength $pin_faults] == 0 && $pins > 0}]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# No signal wire in the DEF may use a layer above met4 (before routing there
# are none), and every signal layer range that the flow sets must end at met4.
set high_nets 0
set routed_nets 0
set channel [open $placed_def]
set in_nets 0
set net_routed 0
set net_high 0
while {[gets $channel line] >= 0} {
  if {[regexp {^NETS } $line]} { set in_nets 1; continue }
  if {!$in_nets} { continue }
  if {[regexp {^END NETS} $line]} { break }
  if {[regexp {^\s*- } $line]} {
    set net_routed 0
    set net_high 0
  }
  if {[regexp {(ROUTED|FIXED|COVER|NEW) met\d} $line]} {
    if {!$net_routed} { incr routed_nets }
    set net_routed 1
  }
  if {[regexp {(ROUTED|FIXED|COVER|NEW) met5} $line] && !$net_high} {
    incr high_nets
    set net_high 1
  }
}
close $channel
result "signal nets with met5 wiring (of $routed_nets routed)" $high_nets 0 [expr {$high_nets == 0}]

set layer_settings {}
foreach script [glob $project_dir/flow/*.tcl] {
  set channel [open $script]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_routing_layers.*-signal\s+(\S+)} $line -> range]} {
      lappend layer_settings $range
    }
  }
  close $channel
}
set bad_settings {}
foreach range $layer_settings {
  if {[lindex [split $range -] end] ne $signal_top_layer} { lappend bad_settings $range }
}
result "flow signal layer ranges (of [llength $layer_settings])" \
  [expr {[llength $bad_settings] == 0 ? "to $signal_top_layer" : $bad_settings}] "to $signal_top_layer" \
  [expr {[llength $layer_settings] > 0 && [llength $bad_settings] == 0}]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is followed from its scan input through the scan data pins and
# flop outputs, past buffers and inverters, to its scan output. Repair may
# split a scan net with an inverter pair, so the inversions between two
# stages are counted and must be even.
source $project_dir/scripts/scan_trace.tcl

set chain_lengths {}
set chain_faults {}
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$index\] missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ending ""
  for {set step 0} {$step < 200000} {incr step} {
    lassign [next_stage $net] kind object inversions
    if {$kind ne "" && $inversions % 2} {
      lappend chain_faults "chain $index inverts before stage [expr {$length + 1}]"
    }
    if {$kind eq "flop"} {
      incr length
      set net [[$object findITerm Q] getNet]
    } elseif {$kind eq "port"} {
      set ending [$object getName]
      break
    } else {
      break
    }
    if {$net eq "NULL"} { break }
  }
  if {$ending ne "scan_out\[$index\]"} {
    lappend chain_faults "chain $index ends at '$ending' after $length flops"
  }
  lappend chain_lengths $length
}
set scan_flops 0
foreach inst $standard_cells {
  if {[$inst findITerm SCD] ne "NULL"} { incr scan_flops }
}
set chained 0
foreach length $chain_lengths { incr chained $length }
if {$chained != $scan_flops} {
  lappend chain_faults "$chained of $scan_flops scan flops on chains"
}
result "scan chains" [llength $chain_lengths] $chain_count \
  [expr {[llength $chain_lengths] == $chain_count && [llength $chain_faults] == 0}]
result "scan chain lengths" [join $chain_lengths " "] "" [expr {[llength $chain_faults] == 0}]
foreach fault $chain_faults {
  puts "scan: $fault"
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Each cluster holds the planned kinds and counts, a diode for each spare and
# one tie cell, whose low output reaches no cell outside the cluster. In the
# base layers every spare is free (spare_free), and after an ECO
# (SPARE_USE=any) the free ones are counted. Every row point, sampled every
# 10 um, lies within the planned reach of a cluster's tie cell where a
# cluster may stand, and within a wider bound elsewhere.
source $project_dir/flow/spare_plan.tcl
set spare_use [expr {[info exists ::env(SPARE_USE)] ? $::env(SPARE_USE) : "none"}]
if {$spare_use ni {none any}} {
  error "SPARE_USE must be none or any, not '$spare_use'"
}

set expected_kinds [dict create]
set spares_per_cluster 0
foreach {kind count} $spare_kinds {
  dict set expected_kinds sky130_fd_sc_hd__$kind $count
  incr spares_per_cluster $count
}
dict set expected_kinds $spare_output_master $spares_per_cluster
set cluster_kinds [dict create]
set cluster_points [dict create]
set spare_faults {}
set spare_area 0.0
set spares_free 0
set spares_total 0
foreach inst [$block getInsts] {
  set cluster [spare_cluster_of [$inst getName]]
  if {$cluster eq ""} { continue }
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq $spare_tie_master} {
    lassign [$inst getLocation] x y
    dict set cluster_points $cluster [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    continue
  }
  dict incr cluster_kinds "$cluster [$master getName]"
  if {[$master getName] eq $spare_output_master} { continue }
  incr spares_total
  if {[spare_free $inst]} {
    incr spares_free
  } elseif {$spare_use eq "none"} {
    lappend spare_faults "[$inst getName] is not free"
  }
}
foreach cluster [dict keys $cluster_points] {
  dict for {master count} $expected_kinds {
    set count [spare_kind_count $cluster $count]
    set found [expr {[dict exists $cluster_kinds "$cluster $master"] ? [dict get $cluster_kinds "$cluster $master"] : 0}]
    if {$found != $count} {
      lappend spare_faults "$cluster has $found of $count $master"
    }
  }
  set tie_net [$block findNet ${cluster}_low]
  if {$tie_net eq "NULL"} {
    lappend spare_faults "$cluster has no tie net"
    continue
  }
  foreach iterm [$tie_net getITerms] {
    set owner [[$iterm getInst] getName]
    if {![string match ${cluster}_* $owner]} {
      lappend spare_faults "${cluster}_low reaches $owner"
    }
  }
}

set row_need [spare_row_need]
set spare_keepouts [spare_keepouts $block]
set reach(wide) 0.0
set reach(narrow) 0.0
set farthest(wide) ""
set farthest(narrow) ""
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set x_lo [expr {[$box xMin] / $dbu}]
  set x_hi [expr {[$box xMax] / $dbu}]
  for {set x $x_lo} {$x <= $x_hi + 1e-6} {set x [expr {min($x + 10.0, max($x_hi, $x + 1e-3))}]} {
    set kind narrow
    set start [expr {round($x * $dbu)}]
    foreach offset [list 0 [expr {-$row_need}]] {
      if {[spare_start_allowed $row [expr {$start + $offset}] $spare_keepouts $row_need]} { set kind wide }
    }
    set nearest 1e30
    foreach point [dict values $cluster_points] {
      lassign $point cx cy
      set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
    }
    if {$nearest > $reach($kind)} {
      set reach($kind) $nearest
      set farthest($kind) [format "%.1f %.1f" $x $y]
    }
    if {$x >= $x_hi} { break }
  }
}
result "spare clusters" [dict size $cluster_points] "" [expr {[dict size $cluster_points] > 0}]
result "spare cells and ties um2" [format %.0f $spare_area] "" 1
result "spare cluster contents and ties" [llength $spare_faults] 0 [expr {[llength $spare_faults] == 0}]
result "free spares" "$spares_free of $spares_total" "" 1
result "farthest row point from a cluster um" [format "%.1f at %s" $reach(wide) $farthest(wide)] \
  [format "%.0f" $spare_reach] [expr {$reach(wide) <= $spare_reach}]
result "same, where no cluster may stand um" [format "%.1f at %s" $reach(narrow) $farthest(narrow)] \
  [format "%.0f" $spare_reach_narrow] [expr {$reach(narrow) <= $spare_reach_narrow}]
foreach fault [lrange $spare_faults 0 19] {
  puts "spares: $fault"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set failed 0
set lines [list "Floorplan check of [file tail $placed_def], outline $outline_name" ""]
lappend lines [format "%-48s %-28s %-14s %s" Check Value Limit Result]
lappend lines [string repeat - 98]
foreach entry $results {
  lassign $entry check value limit status
  lappend lines [format "%-48s %-28s %-14s %s" $check $value $limit $status]
  if {$status eq "FAIL"} { incr failed }
}
lappend lines "" [expr {$failed == 0 ? "floorplan check passed" : "floorplan check FAILED: $failed items"}]

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {$failed == 0 ? 0 : 1}]
