// ============================================================================
// spc_reset_sync.sv  Asynchronous-assert, synchronous-release reset
// ============================================================================

module spc_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n,
  output logic reset_clocked_n
);

  logic stage_first;
  logic stage_second;
  logic stage_clocked;

  // Two-flop release chain
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage_first  <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first  <= 1'b1;
      stage_second <= stage_first;
    end
  end

  // Clocked assertion
  // This copy asserts at the first clock edge after the reset falls and is
  // released with reset_out_n. Flops that it clears change only just after
  // a clock edge, so logic of the other domain can sample them.
  always_ff @(posedge clk) begin
    stage_clocked <= stage_first;
  end

  // Bypass in test mode
  // scan_mode is static, so a plain mux is enough and leaves the choice of
  // cell to synthesis.
  assign reset_out_n     = scan_mode ? reset_in_n : stage_second;
  assign reset_clocked_n = scan_mode ? reset_in_n : stage_clocked;

endmodule
