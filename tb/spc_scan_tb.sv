// ============================================================================
// spc_scan_tb.sv  Scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module spc_scan_tb;

  localparam int  CHAINS       = 8;
  localparam real PERIOD_NS    = 40.0;
  localparam int  EXTRA_BITS   = 16;
  localparam int  MAX_REPORTED = 5;

  // ==========================================================================
  // Clock
  // ==========================================================================
  logic clk = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic        rst_n         = 1'b0;
  logic        s_axi_aresetn = 1'b0;
  logic        scan_en       = 1'b1;
  logic        scan_mode     = 1'b1;
  logic [7:0]  scan_in       = 8'h00;
  logic [7:0]  scan_out;
  logic        out_valid;
  logic        out_header;
  logic [63:0] out_data;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arready;
  logic        s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  spc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aclk    (1'b0),
    .s_axi_aresetn (s_axi_aresetn),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .in_valid      (1'b0),
    .in_header     (1'b0),
    .in_data       (64'h0),
    .out_valid     (out_valid),
    .out_header    (out_header),
    .out_data      (out_data),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (12'h0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'h0),
    .s_axi_wstrb   (4'h0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (12'h0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // ==========================================================================
  // Chain lengths
  // ==========================================================================
  logic [31:0] chain_length [CHAINS];
  string       lengths_file;
  int          longest;

  task automatic read_lengths();
    int channel;

    if (!$value$plusargs("chains=%s", lengths_file))
      $fatal(1, "no chain length file given (+chains=FILE)");
    channel = $fopen(lengths_file, "r");
    if (channel == 0)
      $fatal(1, "cannot open chain length file %s", lengths_file);
    $fclose(channel);

    foreach (chain_length[chain])
      chain_length[chain] = 'x;
    $readmemh(lengths_file, chain_length);

    longest = 0;
    foreach (chain_length[chain]) begin
      if ($isunknown(chain_length[chain]) || chain_length[chain] == 0)
        $fatal(1, "%s gives no length for chain %0d", lengths_file, chain);
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
    end
  endtask

  // ==========================================================================
  // Patterns
  // ==========================================================================
  // Each chain has its own xorshift generator, seeded from +seed and the
  // chain number. The low bit is set because a zero state never leaves zero.
  logic [31:0] state [CHAINS];
  bit          sent  [CHAINS][$];

  function automatic bit next_bit(int chain);
    logic [31:0] value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================
  // Inputs change and outputs are sampled three quarters into each cycle.
  // A bit driven in cycle n is taken by the first flop at the next rising
  // edge, or at the next falling edge where the chain starts with
  // falling-edge flops, and is seen at scan_out in cycle n + length.
  int checked [CHAINS];
  int errors  [CHAINS];
  int shift_cycles;
  int seed = 1;

  initial begin : run
    int total_errors;
    bit expected;

    read_lengths();
    void'($value$plusargs("seed=%d", seed));
    foreach (state[chain])
      state[chain] = (32'h9e37_79b9 * (seed + 1) ^ 32'h85eb_ca6b * (chain + 1)) | 32'h1;

    // Each chain unloads at least a full length of the pattern after it has
    // been filled.
    shift_cycles = 2 * longest + EXTRA_BITS;
    $display("scan shift: %0d cycles at %0.1f ns, seed %0d, lengths from %s",
             shift_cycles, PERIOD_NS, seed, lengths_file);

    // Reset, then both resets held inactive
    repeat (4)
      @(posedge clk);
    #(PERIOD_NS / 4.0);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (2)
      @(posedge clk);

    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      @(posedge clk);
      #(0.75 * PERIOD_NS);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length[chain]) begin
          expected = sent[chain][cycle - chain_length[chain]];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= MAX_REPORTED)
              $display("FAIL chain %0d cycle %0d: scan_out %b, expected %b",
                       chain, cycle, scan_out[chain], expected);
          end
        end
        sent[chain].push_back(next_bit(chain));
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // Results
    total_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] == 0) begin
        $display("FAIL chain %0d: no bit checked", chain);
        errors[chain]++;
      end
      $display("chain %0d  length %4d  checked %5d  errors %5d",
               chain, chain_length[chain], checked[chain], errors[chain]);
      total_errors += errors[chain];
    end
    if (total_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("scan shift failed with %0d errors", total_errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
