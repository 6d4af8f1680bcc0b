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
# An ECO's nets and cells, each named on a line of its file, are highlighted
foreach {variable group type} {MARK_NETS 0 Net MARK_CELLS 1 Inst} {
  if {![info exists ::env($variable)]} { continue }
  set channel [open $::env($variable)]
  foreach name [split [read $channel] \n] {
    if {$name ne ""} { select -type $type -name $name -highlight $group }
  }
  close $channel
}
save_image -resolution $::env(RESOLUTION) $::env(PNG_OUT)
