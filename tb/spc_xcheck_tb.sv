// ============================================================================
// spc_xcheck_tb.sv  Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module spc_xcheck_tb;

  import spc_pkg::*;

  // ==========================================================================
  // Clocks and strobes
  // ==========================================================================
  // Same phases as the top-level testbench: s_axi_aclk rises with clk at the
  // start of every even cycle, and the strobes rise a quarter cycle before a
  // rising edge and fall a quarter cycle after it.
  real    period_ns     = 12.0;
  logic   clk           = 1'b0;
  logic   s_axi_aclk    = 1'b0;
  logic   clk_sample    = 1'b0;
  logic   aclk_sample   = 1'b0;
  logic   rst_n         = 1'b1;
  logic   s_axi_aresetn = 1'b1;
  longint cycle         = 0;

  initial begin : clocks
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 4.0);
      clk_sample = 1'b1;
      aclk_sample = cycle[0];
      #(period_ns / 4.0);
      cycle = cycle + 1;
      clk = 1'b1;
      s_axi_aclk = ~cycle[0];
      #(period_ns / 4.0);
      clk_sample = 1'b0;
      aclk_sample = 1'b0;
      #(period_ns / 4.0);
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic        scan_en   = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in   = 8'h00;
  logic [7:0]  scan_out;
  logic        in_valid  = 1'b0;
  logic        in_header = 1'b0;
  logic [63:0] in_data   = '0;
  logic        out_valid;
  logic        out_header;
  logic [63:0] out_data;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  spc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .in_valid      (in_valid),
    .in_header     (in_header),
    .in_data       (in_data),
    .out_valid     (out_valid),
    .out_header    (out_header),
    .out_data      (out_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  spc_tb_axi axi (
    .sample  (aclk_sample),
    .aresetn (s_axi_aresetn),
    .awvalid (s_axi_awvalid),
    .awready (s_axi_awready),
    .awaddr  (s_axi_awaddr),
    .wvalid  (s_axi_wvalid),
    .wready  (s_axi_wready),
    .wdata   (s_axi_wdata),
    .wstrb   (s_axi_wstrb),
    .bvalid  (s_axi_bvalid),
    .bready  (s_axi_bready),
    .bresp   (s_axi_bresp),
    .arvalid (s_axi_arvalid),
    .arready (s_axi_arready),
    .araddr  (s_axi_araddr),
    .rvalid  (s_axi_rvalid),
    .rready  (s_axi_rready),
    .rdata   (s_axi_rdata),
    .rresp   (s_axi_rresp)
  );

  // ==========================================================================
  // Unknown control outputs
  // ==========================================================================
  localparam int MAX_REPORTED = 10;

  bit  checking      = 0;
  int  unknowns      = 0;
  int  errors        = 0;
  int  unknown_beats = 0;

  always @(posedge clk_sample) begin
    if (checking && $isunknown({out_valid, out_header, s_axi_awready, s_axi_wready, s_axi_arready,
                                s_axi_bvalid, s_axi_rvalid, scan_out})) begin
      unknowns++;
      if (unknowns <= MAX_REPORTED)
        $display("FAIL unknown control output at cycle %0d: out_valid %b out_header %b awready %b wready %b arready %b bvalid %b rvalid %b scan_out %b",
                 cycle, out_valid, out_header, s_axi_awready, s_axi_wready, s_axi_arready,
                 s_axi_bvalid, s_axi_rvalid, scan_out);
    end
    if (checking && out_valid === 1'b1 && $isunknown(out_data))
      unknown_beats++;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic drive_beat(input bit valid, input bit header, input logic [63:0] data);
    @(negedge clk_sample);
    in_valid  = valid;
    in_header = header;
    in_data   = data;
  endtask

  // Lines of one bin with the residual table and partial images never
  // written, so the datapath carries unknown values to the east edge.
  task automatic drive_group(input logic [11:0] range_bin, input int passes);
    for (int pass = 0; pass < passes; pass++) begin
      drive_beat(1'b1, 1'b1, {16'h0000, 32'h0001_0000, 4'h0, range_bin});
      for (int beat = 0; beat < BEATS; beat++)
        drive_beat(1'b1, 1'b0, {16'(beat), 16'(-beat), 16'(3 * beat), 16'(beat + 7)});
    end
    drive_beat(1'b0, 1'b0, '0);
  endtask

  task automatic reset_pulse(input bit core, input int count);
    @(negedge clk);
    if (core)
      rst_n = 1'b0;
    else
      s_axi_aresetn = 1'b0;
    repeat (count)
      @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  // Outputs are judged from the first sample point after both resets fall,
  // because a flip-flop without a reset holds an unknown value until then.
  // +no_core_reset leaves out the start-up core reset, a bad input on which
  // the check must fail.
  initial begin : run
    logic [31:0] data;
    bit          skip_core_reset;

    skip_core_reset = $test$plusargs("no_core_reset");
    #(period_ns / 8.0);
    rst_n = skip_core_reset;
    s_axi_aresetn = 1'b0;
    @(posedge clk_sample);
    checking = 1;
    repeat (4)
      @(posedge clk);
    axi.checks_on = 1;
    repeat (4)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (8)
      @(negedge clk);
    s_axi_aresetn = 1'b1;
    wait_cycles(8);

    // Registers and a processed group
    axi.read_expect(ADDR_ID, ID_VALUE, '1, RESP_OKAY, "ID");
    axi.write_expect(ADDR_CONTROL, 32'h1, 4'hF, RESP_OKAY);
    axi.write_expect(12'h100, 32'h1234_5678, 4'hF, RESP_OKAY);
    drive_group(12'h000, PASSES);
    wait_cycles(600);

    // Core reset alone, with a table access refused during it
    fork
      reset_pulse(1'b1, 40);
      begin
        wait_cycles(8);
        axi.write_expect(12'h800, 32'h0, 4'hF, RESP_SLVERR);
      end
    join
    wait_cycles(8);

    // Control-port reset alone in mid-group
    axi.write_expect(ADDR_CONTROL, 32'h1, 4'hF, RESP_OKAY);
    fork
      drive_group(12'h004, PASSES);
      begin
        wait_cycles(1000);
        reset_pulse(1'b0, 8);
      end
    join
    wait_cycles(600);
    axi.read_value(ADDR_LINES_OUT, data, "LINES_OUT");

    checking = 0;
    errors = unknowns + axi.errors;
    $display("xcheck ended at cycle %0d: %0d samples with unknown control outputs, %0d port errors",
             cycle, unknowns, axi.errors);
    $display("%0d output beats carried unknown data from the unwritten table", unknown_beats);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("unknown control outputs after reset");
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > 30000) begin
      $error("watchdog: the run did not end");
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
