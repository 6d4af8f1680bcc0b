# ============================================================================
# pdn.tcl  Power grid of rails, met4 stripes and met5 straps
# ============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net vccd1 -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net vssd1 -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power vccd1 -ground vssd1

# ----------------------------------------------------------------------------
# Strap tracks
# ----------------------------------------------------------------------------
# The met5 straps lie on the chip's strap tracks, pairs 3.2 um wide at a
# 180 um pitch counted from the die origin, each strap centred on a met5
# track. They are the block's supply pins and carry most of the static drop,
# since they are fed only at their ends; the met4 stripes add little to it.
set strap_pitch   180.0
set strap_width     3.2
set strap_spacing   3.6
set strap_first    86.7

set strap_centres {}
for {set y $strap_first} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + $strap_pitch}]} {
  lappend strap_centres $y [expr {$y + $strap_width + $strap_spacing}]
}

# ----------------------------------------------------------------------------
# Stripe keep-outs
# ----------------------------------------------------------------------------
# Gaps inside a macro column that no strap pair crosses (the north and south
# strips and the channels of the west column) get no met4 stripes. Their rails
# are fed from the full-height stripes of the channels between columns, and
# the macro pins on met4 along those faces stay free.
set macro_columns [dict create]
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    dict lappend macro_columns [list [$box xMin] [$box xMax]] [$box yMin] [$box yMax]
  }
}

set stripe_keepouts {}
set met4 [$tech findLayer met4]
dict for {span faces} $macro_columns {
  lassign $span x_lo x_hi
  set edges [concat [$core yMin] [lsort -integer $faces] [$core yMax]]
  foreach {gap_lo gap_hi} $edges {
    set crossed 0
    foreach {power ground} $strap_centres {
      set low  [expr {round(($power - $strap_width / 2.0) * $dbu)}]
      set high [expr {round(($ground + $strap_width / 2.0) * $dbu)}]
      if {$low >= $gap_lo && $high <= $gap_hi} { set crossed 1 }
    }
    if {!$crossed && $gap_hi > $gap_lo} {
      lappend stripe_keepouts [odb::dbObstruction_create $block $met4 $x_lo $gap_lo $x_hi $gap_hi]
    }
  }
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Stripe pairs are centred in the channels between macro columns, which feed
# every rail in the strips and the west column. One pair sits in the west
# strip, and a regular set starts in the west channel at the pitch nearest
# 50 um that also centres a pair in the east channel.
set stripe_width   1.6
set stripe_spacing 1.7
set pair_width [expr {2 * $stripe_width + $stripe_spacing}]

set column_spans [lsort -index 0 -integer [dict keys $macro_columns]]
if {[llength $column_spans] != 3} {
  error "expected three macro columns, found [llength $column_spans]"
}
set channel_edges [list [$core xMin] [expr {[lindex $column_spans 0 0] - 10 * $dbu}] \
  [expr {[lindex $column_spans 0 1] + 10 * $dbu}] [expr {[lindex $column_spans 1 0] - 10 * $dbu}] \
  [expr {[lindex $column_spans 1 1] + 10 * $dbu}] [expr {[lindex $column_spans 2 0] - 10 * $dbu}]]
set channel_centres {}
foreach {left right} $channel_edges {
  if {($right - $left) / double($dbu) < $pair_width + 2.0} {
    error "a channel of [expr {($right - $left) / double($dbu)}] um has no room for a stripe pair"
  }
  lappend channel_centres [expr {($left + $right) / 2.0 / $dbu - [$core xMin] / double($dbu)}]
}
lassign $channel_centres west_centre first_centre second_centre
set stripe_pitch [expr {round(200.0 * ($second_centre - $first_centre)
  / round(($second_centre - $first_centre) / 50.0)) / 200.0}]

define_pdn_grid -name core -voltage_domains CORE -pins met5 -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $stripe_width -spacing $stripe_spacing \
  -pitch $stripe_pitch -number_of_straps 1 \
  -offset [expr {round(200.0 * ($west_centre - $pair_width / 2.0)) / 200.0}]
add_pdn_stripe -grid core -layer met4 -width $stripe_width -spacing $stripe_spacing \
  -pitch $stripe_pitch -offset [expr {round(200.0 * ($first_centre - $pair_width / 2.0)) / 200.0}]
add_pdn_stripe -grid core -layer met5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset [expr {$strap_first - [$core yMin] / double($dbu)}] \
  -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# Straps that cross an SRAM drop onto its met4 supply pins
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
  -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

foreach keepout $stripe_keepouts {
  odb::dbObstruction_destroy $keepout
}

# ----------------------------------------------------------------------------
# Straps off the chip's tracks
# ----------------------------------------------------------------------------
# The grid generator adds short met5 straps over strips whose rails it finds
# far from a via up. Those would lie off the chip's tracks, so they and their
# vias are removed. The rails under them stay joined through the channels,
# which the connectivity check below confirms.
proc on_strap_track {y_dbu} {
  foreach centre $::strap_centres {
    if {abs($y_dbu - round($centre * $::dbu)) <= round($::strap_width / 2.0 * $::dbu)} {
      return 1
    }
  }
  return 0
}

set removed 0
foreach net_name {vccd1 vssd1} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} { set via [$sbox getTechVia] }
        if {[[$via getTopLayer] getName] ne "met5"} { continue }
      } elseif {[[$sbox getTechLayer] getName] ne "met5"} {
        continue
      }
      if {![on_strap_track [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]} {
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
  }
}
foreach net_name {vccd1 vssd1} {
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {![on_strap_track [expr {([$box yMin] + [$box yMax]) / 2}]]} {
          odb::dbBox_destroy $box
          incr removed
        }
      }
    }
  }
}
puts "power grid: $removed met5 shapes and pins off the strap tracks removed"

check_power_grid -net vccd1 -floorplanning
check_power_grid -net vssd1 -floorplanning
