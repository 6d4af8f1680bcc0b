# ============================================================================
# spc_shift.sdc  Scan shift and capture constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives clk alone. The AXI domain takes clk through its clock
# mux in this mode, so s_axi_aclk carries no clock and is timed as a plain
# input that reaches nothing.
create_clock -name clk -period 40.0 [get_ports clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_mode high selects clk at the AXI clock mux and bypasses the reset
# synchronizers. scan_en stays free, so that shift paths through the scan
# inputs and capture paths through the functional inputs are both timed.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] spc_common.sdc]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set budget [expr {0.4 * 40.0}]

# scan_mode bypasses the reset synchronizers, so rst_n and s_axi_aresetn
# reach the asynchronous controls of their domains directly. The tester
# drives them on the clk grid like every other input, so recovery and
# removal are timed against clk through the same budget.
set_input_delay  {*}$core -max $budget [all_inputs -no_clocks]
set_input_delay  {*}$core -min 0.0     [all_inputs -no_clocks]
set_output_delay {*}$core -max $budget [all_outputs]
set_output_delay {*}$core -min 0.0     [all_outputs]
