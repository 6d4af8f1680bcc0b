# ============================================================================
# layout_picture.tcl  Picture of a layout from its DEF
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(VIEWS_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_def $::env(DEF_IN)

# Instances and routing only, so that the macros and the corridor show at a
# small size
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/met5" visible true
gui::set_display_controls "Layers/met4" visible true
# An ECO's cells, each named on a line of MARK_CELLS, are marked by squares on
# met5 in a net of the picture's own, since the picture is drawn without the
# selection tools
if {[info exists ::env(MARK_CELLS)]} {
  set block [ord::get_db_block]
  set met5 [[[ord::get_db] getTech] findLayer met5]
  set marks [odb::dbSWire_create [odb::dbNet_create $block picture_marks] ROUTED]
  set half [expr {8 * [$block getDbUnitsPerMicron]}]
  set channel [open $::env(MARK_CELLS)]
  set marked 0
  foreach name [split [read $channel] \n] {
    if {$name eq ""} { continue }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "marked cell $name is not in the layout"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    odb::dbSBox_create $marks $met5 [expr {$x - $half}] [expr {$y - $half}] \
      [expr {$x + $half}] [expr {$y + $half}] STRIPE
    incr marked
  }
  close $channel
  puts "picture: $marked cells marked"
}
save_image -resolution $::env(RESOLUTION) $::env(PNG_OUT)
