# ============================================================================
# route.tcl  Global route, antenna repair and detailed route
# ============================================================================

set flow_dir [file dirname [info script]]
set input_db $::env(RUN_DIR)/4_cts.odb
set ::clock_tree_built 1
source $flow_dir/setup.tcl

set block [ord::get_db_block]

source $flow_dir/scenes.tcl
source $flow_dir/route_close.tcl
source $flow_dir/spare_plan.tcl
source $flow_dir/patch_lanes.tcl
hold_patch_lanes $block

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# No capacity is held back on any layer. With a reserve of 0.15, 0.10, 0.05
# and 0.05 on met1 to met4 the global router put 95 gcell edges over the
# reduced capacity and sent a net of the north strip 1.3 mm round RB1, which
# broke the slew limit after detailed routing. Without it no edge is over its
# tracks and detailed routing closes as fast.
set_global_routing_layer_adjustment met1-met4 0.0

# Options that only the router in use takes come from the tool settings. The
# present one needs the option that keeps global routes on the tracks: without
# it the upper layers are routed off them, and this floorplan then lost 1.9 ns
# of setup and broke the slew or load limit on 87 pins.
set global_route_options {}
if {[info exists ::env(GLOBAL_ROUTE_ARGS)]} {
  set global_route_options $::env(GLOBAL_ROUTE_ARGS)
}

# A route with a few gcell edges over capacity goes on to detailed routing,
# which clears them: with the spare clusters in place the shorter outline's
# route ended one track over on one edge at the mouth of the west channel,
# and detailed routing then finished with no violation; with the response
# cluster added it ended 14 edges over, one track each, at the two ends of
# the west channel (run 025). More than twenty such edges stop the stage.
# A trial of revision 1.2 whose SRAM gates still had tree buffers behind them
# ended 33 edges over, at the corner above PI2 and at its south-west corner,
# and detailed routing closed them too; its layout ends 4 over (run 033).
# The router writes the report only when some edge is over.
set overflow_limit 20
set congestion_report $run_dir/reports/5_congestion.rpt
file delete -force $congestion_report
global_route {*}$global_route_options -allow_congestion -congestion_report_file $congestion_report
set overflow_edges 0
if {[file exists $congestion_report]} {
  set channel [open $congestion_report]
  set overflow_edges [regexp -all {violation type} [read $channel]]
  close $channel
}
puts "global route: $overflow_edges gcell edges over capacity"
if {$overflow_edges > $overflow_limit} {
  error "global route left $overflow_edges gcell edges over capacity, more than $overflow_limit"
}
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# Timing alone is repaired here. Electrical repair on global routes put about
# 700 buffers into the west strip beside RT, which the incremental route could
# not then fit. Limits are met after detailed routing without it, and the ECO
# stage repairs any that the extracted wires break.
#
# Options that only the router in use takes come from the tool settings. The
# present one's repair sizes every cell for slack before detailed routing
# unless it is held to the cells of failing paths, which added 7,000 um2 to
# a placement that already met timing.
set repair_options {}
if {[info exists ::env(REPAIR_ARGS)]} {
  set repair_options $::env(REPAIR_ARGS)
}
global_route -start_incremental
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.05 {*}$repair_options
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Besides diodes the repair uses jumpers and, on nets into the SRAMs' met4
# pins, where diodes alone cannot reach the ratio, buffers with an open
# output that add gate area to the net.
set diode_cell sky130_fd_sc_hd__diode_2
repair_antennas $diode_cell -iterations 5 -ratio_margin 30
check_placement

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $run_dir/reports/5_route_drc.rpt -verbose 1

# Nets rerouted by the detailed router can break the rules again, so antenna
# repair and routing are repeated until the check is clean, and detoured nets
# are routed again within their pins' box.
set drc_report $run_dir/reports/5_route_drc.rpt
close_route $drc_report $run_dir/reports/5_antennas.rpt
mend_detours $drc_report $run_dir/reports/5_antennas.rpt

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db  $run_dir/5_route.odb
write_def $run_dir/5_route.def

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------
# The kit's rules for maximum RC time the slow corner and those for minimum RC
# the fast one.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner rules} {slow max fast min} {
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $run_dir/5_route_$corner.spef
}
foreach corner {slow fast} {
  foreach scene [list $corner shift_$corner] {
    read_spef -corner $scene $run_dir/5_route_$corner.spef
  }
}

proc scene_slack {scene side} {
  set worst 1e9
  foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

set report [open $run_dir/reports/5_route_timing.rpt w]
puts $report [format "%-12s %12s %12s" scene setup_ns hold_ns]
foreach scene {slow fast shift_slow shift_fast} {
  puts $report [format "%-12s %12.3f %12.3f" $scene [scene_slack $scene max] [scene_slack $scene min]]
}
close $report
set channel [open $run_dir/reports/5_route_timing.rpt]
puts [read $channel]
close $channel

report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $run_dir/reports/5_route_limits.rpt
report_checks -path_delay max -group_path_count 5 -scenes slow >  $run_dir/reports/5_route_paths.rpt
report_checks -path_delay min -group_path_count 5 -scenes fast >> $run_dir/reports/5_route_paths.rpt
report_design_area
