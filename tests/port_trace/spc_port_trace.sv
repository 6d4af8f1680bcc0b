// ============================================================================
// spc_port_trace.sv  Port trace of one top-level testbench run
// ============================================================================

`timescale 1ns/1ps

module spc_port_trace;

  spc_tb bench ();

  // ==========================================================================
  // Trace file
  // ==========================================================================
  // Each domain is sampled at every rising edge of its clock, in the time
  // step of the edge and before any flop has taken its new value, so a
  // sample holds what that edge sees. The cycle is the testbench's count.
  string trace_path;
  int    trace_file;

  initial begin : open_trace
    if (!$value$plusargs("trace=%s", trace_path))
      $fatal(1, "port trace: no +trace=FILE given");
    trace_file = $fopen(trace_path, "w");
    if (trace_file == 0)
      $fatal(1, "port trace: cannot write %s", trace_path);
    $fdisplay(trace_file, "ports aclk s_axi_aresetn s_axi_awvalid s_axi_awaddr s_axi_wvalid s_axi_wdata s_axi_wstrb s_axi_bready s_axi_arvalid s_axi_araddr s_axi_rready | s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp s_axi_arready s_axi_rvalid s_axi_rdata s_axi_rresp");
    $fdisplay(trace_file, "ports clk rst_n scan_en scan_mode scan_in in_valid in_header in_data | out_valid out_header out_data scan_out");
  end

  // Control-port domain
  always @(posedge bench.s_axi_aclk) begin
    $fdisplay(trace_file, "aclk %0d %b %b %h %b %h %h %b %b %h %b | %b %b %b %h %b %b %h %h",
              bench.cycle,
              bench.s_axi_aresetn, bench.s_axi_awvalid, bench.s_axi_awaddr, bench.s_axi_wvalid,
              bench.s_axi_wdata, bench.s_axi_wstrb, bench.s_axi_bready, bench.s_axi_arvalid,
              bench.s_axi_araddr, bench.s_axi_rready,
              bench.s_axi_awready, bench.s_axi_wready, bench.s_axi_bvalid, bench.s_axi_bresp,
              bench.s_axi_arready, bench.s_axi_rvalid, bench.s_axi_rdata, bench.s_axi_rresp);
  end

  // Core domain
  always @(posedge bench.clk) begin
    $fdisplay(trace_file, "clk %0d %b %b %b %h %b %b %h | %b %b %h %h",
              bench.cycle,
              bench.rst_n, bench.scan_en, bench.scan_mode, bench.scan_in,
              bench.in_valid, bench.in_header, bench.in_data,
              bench.out_valid, bench.out_header, bench.out_data, bench.scan_out);
  end

  // The end line tells a whole trace from one cut short.
  final begin
    $fdisplay(trace_file, "end %0d", bench.cycle);
    $fclose(trace_file);
  end

endmodule
