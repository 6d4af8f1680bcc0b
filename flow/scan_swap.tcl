# ============================================================================
# scan_swap.tcl  Flip-flops to their sky130 scan twins
# ============================================================================

set flow_dir [file dirname [info script]]
set input_db $::env(RUN_DIR)/1_floorplan.odb
source $flow_dir/setup.tcl

# ----------------------------------------------------------------------------
# Scan twins
# ----------------------------------------------------------------------------
# Each twin has the pins of its flop plus SCD (scan data) and SCE (scan
# enable), so the functional connections carry over unchanged.
set scan_twins {
  dfrtp_1   sdfrtp_1      dfxtp_1   sdfxtp_1      dfstp_1   sdfstp_1
  dfrtp_2   sdfrtp_2      dfxtp_2   sdfxtp_2      dfstp_2   sdfstp_2
  dfrtp_4   sdfrtp_4      dfxtp_4   sdfxtp_4      dfstp_4   sdfstp_4
  dfrbp_1   sdfrbp_1      dfxbp_1   sdfxbp_1      dfsbp_1   sdfsbp_1
  dfrbp_2   sdfrbp_2      dfxbp_2   sdfxbp_2      dfsbp_2   sdfsbp_2
  dfbbp_1   sdfbbp_1      dfbbn_1   sdfbbn_1      dfbbn_2   sdfbbn_2
  dfrtn_1   sdfrtn_1      edfxtp_1  sedfxtp_1     edfxbp_1  sedfxbp_1
}

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# A twin has more pins than its flop, so the database cannot swap the master
# in place. The twin is made under the flop's name, takes over every
# connection, and the flop is removed.
set swapped 0
set kept 0
foreach cell [all_registers -edge_triggered -cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {[$inst isBlock]} { continue }
  set master_name [[$inst getMaster] getName]
  if {![regsub {^sky130_fd_sc_hd__} $master_name {} short_name]} {
    error "register [$inst getName] is of unknown cell $master_name"
  }
  if {[regexp {^s(e)?df} $short_name]} {
    set twin_inst $inst
    incr kept
  } elseif {[dict exists $scan_twins $short_name]} {
    set name [$inst getName]
    set twin [$db findMaster sky130_fd_sc_hd__[dict get $scan_twins $short_name]]
    $inst rename "${name}_replaced"
    set twin_inst [odb::dbInst_create $block $twin $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$twin_inst findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    odb::dbInst_destroy $inst
    incr swapped
  } else {
    error "register [$inst getName] ($master_name) has no scan twin"
  }
  [$twin_inst findITerm SCE] connect $scan_enable
}
puts "scan swap: $swapped flip-flops swapped, $kept already scan flops"

# ----------------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------------
# Synthesis ties the test enable of the gates that it infers low. Each gate
# must open while scan_en is high, or the registers behind it never shift.
# The tie cell left without a load is removed with its net.
set gates 0
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  set old_net [$test_enable getNet]
  if {$old_net eq $scan_enable} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
  if {$old_net eq "NULL"} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
    foreach driver $drivers {
      set other_loads 0
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $old_net} {
          incr other_loads
        }
      }
      if {$other_loads == 0} {
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $old_net
  }
}
global_connect
puts "scan swap: $gates clock gates moved to scan_en"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
report_design_area
write_db  $run_dir/2_scan.odb
write_def $run_dir/2_scan.def
