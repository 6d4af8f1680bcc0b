# ============================================================================
# place.tcl  Global placement, scan stitch, repair and legalization
# ============================================================================

set flow_dir [file dirname [info script]]
set input_db $::env(RUN_DIR)/2_scan.odb
source $flow_dir/setup.tcl

set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]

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
# Read-data buffers
# ----------------------------------------------------------------------------
# An SRAM read pin drives at most 27.6 fF, about 50 um of wire, but placement
# puts its register beside the logic it feeds. Each read pin that has a load
# gets a buffer in the first row outside its face, so that the pin's own net
# stays short whatever the later steps do with the rest of the path.
set block [ord::get_db_block]
set row_height 2.72
set read_buffers 0
foreach inst [$block getInsts] {
  if {![$inst isBlock]} { continue }
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match dout* [[$iterm getMTerm] getName]] || $net eq "NULL"} { continue }
    if {[$net getITermCount] < 2 && [$net getBTermCount] == 0} { continue }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
    if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
      set y [expr {[$macro_box yMin] / $dbu - 2.0 - $row_height / 2.0}]
    } else {
      set y [expr {[$macro_box yMax] / $dbu + 2.0 + $row_height / 2.0}]
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] \
      -location [list $x $y] -buffer_name read_buffer -net_name read_data
    incr read_buffers
  }
}
puts "read-data buffers: $read_buffers"

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement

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
