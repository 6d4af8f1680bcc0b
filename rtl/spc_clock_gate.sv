// ============================================================================
// spc_clock_gate.sv  Latch-based clock gate with scan enable
// ============================================================================

module spc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // Drive strength 2 allows 190 fF at the slow corner, enough for the first
  // stage of the gated tree, at 1.3 um2 more than drive strength 1.
  sky130_fd_sc_hd__sdlclkp_2 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (scan_en),
    .GCLK (gated_clk)
  );

endmodule
