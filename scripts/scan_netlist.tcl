# ============================================================================
# scan_netlist.tcl  Netlist and chain lengths for the scan shift simulation
# ============================================================================

set database     $::env(SCAN_DB)
set chain_report $::env(SCAN_CHAINS)
set netlist      $::env(SCAN_NETLIST)
set lengths_file $::env(SCAN_LENGTHS)
set chain_count  8

foreach input [list $database $chain_report] {
  if {![file readable $input]} {
    error "cannot read $input"
  }
}
file mkdir [file dirname $netlist] [file dirname $lengths_file]

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------
# One length per chain, in chain order. A line that is neither the heading
# nor a chain stops the run.
set lengths {}
set channel [open $chain_report]
foreach line [split [read $channel] \n] {
  if {[string trim $line] eq "" || [regexp {^chain\s+domain\s+length} $line]} {
    continue
  }
  if {![regexp {^(\d+)\s+(core|axi)\s+(\d+)\s} $line -> index domain length]} {
    error "unexpected line in $chain_report: $line"
  }
  if {$index != [llength $lengths]} {
    error "chain $index is out of order in $chain_report"
  }
  if {$length < 1} {
    error "chain $index is empty in $chain_report"
  }
  lappend lengths $length
}
close $channel

if {[llength $lengths] != $chain_count} {
  error "$chain_report lists [llength $lengths] chains, not $chain_count"
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
read_db $database
set block [ord::get_db_block]

# The report must describe this database, so its lengths must add up to the
# scan flops placed here.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set listed [tcl::mathop::+ {*}$lengths]
if {$scan_flops != $listed} {
  error "$database holds $scan_flops scan flops, $chain_report lists $listed"
}

# Optional edit before the netlist is written, such as a chain broken on
# purpose to show that the simulation fails
if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
  source $::env(SCAN_EDIT)
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_verilog $netlist

set channel [open $lengths_file w]
foreach length $lengths {
  puts $channel [format %08x $length]
}
close $channel

set index 0
foreach length $lengths {
  puts [format "scan netlist: chain %d, %4d flops" $index $length]
  incr index
}
puts "scan netlist: $scan_flops scan flops written to $netlist"
