# ============================================================================
# scan_stitch.tcl  Eight scan chains stitched by placed location
# ============================================================================

set chain_count 8
set block [ord::get_db_block]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------
# A flop belongs to the core domain when its clock traces back to the clk
# port, and to the control-port domain when it traces back to the output of
# the test clock mux. The trace passes clock gates, buffers and inverters.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return ""
}

proc clock_root {flop} {
  set iterm [$flop findITerm CLK]
  set inverted 0
  if {$iterm eq "NULL"} {
    set iterm [$flop findITerm CLK_N]
    set inverted 1
  }
  for {set depth 0} {$depth < 100} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "clock of [$flop getName] is not connected"
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [list [[lindex $bterms 0] getName] $inverted]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "clock net [$net getName] of [$flop getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match u_axi_clock_mux* [$inst getName]]} {
      return [list u_axi_clock_mux $inverted]
    }
    set master [[$inst getMaster] getName]
    if {[regexp {__s?dlclkp_} $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {__(clk)?inv(lp)?_} $master]} {
      set iterm [$inst findITerm A]
      set inverted [expr {!$inverted}]
    } elseif {[regexp {__(clk)?buf_|__clkdlybuf|__dlygate|__dlymetal} $master]} {
      set iterm [$inst findITerm A]
    } else {
      error "clock of [$flop getName] passes [$inst getName] ($master)"
    }
  }
  error "clock of [$flop getName] is deeper than 100 cells"
}

set domain_of_root {clk core u_axi_clock_mux axi}
set members(core) {}
set members(axi)  {}
set negative_edge [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} { continue }
  lassign [clock_root $inst] root inverted
  if {![dict exists $domain_of_root $root]} {
    error "clock of [$inst getName] comes from $root, which is neither domain"
  }
  lappend members([dict get $domain_of_root $root]) $inst
  dict set negative_edge $inst $inverted
}

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------
# A chain must not end on the first stage of a synchronizer, whose output
# would then reach a scan port. A first stage is a synchronizer flop whose
# output drives another synchronizer flop.
set sync_pattern {u_core_reset|u_axi_reset|u_core_sees_axi_reset|u_axi_sees_core_reset}
set first_stages [dict create]
foreach domain {core axi} {
  foreach flop $members($domain) {
    if {![regexp $sync_pattern [$flop getName]]} { continue }
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} { continue }
    foreach load [$net getITerms] {
      set other [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [regexp $sync_pattern [$other getName]]} {
        dict set first_stages $flop 1
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Chains per domain
# ----------------------------------------------------------------------------
# The control-port domain gets the number of chains that makes the longest
# chain of either domain shortest.
set core_count [llength $members(core)]
set axi_count  [llength $members(axi)]
if {$axi_count == 0} {
  set axi_chains 0
} else {
  set axi_chains 1
  set best_length inf
  for {set chains 1} {$chains < $chain_count} {incr chains} {
    set length [expr {max(int(ceil($core_count / double($chain_count - $chains))),
                          int(ceil($axi_count / double($chains))))}]
    if {$length < $best_length} {
      set best_length $length
      set axi_chains $chains
    }
  }
}
set chains_of(core) [expr {$chain_count - $axi_chains}]
set chains_of(axi)  $axi_chains

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# Flops are sorted along a Hilbert curve over the die and cut into runs of
# equal length, so that each chain covers one compact region.
proc hilbert_index {x y} {
  set size 1024
  set index 0
  for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

set chains {}
foreach domain {core axi} {
  set keyed {}
  foreach flop $members($domain) {
    set location [$flop getLocation]
    set x [expr {int(1023.0 * [lindex $location 0] / [$die xMax])}]
    set y [expr {int(1023.0 * [lindex $location 1] / [$die yMax])}]
    lappend keyed [list [hilbert_index $x $y] $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $entry 1]
  }
  set count [llength $ordered]
  for {set chain 0} {$chain < $chains_of($domain)} {incr chain} {
    set first [expr {$chain * $count / $chains_of($domain)}]
    set last  [expr {($chain + 1) * $count / $chains_of($domain) - 1}]
    set run [lrange $ordered $first $last]

    # falling-edge flops lead, so that every flop holds its own bit
    set falling {}
    set rising  {}
    foreach flop $run {
      if {[dict get $negative_edge $flop]} { lappend falling $flop } else { lappend rising $flop }
    }
    set run [concat $falling $rising]

    if {[dict exists $first_stages [lindex $run end]]} {
      set position [llength $run]
      while {[incr position -1] >= 0 && [dict exists $first_stages [lindex $run $position]]} {}
      if {$position < 0} {
        error "a $domain chain holds only synchronizer first stages"
      }
      set run [concat [lreplace $run $position $position] [list [lindex $run $position]]]
    }
    lappend chains [list $domain $run]
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# The scan output ports are tied off in the netlist. Each is given its own
# net, driven through a buffer from the last flop of its chain, and tie
# cells left without loads are removed.
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {flop} {
  set q [$flop findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$::block makeNewNetName]]
    $q connect $net
  }
  return $net
}

set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set old_outputs {}
set report [open $run_dir/reports/scan_chains.txt w]
puts $report [format "%-6s %-6s %7s  %-40s %s" chain domain length first last]

set index 0
foreach chain $chains {
  lassign $chain domain run
  set previous [port_net "scan_in\[$index\]"]
  foreach flop $run {
    [$flop findITerm SCD] connect $previous
    set previous [output_net $flop]
  }

  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    lappend old_outputs $old_net
    $bterm disconnect
  }
  set out_net [odb::dbNet_create $block "scan_out_$index"]
  $bterm connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  set last [lindex $run end]
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED

  puts $report [format "%-6d %-6s %7d  %-40s %s" $index $domain [llength $run] \
    [[lindex $run 0] getName] [$last getName]]
  incr index
}
close $report

# The old outputs were driven by tie cells, through port buffers in the
# synthesized netlist. Each net left without a load goes with its driver,
# back to the tie cell, so that no old net keeps a port's name.
proc remove_unloaded {net} {
  if {[$net getBTermCount] > 0} { return }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend drivers [$iterm getInst]
    } else {
      return
    }
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach pin [$inst getITerms] {
      set other [$pin getNet]
      if {$other eq "NULL" || [$pin getSigType] in {POWER GROUND}} { continue }
      if {[$pin getIoType] eq "OUTPUT"} { return }
      lappend inputs $other
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unloaded $input
    }
  }
}

foreach net [lsort -unique $old_outputs] {
  remove_unloaded $net
}

global_connect
puts "scan stitch: [llength $chains] chains, core $core_count flops in $chains_of(core),\
 control port $axi_count flops in $chains_of(axi)"
