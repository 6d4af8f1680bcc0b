# ============================================================================
# clean.sdc  Functional mode of the clean reset crossing netlist
# ============================================================================

create_clock -name clk        -period 12.0 [get_ports clk]
create_clock -name s_axi_aclk -period 24.0 [get_ports s_axi_aclk]

set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
