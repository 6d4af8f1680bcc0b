# ============================================================================
# place.tcl  Global placement, scan stitch, repair and legalization
# ============================================================================

set flow_dir [file dirname [info script]]
set input_db $::env(RUN_DIR)/2_scan.odb
source $flow_dir/setup.tcl

set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]

# First free site at or after x in a row, past the fixed cells in taken
proc free_site {row x width} {
  global taken
  lassign [$row getOrigin] origin y
  set step [[$row getSite] getWidth]
  set x [expr {$origin + round(double($x - $origin) / $step) * $step}]
  set row_end [[$row getBBox] xMax]
  set moved 1
  while {$moved} {
    set moved 0
    if {[dict exists $taken $y]} {
      foreach span [dict get $taken $y] {
        lassign $span lo hi
        if {$x < $hi && $x + $width > $lo} {
          set x [expr {$origin + (($hi - $origin + $step - 1) / $step) * $step}]
          set moved 1
        }
      }
    }
  }
  if {$x + $width > $row_end} { return "" }
  return $x
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
source $flow_dir/spares.tcl

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# A tie cell beside some cells breaks the kit's npc.2 rule, so it keeps one
# free site on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The target keeps every region of the corridor under the 65% limit after
# repair, which adds buffers to the cells placed here.
set placement_density 0.56

# The functional constraints hold scan_en low. It is freed through placement
# and repair so that its net, which reaches every flop, gets a buffer tree,
# and held again for the timing reports.
set scan_en_value [sta::pin_case_logic_value [sta::get_port_pin [get_ports scan_en]]]
if {$scan_en_value in {0 1}} {
  unset_case_analysis [get_ports scan_en]
}

global_placement -timing_driven -density $placement_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source $flow_dir/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Spare cells of the control port
# ----------------------------------------------------------------------------
source $flow_dir/spares_port.tcl

# ----------------------------------------------------------------------------
# Read-data buffers
# ----------------------------------------------------------------------------
# An SRAM read pin drives at most 27.6 fF, about 50 um of wire, but placement
# puts its register beside the logic it feeds. Each read pin that has a load
# gets a buffer on a free site of the first row outside its face, so that the
# pin's own net stays short whatever the later steps do with the rest of the
# path. The buffers stay fixed through repair and legalization, since the rows
# along the west column are few and fill with repair buffers.
set block [ord::get_db_block]
set buffer_cell sky130_fd_sc_hd__buf_4
set buffer_width [[[ord::get_db] findMaster $buffer_cell] getWidth]
set halo [expr {round(2 * $dbu)}]

set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![$inst isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set read_buffers {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} { continue }
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match dout* [[$iterm getMTerm] getName]] || $net eq "NULL"} { continue }
    if {[$net getITermCount] < 2 && [$net getBTermCount] == 0} { continue }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set below [expr {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]}]

    set row ""
    foreach candidate [$block getRows] {
      set box [$candidate getBBox]
      if {[$box xMin] > $pin_x - $buffer_width || [$box xMax] < $pin_x + $buffer_width} { continue }
      if {$below && [$box yMax] <= [$macro_box yMin] - $halo} {
        if {$row eq "" || [$box yMax] > [[$row getBBox] yMax]} { set row $candidate }
      } elseif {!$below && [$box yMin] >= [$macro_box yMax] + $halo} {
        if {$row eq "" || [$box yMin] < [[$row getBBox] yMin]} { set row $candidate }
      }
    }
    if {$row eq ""} {
      error "no row beside [$inst getName]/[[$iterm getMTerm] getName]"
    }
    set x [free_site $row [expr {$pin_x - $buffer_width / 2}] $buffer_width]
    if {$x eq ""} {
      error "no free site beside [$inst getName]/[[$iterm getMTerm] getName]"
    }
    set y [[$row getBBox] yMin]

    insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name read_buffer -net_name read_data
    set buffer ""
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getInst] getName] ne [$inst getName]} { set buffer [$load getInst] }
    }
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + $buffer_width}]]
    lappend read_buffers $buffer
  }
}
set_dont_touch [lmap buffer $read_buffers {$buffer getName}]
puts "read-data buffers: [llength $read_buffers]"

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement

unset_dont_touch [lmap buffer $read_buffers {$buffer getName}]
foreach buffer $read_buffers {
  $buffer setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
if {$scan_en_value in {0 1}} {
  set_case_analysis $scan_en_value [get_ports scan_en]
}
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $run_dir/reports/3_place_limits.rpt

write_db  $run_dir/3_place.odb
write_def $run_dir/3_place.def

source $flow_dir/check_place.tcl
