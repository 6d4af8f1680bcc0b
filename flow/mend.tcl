# ============================================================================
# mend.tcl  Long signal nets of two or three pins routed again in their box
# ============================================================================

# The rule of route_close.tcl takes a net as detoured only beyond twice its
# pins' half perimeter plus 200 um, which leaves the Steiner trees of nets
# with many pins alone. A net of two or three pins has a shortest tree as
# long as that half perimeter, and in the shorter outline the repair rounds
# left five of them 1.58 to 1.73 mm long for 745 to 852 um: the global router
# led them north round the west column, and each round's buffers went the
# same way. Four drove their loads over the slew limit at the slow corner
# (up to 0.79 ns against 0.5). This last stage routes each such net again,
# by the detailed router alone within its pins' box, when its wire is at
# least 300 um and over 1.3 times its half perimeter plus 100 um. Clock nets
# are left as the tree and its repair made them. A layout with no such net
# passes its database on unchanged, byte for byte.

set flow_dir [file dirname [info script]]
set input_db $::env(RUN_DIR)/5_eco.odb
set ::clock_tree_built 1
source $flow_dir/setup.tcl
source $flow_dir/scenes.tcl
source $flow_dir/route_close.tcl

# Wire length and pins' half perimeter of a net in um, or nothing for a net
# without wire or pins
proc wire_and_span {net dbu} {
  set wire [$net getWire]
  set box [pin_box $net]
  if {$wire eq "NULL" || $box eq ""} { return {} }
  lassign $box x1 y1 x2 y2
  return [list [expr {double([$wire getLength]) / $dbu}] [expr {double($x2 - $x1 + $y2 - $y1) / $dbu}]]
}

proc long_short_nets {} {
  set block [ord::get_db_block]
  set found {}
  foreach net [$block getNets] {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || $pins > 3} { continue }
    set figures [wire_and_span $net [$block getDbUnitsPerMicron]]
    if {$figures eq ""} { continue }
    lassign $figures length span
    if {$length >= 300 && $length > 1.3 * $span + 100} {
      puts [format "long net %s: %.1f um of wire for a half perimeter of %.1f um" [$net getName] $length $span]
      lappend found $net
    }
  }
  return $found
}

set nets [long_short_nets]
if {[llength $nets] == 0} {
  puts "mend: no long net of two or three pins"
  foreach suffix {.odb .def _slow.spef _fast.spef} {
    file copy -force $run_dir/5_eco$suffix $run_dir/5_mend$suffix
  }
  exit
}

set block [ord::get_db_block]

# The closing rounds route the nets of leftover violations again from the
# global route, which can lead a mended net round again (two of ten in the
# shorter outline). Such a net is routed once more within a wider box.
set drc_report $run_dir/reports/5_mend_drc.rpt
set antenna_report $run_dir/reports/5_mend_antennas.rpt
foreach margin {15 40 80} {
  puts "mend: [llength $nets] nets routed again within their pins' box and $margin um"
  route_within_pins $nets $margin
  detailed_route -output_drc $drc_report -verbose 1
  close_route $drc_report $antenna_report
  set nets [long_short_nets]
  if {[llength $nets] == 0} { break }
}
# A net still long within its box and 80 um round it goes round a macro
# that stands inside the box (two nets of the shorter outline: 1,074 and
# 976 um for 468 and 670 um, where the global route had taken 1,573 and
# 1,068). It keeps that route, and sign-off judges its slew like any other.
foreach net $nets {
  lassign [wire_and_span $net [$block getDbUnitsPerMicron]] length span
  puts [format "mend: %s stays at %.1f um round a macro in its box (half perimeter %.1f um)" \
    [$net getName] $length $span]
}

write_db  $run_dir/5_mend.odb
write_def $run_dir/5_mend.def

# Extracted wires, each corner's read into both modes' scenes, and the limits
# and paths after the stage
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach corner {slow fast} {
  set rules [dict get {slow max fast min} $corner]
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
  set spef $run_dir/5_mend_$corner.spef
  write_spef $spef
  read_spef -corner $corner $spef
  read_spef -corner shift_$corner $spef
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $run_dir/reports/5_mend_limits.rpt
set paths $run_dir/reports/5_mend_paths.rpt
report_checks -path_delay max -group_path_count 5 -scenes slow >  $paths
report_checks -path_delay min -group_path_count 5 -scenes fast >> $paths
