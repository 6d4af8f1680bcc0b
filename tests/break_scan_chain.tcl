# ============================================================================
# break_scan_chain.tcl  One scan chain broken in the middle
# ============================================================================

# The flop in the middle of chain SCAN_BROKEN takes its scan data from the
# input of the flop before it, so that flop drops out and the chain is one
# bit short. The scan shift simulation must then fail on that chain alone.
set broken_chain $::env(SCAN_BROKEN)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------
# Repair may have put buffers into the scan path, so the search passes
# through them to the next scan data pin.
proc scan_data_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $iterm
    } elseif {[regexp {__(clk)?buf_\d|__clkdlybuf|__dlygate|__dlymetal} [[$inst getMaster] getName]]} {
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[scan_data_loads [$output getNet]]
      }
    }
  }
  return $found
}

set scan_in [$block findBTerm "scan_in\[$broken_chain\]"]
if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
  error "scan_in\[$broken_chain\] has no net"
}

set middle [expr {[lindex $lengths $broken_chain] / 2}]
if {$middle < 2} {
  error "chain $broken_chain is too short to break in the middle"
}

set net [$scan_in getNet]
set chain {}
while {[llength $chain] < $middle} {
  set loads [scan_data_loads $net]
  if {[llength $loads] != 1} {
    error "chain $broken_chain: [llength $loads] scan data loads after flop [llength $chain]"
  }
  set flop [[lindex $loads 0] getInst]
  lappend chain $flop
  set net [[$flop findITerm Q] getNet]
}

# ----------------------------------------------------------------------------
# Break
# ----------------------------------------------------------------------------
set skipped [lindex $chain end-1]
set target  [lindex $chain end]
set bypass  [[$skipped findITerm SCD] getNet]
set scan_data [$target findITerm SCD]
$scan_data disconnect
$scan_data connect $bypass
puts "scan edit: chain $broken_chain broken at flop $middle,\
 [$target getName] now skips [$skipped getName]"
