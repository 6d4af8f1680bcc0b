# ============================================================================
# layout_summary.tcl  Outline, supply straps, pins and scan chains
# ============================================================================

set project_dir  [file dirname [file dirname [file normalize [info script]]]]
set layout       $::env(LAYOUT)
set report_file  $::env(SUMMARY_REPORT)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set sram_master  sky130_sram_2kbyte_1rw1r_32x512_8
set chain_count  8

if {![file readable $layout]} { error "cannot read $layout" }
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
  read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
  read_lef $::env(VIEWS_DIR)/$sram_master.lef
  read_def $layout
}

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set faults {}
set lines [list "Layout summary of [file tail $layout]" ""]

proc um {value} {
  return [format %.2f [expr {$value / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
lappend lines [format "%-6s %9s %9s %9s %9s %9s %9s" area x1 y1 x2 y2 width height]
foreach {name box} [list die $die core $core] {
  lappend lines [format "%-6s %9s %9s %9s %9s %9s %9s" $name \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
    [um [$box dx]] [um [$box dy]]]
}
lappend lines ""

# ----------------------------------------------------------------------------
# Supply straps
# ----------------------------------------------------------------------------
# Each met5 strap of the supply pins is listed once, by its centre line, with
# the x span of all its shapes.
set straps {}
foreach net_name {vccd1 vssd1} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    lappend faults "no supply pin $net_name"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ne "met5"} {
        lappend faults "supply pin $net_name has a shape on $layer"
        continue
      }
      set key [list $net_name [expr {[$box yMin] + [$box yMax]}] [$box dy]]
      if {[dict exists $straps $key]} {
        lassign [dict get $straps $key] x1 x2
        dict set straps $key [list [expr {min($x1, [$box xMin])}] [expr {max($x2, [$box xMax])}]]
      } else {
        dict set straps $key [list [$box xMin] [$box xMax]]
      }
    }
  }
}
foreach net_name {vccd1 vssd1} {
  set count($net_name) 0
}
lappend lines [format "%-6s %9s %7s %9s %9s" strap y_centre width x_from x_to]
foreach key [lsort -integer -index 1 [dict keys $straps]] {
  lassign $key net_name doubled_y width
  lassign [dict get $straps $key] x1 x2
  incr count($net_name)
  lappend lines [format "%-6s %9s %7s %9s %9s" $net_name [um [expr {$doubled_y / 2.0}]] \
    [um $width] [um $x1] [um $x2]]
  if {$x1 != [$die xMin] || $x2 != [$die xMax]} {
    lappend faults "$net_name strap at [um [expr {$doubled_y / 2.0}]] does not span the die"
  }
}
foreach net_name {vccd1 vssd1} {
  if {$count($net_name) == 0} { lappend faults "no met5 strap of $net_name" }
}
lappend lines ""

# ----------------------------------------------------------------------------
# Signal pins by side
# ----------------------------------------------------------------------------
foreach side {west east south north} {
  set pins($side) 0
  set layers($side) {}
  set along($side) {}
  set across($side) {}
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    lappend faults "pin [$bterm getName] is not one shape"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    lappend faults "pin [$bterm getName] is off the die edge"
    continue
  }
  incr pins($side)
  set layer [[$box getTechLayer] getName]
  if {$layer ni $layers($side)} { lappend layers($side) $layer }
  if {$side in {west east}} {
    lappend along($side) [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend across($side) [$box xMin] [$box xMax]
  } else {
    lappend along($side) [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend across($side) [$box yMin] [$box yMax]
  }
}
lappend lines [format "%-6s %5s %-10s %-22s %s" side pins layers "centres from, to" "shapes across the edge"]
foreach side {west east south north} {
  if {$pins($side) == 0} {
    lappend lines [format "%-6s %5d" $side 0]
    continue
  }
  set axis [expr {$side in {west east} ? "y" : "x"}]
  set cross [expr {$side in {west east} ? "x" : "y"}]
  lappend lines [format "%-6s %5d %-10s %-22s %s" $side $pins($side) [join [lsort $layers($side)] ,] \
    "$axis [um [tcl::mathfunc::min {*}$along($side)]], [um [tcl::mathfunc::max {*}$along($side)]]" \
    "$cross [um [tcl::mathfunc::min {*}$across($side)]] to [um [tcl::mathfunc::max {*}$across($side)]]"]
}
lappend lines ""

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain runs from scan_in[i] to scan_out[i] and stays in one clock
# domain. An even number of inverters between two stages is allowed.
source $project_dir/scripts/scan_trace.tcl

proc pin_place {bterm} {
  set box [$bterm getBBox]
  return "([um [expr {([$box xMin] + [$box xMax]) / 2}]], [um [expr {([$box yMin] + [$box yMax]) / 2}]])"
}

set chained 0
lappend lines [format "%-6s %-7s %7s  %-12s %-20s %-12s %s" chain domain length \
  scan_in at scan_out at]
for {set index 0} {$index < $chain_count} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend faults "scan_in\[$index\] missing"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set domains {}
  set ending ""
  while {$length <= 100000} {
    lassign [next_stage $net] kind object inversions
    if {$kind ne "" && $inversions % 2} {
      lappend faults "chain $index inverts before stage [expr {$length + 1}]"
    }
    if {$kind eq "flop"} {
      incr length
      set domain [clock_domain $object]
      if {$domain eq ""} {
        lappend faults "chain $index: clock of [$object getName] is in neither domain"
      } elseif {$domain ni $domains} {
        lappend domains $domain
      }
      set net [[$object findITerm Q] getNet]
      if {$net eq "NULL"} { break }
    } else {
      if {$kind eq "port"} { set ending $object }
      break
    }
  }
  incr chained $length
  if {$ending eq "" || [$ending getName] ne "scan_out\[$index\]"} {
    lappend faults "chain $index ends at '[expr {$ending eq "" ? "" : [$ending getName]}]' after $length flops"
    continue
  }
  if {[llength $domains] != 1} {
    lappend faults "chain $index spans the domains '$domains'"
  }
  lappend lines [format "%-6d %-7s %7d  %-12s %-20s %-12s %s" $index [join $domains ,] $length \
    [$scan_in getName] [pin_place $scan_in] [$ending getName] [pin_place $ending]]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} { incr scan_flops }
}
if {$chained != $scan_flops} {
  lappend faults "$chained of $scan_flops scan flops on chains"
}
lappend lines [format "%-6s %-7s %7d" total "" $chained]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
lappend lines ""
foreach fault $faults {
  lappend lines "FAULT $fault"
}
lappend lines [expr {[llength $faults] == 0 ? "layout summary complete" : "layout summary FAILED: [llength $faults] faults"}]

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {[llength $faults] == 0 ? 0 : 1}]
