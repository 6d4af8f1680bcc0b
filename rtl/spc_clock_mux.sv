// ============================================================================
// spc_clock_mux.sv  Functional or test clock select
// ============================================================================

module spc_clock_mux (
  input  logic clock_functional,
  input  logic clock_test,
  input  logic select_test,
  output logic clock_out
);

  // A kit cell keeps synthesis from folding the select into other logic.
  // Drive strength 4 (340 fF at the slow corner) feeds the root of the tree.
  sky130_fd_sc_hd__mux2_4 u_cell (
    .A0 (clock_functional),
    .A1 (clock_test),
    .S  (select_test),
    .X  (clock_out)
  );

endmodule
