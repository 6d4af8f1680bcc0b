# ============================================================================
# route_trial.tcl  Trial global route, west column overflow, read-data loads
# ============================================================================

set flow_dir [file dirname [info script]]
set input_db $::env(RUN_DIR)/3_place.odb
source $flow_dir/setup.tcl

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
global_route -allow_congestion
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Overflow by region
# ----------------------------------------------------------------------------
# Regions of the west column are the west strip and the gaps between its
# macros and the core edges, across the column and its side halos.
set west_macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} { lappend west_macros [list [[$inst getBBox] xMin] $inst] }
}
set columns [lsort -integer -unique [lmap entry $west_macros {lindex $entry 0}]]
set west_x [lindex $columns 0]
set centre_x [lindex $columns 1]
set east_x [lindex $columns 2]
foreach entry $west_macros {
  lassign $entry x inst
  if {$x == $centre_x} { set centre_right [expr {[[$inst getBBox] xMax] / $dbu}] }
}
set faces {}
foreach entry $west_macros {
  lassign $entry x inst
  if {$x == $west_x} {
    lappend faces [[$inst getBBox] yMin] [[$inst getBBox] yMax]
    set west_right [expr {[[$inst getBBox] xMax] / $dbu + 10.0}]
  }
}
set edges [concat [$core yMin] [lsort -integer $faces] [$core yMax]]
set region_names {south_strip channel_below_rt channel_above_rt north_strip}
set regions {}
foreach name $region_names {lo hi} $edges {
  lappend regions $name [list [expr {[$core xMin] / $dbu}] [expr {$lo / $dbu}] $west_right [expr {$hi / $dbu}]]
}
lappend regions west_strip [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
  [expr {$west_x / $dbu}] [expr {[$core yMax] / $dbu}]]
lappend regions west_column [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
  $west_right [expr {[$core yMax] / $dbu}]]
lappend regions west_channel [list [expr {$west_right - 10.0}] [expr {[$core yMin] / $dbu}] \
  [expr {$centre_x / $dbu}] [expr {[$core yMax] / $dbu}]]
lappend regions east_channel [list $centre_right [expr {[$core yMin] / $dbu}] \
  [expr {$east_x / $dbu}] [expr {[$core yMax] / $dbu}]]
lappend regions whole_die [list -1e9 -1e9 1e9 1e9]

foreach {name box} $regions {
  set cells($name) 0
  set total($name) 0
  set worst($name) 0
}

# Overflow is read from the routing grid: usage over capacity, summed over
# the signal layers of each gcell.
set grid   [$block getGCellGrid]
set tech   [[ord::get_db] getTech]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die    [$block getDieArea]
for {set i 0} {$i < [llength $grid_x]} {incr i} {
  set x_lo [lindex $grid_x $i]
  set x_hi [expr {$i + 1 < [llength $grid_x] ? [lindex $grid_x $i+1] : [$die xMax]}]
  set x [expr {($x_lo + $x_hi) / 2.0 / $dbu}]
  for {set j 0} {$j < [llength $grid_y]} {incr j} {
    set y_lo [lindex $grid_y $j]
    set y_hi [expr {$j + 1 < [llength $grid_y] ? [lindex $grid_y $j+1] : [$die yMax]}]
    set y [expr {($y_lo + $y_hi) / 2.0 / $dbu}]
    set overflow 0
    foreach layer_name {met1 met2 met3 met4} {
      set layer [$tech findLayer $layer_name]
      set excess [expr {[$grid getUsage $layer $i $j] - [$grid getCapacity $layer $i $j]}]
      if {$excess > 0} { set overflow [expr {$overflow + $excess}] }
    }
    if {$overflow <= 0} { continue }
    foreach {name box} $regions {
      lassign $box bx1 by1 bx2 by2
      if {$x >= $bx1 && $x <= $bx2 && $y >= $by1 && $y <= $by2} {
        incr cells($name)
        set total($name) [expr {$total($name) + $overflow}]
        set worst($name) [expr {max($worst($name), $overflow)}]
      }
    }
  }
}

set report [open $run_dir/reports/4_trial_route.txt w]
puts $report "Trial global route of [file tail $input_db]"
puts $report ""
puts $report [format "%-18s %-32s %10s %10s %8s" region "box (um)" "gcells" "overflow" "worst"]
foreach {name box} $regions {
  set shown [expr {$name eq "whole_die" ? "" : [format "%.0f %.0f %.0f %.0f" {*}$box]}]
  puts $report [format "%-18s %-32s %10d %10.0f %8.0f" $name $shown $cells($name) $total($name) $worst($name)]
}

# ----------------------------------------------------------------------------
# Read-data loads
# ----------------------------------------------------------------------------
# Each SRAM read pin may drive 27.56 fF, the limit in its Liberty view.
set dout_limit 27.56
set corner [sta::cmd_corner]
set loads {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match dout* [[$iterm getMTerm] getName]] || $net eq "NULL"} { continue }
    if {[$net getITermCount] < 2 && [$net getBTermCount] == 0} { continue }
    set sta_net [get_nets [$net getName]]
    set load [expr {1e15 * [$sta_net capacitance $corner max]}]
    lappend loads [list $load [$inst getName]/[[$iterm getMTerm] getName]]
  }
}
set loads [lsort -real -decreasing -index 0 $loads]
set over 0
foreach entry $loads {
  if {[lindex $entry 0] > $dout_limit} { incr over }
}
puts $report ""
puts $report [format "Read-data nets: %d, over %.2f fF: %d, largest %.2f fF (%s)" \
  [llength $loads] $dout_limit $over [lindex $loads 0 0] [lindex $loads 0 1]]
puts $report ""
puts $report [format "%-44s %10s" pin "load (fF)"]
foreach entry $loads {
  puts $report [format "%-44s %10.2f" [lindex $entry 1] [lindex $entry 0]]
}
close $report
set channel [open $run_dir/reports/4_trial_route.txt]
puts [join [lrange [split [read $channel] \n] 0 25] \n]
close $channel
