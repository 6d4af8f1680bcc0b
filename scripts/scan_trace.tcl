# ============================================================================
# scan_trace.tcl  Scan chain and clock domain tracing in the database
# ============================================================================

# ----------------------------------------------------------------------------
# Scan data path
# ----------------------------------------------------------------------------
# From a net to the next scan data pin or scan output port, past buffers and
# inverters. Returns {flop INST INVERSIONS} or {port BTERM INVERSIONS}, or an
# empty list where the path ends elsewhere.
proc next_stage {net {depth 0} {inversions 0}} {
  if {$net eq "NULL"} { return {} }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { return [list flop [$iterm getInst] $inversions] }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return [list port $bterm $inversions] }
  }
  if {$depth > 20} { return {} }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "A"} { continue }
    set master [[$inst getMaster] getName]
    if {[regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate\w*|dlymetal\w*)_\d+$} $master]} {
      set found [next_stage [[$inst findITerm X] getNet] [expr {$depth + 1}] $inversions]
    } elseif {[regexp {__(inv|clkinv|bufinv)_\d+$} $master]} {
      set found [next_stage [[$inst findITerm Y] getNet] [expr {$depth + 1}] [expr {$inversions + 1}]]
    } else {
      continue
    }
    if {$found ne ""} { return $found }
  }
  return {}
}

# ----------------------------------------------------------------------------
# Clock domain
# ----------------------------------------------------------------------------
# A flop is in the core domain when its clock leads back to the clk port, and
# in the control-port domain when it leads back to the test clock mux, past
# clock gates, buffers and inverters. Returns core, axi or an empty string.
proc clock_domain {flop} {
  set iterm [$flop findITerm CLK]
  for {set depth 0} {$depth < 100 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk" ? "core" : ""}]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match u_axi_clock_mux.* [$inst getName]]} { return axi }
    set master [[$inst getMaster] getName]
    if {[regexp {__s?dlclkp_} $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {__(clk)?(buf|inv)_|__clkdlybuf|__dlygate|__dlymetal} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}
