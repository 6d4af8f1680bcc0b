# ============================================================================
# spc_func.sdc  Functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The chip makes s_axi_aclk at half rate from the source of clk, rising on
# every second rising edge of clk, so the default waveforms time every path
# between the two domains as a synchronous path.
create_clock -name clk        -period 12.0 [get_ports clk]
create_clock -name s_axi_aclk -period 24.0 [get_ports s_axi_aclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds both test controls low. scan_mode low makes the AXI
# clock mux pass s_axi_aclk and puts the reset synchronizers in the path.
set_case_analysis 0 [get_ports scan_mode]
# scan_en low keeps the clock gates under their functional enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] spc_common.sdc]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi  [at_mean_arrival s_axi_aclk]

# Input stream, west
set stream_inputs [get_ports {in_valid in_header in_data[*]}]
set_input_delay {*}$core -max 5.4 $stream_inputs
set_input_delay {*}$core -min 0.0 $stream_inputs

# Output stream, east
set stream_outputs [get_ports {out_valid out_header out_data[*]}]
set_output_delay {*}$core -max 6.0 $stream_outputs
set_output_delay {*}$core -min 0.0 $stream_outputs

# Control port, north
set axi_inputs  [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay  {*}$axi -max 9.6 $axi_inputs
set_input_delay  {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 9.6 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# Test, south
set test_budget [expr {0.4 * 12.0}]
set test_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay  {*}$core -max $test_budget $test_inputs
set_input_delay  {*}$core -min 0.0 $test_inputs
set_output_delay {*}$core -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n and s_axi_aresetn assert asynchronously and reach only the reset
# synchronizers in this mode, whose release is timed on their own clocks. The
# ports keep a bound of half a core cycle to those flops, and have no hold
# check because no clock launches them.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {rst_n s_axi_aresetn}]
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]
