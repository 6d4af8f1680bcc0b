# ============================================================================
# check_views.tcl  Hand-off views of one outline loaded as integration would
# ============================================================================

set handoff_dir $::env(HANDOFF_DIR)
set kit_dir     $::env(PDK_ROOT)/sky130A/libs.ref
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set corners     {slow typical fast}
set faults      {}

proc fault {message} {
  lappend ::faults $message
  puts "fault: $message"
}

proc same_names {what expected found} {
  set missing [lmap name $expected {expr {$name in $found ? [continue] : $name}}]
  set extra   [lmap name $found {expr {$name in $expected ? [continue] : $name}}]
  if {[llength $missing] > 0 || [llength $extra] > 0} {
    fault "$what: [llength $missing] ports missing ([lrange $missing 0 4]), [llength $extra] extra ([lrange $extra 0 4])"
  } else {
    puts "$what: [llength $found] pins, the netlist's ports"
  }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Linked against the kit's own views of the cells and the SRAM, which is what
# the chip is built with, not the flow's run-time copies.
read_lef $kit_dir/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit_dir/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit_dir/sky130_sram_macros/lef/$sram_master.lef
read_liberty $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $kit_dir/sky130_sram_macros/lib/${sram_master}_TT_1p8V_25C.lib
read_verilog $handoff_dir/spc.v
link_design spc

set block  [ord::get_db_block]
set ports  [lsort [lmap port [get_ports *] {get_full_name $port}]]
set srams  [llength [get_cells -quiet -hierarchical -filter "ref_name == $sram_master"]]
set cells  [llength [$block getInsts]]
set empty  0
foreach inst [$block getInsts] {
  if {[llength [[$inst getMaster] getMTerms]] == 0} { incr empty }
}
puts "netlist: $cells cells, $srams SRAMs, [llength $ports] ports"
if {$srams != 7} { fault "netlist: $srams SRAM instances, not 7" }
if {$empty > 0} { fault "netlist: $empty cells without pins" }

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Every driver of a wired net must have its parasitics in each file. Outputs
# that drive no net (unused SRAM read ports, carry outputs, the spare output
# of a tie cell, antenna load buffers) have none to have.
foreach corner $corners {
  read_spef $handoff_dir/spc_$corner.spef
  set text ""
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fault "spc_$corner.spef: annotation report not read"
    continue
  }
  set unwired 0
  set wired {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} { continue }
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || $iterm eq ""} {
      fault "spc_$corner.spef: annotation report names $name, which is no pin"
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      incr unwired
    } else {
      lappend wired $name
    }
  }
  if {$unwired + [llength $wired] != $unannotated} {
    fault "spc_$corner.spef: $unannotated drivers without parasitics, [expr {$unwired + [llength $wired]}] listed"
  }
  puts "spc_$corner.spef: every wired driver annotated, $unwired unwired outputs, $partial in part"
  if {[llength $wired] > 0} {
    fault "spc_$corner.spef: [llength $wired] wired drivers without parasitics ([lrange $wired 0 4])"
  }
  if {$partial > 0} {
    fault "spc_$corner.spef: $partial drivers with parasitics in part"
  }
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
read_lef $handoff_dir/spc.lef
set master [[ord::get_db] findMaster spc]
if {$master eq "NULL" || $master eq ""} {
  fault "spc.lef: no macro spc"
} else {
  if {![$master isBlock]} { fault "spc.lef: spc is not a block" }
  set signal_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { lappend signal_pins [$mterm getName] }
  }
  same_names "spc.lef" $ports [lsort $signal_pins]
  puts [format "spc.lef: %.2f x %.2f um" \
    [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
foreach corner $corners {
  read_liberty $handoff_dir/spc_$corner.lib
  set cell [get_lib_cells -quiet spc_$corner/spc]
  if {[llength $cell] != 1} {
    fault "spc_$corner.lib: no cell spc in library spc_$corner"
    continue
  }
  set pins [lsort [lmap pin [get_lib_pins spc_$corner/spc/*] {get_name $pin}]]
  same_names "spc_$corner.lib" $ports $pins
}

if {[llength $faults] > 0} {
  error "[llength $faults] faults in the hand-off views"
}
puts "views loaded"
