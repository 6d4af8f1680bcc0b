// ============================================================================
// clean.v  Two domains whose resets cross only through synchronizers
// ============================================================================
// The core takes the control port's reset through a two-stage chain that is
// used only as the clear of a status flop, which no core flop samples. Data
// crosses from flops that no reset clears.

module spc (clk, rst_n, s_axi_aclk, s_axi_aresetn, scan_en, scan_mode,
            in_data, in_control, out_status, out_data, out_control);
  input clk;
  input rst_n;
  input s_axi_aclk;
  input s_axi_aresetn;
  input scan_en;
  input scan_mode;
  input in_data;
  input in_control;
  output out_status;
  output out_data;
  output out_control;

  wire aclk, high, low;
  wire core_first, core_second, core_rst_n;
  wire axi_first, axi_second, axi_rst_n;
  wire seen_first, seen_second, axi_seen_rst_n;
  wire control_data, control_held, core_data, core_enable, gated_clk;

  sky130_fd_sc_hd__conb_1 tie (.HI(high), .LO(low));

  // Clocks
  sky130_fd_sc_hd__mux2_4 \u_axi_clock_mux.u_cell  (.A0(s_axi_aclk), .A1(clk), .S(scan_mode), .X(aclk));

  // Own resets
  sky130_fd_sc_hd__dfrtp_1 \u_core_reset.stage_first  (.CLK(clk), .D(high), .RESET_B(rst_n), .Q(core_first));
  sky130_fd_sc_hd__dfrtp_1 \u_core_reset.stage_second  (.CLK(clk), .D(core_first), .RESET_B(rst_n), .Q(core_second));
  sky130_fd_sc_hd__mux2_1 core_bypass (.A0(core_second), .A1(rst_n), .S(scan_mode), .X(core_rst_n));
  sky130_fd_sc_hd__dfrtp_1 \u_axi_reset.stage_first  (.CLK(aclk), .D(high), .RESET_B(s_axi_aresetn), .Q(axi_first));
  sky130_fd_sc_hd__dfrtp_1 \u_axi_reset.stage_second  (.CLK(aclk), .D(axi_first), .RESET_B(s_axi_aresetn), .Q(axi_second));
  sky130_fd_sc_hd__mux2_1 axi_bypass (.A0(axi_second), .A1(s_axi_aresetn), .S(scan_mode), .X(axi_rst_n));

  // Control port reset seen by the core
  sky130_fd_sc_hd__dfrtp_1 \u_core_sees_axi_reset.stage_first  (.CLK(clk), .D(high), .RESET_B(s_axi_aresetn), .Q(seen_first));
  sky130_fd_sc_hd__dfrtp_1 \u_core_sees_axi_reset.stage_second  (.CLK(clk), .D(seen_first), .RESET_B(s_axi_aresetn), .Q(seen_second));
  sky130_fd_sc_hd__mux2_1 seen_bypass (.A0(seen_second), .A1(s_axi_aresetn), .S(scan_mode), .X(axi_seen_rst_n));
  sky130_fd_sc_hd__dfrtp_1 status (.CLK(clk), .D(in_data), .RESET_B(axi_seen_rst_n), .Q(out_status));

  // Control port
  sky130_fd_sc_hd__dfxtp_1 control_data_reg (.CLK(aclk), .D(in_control), .Q(control_data));
  sky130_fd_sc_hd__dfrtp_1 control_held_reg (.CLK(aclk), .D(control_data), .RESET_B(axi_rst_n), .Q(control_held));
  sky130_fd_sc_hd__buf_1 control_out (.A(control_held), .X(out_control));

  // Core
  sky130_fd_sc_hd__dfrtp_1 core_enable_reg (.CLK(clk), .D(control_data), .RESET_B(core_rst_n), .Q(core_enable));
  sky130_fd_sc_hd__sdlclkp_2 core_gate (.CLK(clk), .GATE(core_enable), .SCE(scan_en), .GCLK(gated_clk));
  sky130_fd_sc_hd__dfxtp_1 core_data_reg (.CLK(gated_clk), .D(in_data), .Q(core_data));
  sky130_fd_sc_hd__buf_1 data_out (.A(core_data), .X(out_data));
endmodule
