// ============================================================================
// spc_tb.sv  Samarium-SPC self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module spc_tb;

  import spc_pkg::*;

  // ==========================================================================
  // Clocks, resets and the cycle counter
  // ==========================================================================
  // The counter steps just before each rising edge of clk, so a process woken
  // by that edge sees the number of the cycle that the edge opens. The
  // control-port clock rises with clk at the start of every even cycle.
  //
  // Inputs change and outputs are read a quarter cycle away from the edges,
  // because the design's clocks pass through gates and a mux, and an input
  // changed at an edge would race them. The strobes rise a quarter cycle
  // before a rising edge, where outputs are read, and fall a quarter cycle
  // after it, where inputs change.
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

  // ==========================================================================
  // Control-port master and east-stream monitor
  // ==========================================================================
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

  spc_tb_monitor monitor (
    .sample     (clk_sample),
    .rst_n      (rst_n),
    .out_valid  (out_valid),
    .out_header (out_header),
    .out_data   (out_data),
    .cycle      (cycle)
  );

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam logic [1:0]  OKAY         = RESP_OKAY;
  localparam logic [1:0]  SLVERR       = RESP_SLVERR;
  localparam logic [3:0]  ALL_BYTES    = 4'hF;
  localparam logic [31:0] ALL_BITS     = 32'hFFFF_FFFF;
  localparam logic [11:0] ADDR_OFFSET  = 12'h100;
  localparam logic [11:0] ADDR_RATE    = 12'h104;
  localparam logic [11:0] ADDR_TABLE   = 12'h800;
  localparam int          LINE_CYCLES  = BEATS + 1;
  localparam int          DRAIN_CYCLES = 600;

  // ID is checked against its value here, not the package's, so that a
  // design and package left at an earlier revision fail.
  localparam logic [31:0] EXPECTED_ID = 32'h5350_4302;

  localparam logic [31:0] STATUS_BROKEN     = 32'h0000_0001;
  localparam logic [31:0] STATUS_OVERPASS   = 32'h0000_0002;
  localparam logic [31:0] STATUS_STRAY      = 32'h0000_0008;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h0000_0100;
  localparam logic [31:0] STATUS_ACTIVE     = 32'h0000_0200;
  localparam logic [31:0] STATUS_STICKY     = 32'h0000_000F;

  // ==========================================================================
  // Run state
  // ==========================================================================
  string  test_name      = "workload";
  string  case_dir       = "";
  int     errors         = 0;
  longint watchdog_limit = 100000;

  function automatic void fail(input string message);
    errors++;
    $display("FAIL %s", message);
  endfunction

  task automatic finish_run();
    int total;
    monitor.finish_checks();
    total = errors + axi.errors + monitor.errors;
    $display("run %s ended at cycle %0d, %0d failed checks", test_name, cycle, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Watchdog
  always @(posedge clk) begin
    if (cycle > watchdog_limit) begin
      $display("FAIL watchdog: run %s still going at cycle %0d", test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ==========================================================================
  // West stream driver
  // ==========================================================================
  localparam int MAX_STIMULUS = 1 << 16;

  logic [67:0] stimulus [MAX_STIMULUS + 1];
  int          stimulus_count = 0;
  longint      stream_start   = 0;
  bit          stream_on      = 0;

  always @(negedge clk_sample) begin
    longint index;
    index = cycle - stream_start;
    if (stream_on && index >= 0 && index < stimulus_count) begin
      in_valid  = stimulus[int'(index) + 1][65];
      in_header = stimulus[int'(index) + 1][64];
      in_data   = stimulus[int'(index) + 1][63:0];
    end else begin
      in_valid  = 1'b0;
      in_header = 1'b0;
      in_data   = '0;
    end
  end

  function automatic longint stream_end();
    return stream_start + stimulus_count;
  endfunction

  // Directed streams
  function automatic void stim_clear();
    stimulus_count = 0;
  endfunction

  function automatic void stim_put(input bit valid, input bit header, input logic [63:0] data);
    stimulus_count++;
    stimulus[stimulus_count] = {2'b00, valid, header, data};
  endfunction

  function automatic void stim_idle(input int count);
    repeat (count)
      stim_put(1'b0, 1'b0, '0);
  endfunction

  function automatic void stim_header(input logic [11:0] range_bin, input logic [31:0] curvature);
    stim_put(1'b1, 1'b1, {16'h0000, curvature, 4'h0, range_bin});
  endfunction

  function automatic void stim_pixels(input int count, input logic [31:0] pixel);
    repeat (count)
      stim_put(1'b1, 1'b0, {pixel, pixel});
  endfunction

  // One bin's sixteen passes back to back, with constant pixels. Returns the
  // stream index of the final-pass header.
  function automatic int stim_group(input logic [11:0] range_bin, input logic [31:0] pixel);
    int final_header;
    final_header = 0;
    for (int pass = 0; pass < PASSES; pass++) begin
      if (pass == PASSES - 1)
        final_header = stimulus_count;
      stim_header(range_bin, 32'h0000_0000);
      stim_pixels(BEATS, pixel);
    end
    return final_header;
  endfunction

  task automatic stream_go(input longint start);
    stream_start = start;
    monitor.stream_start = start;
    stream_on = 1;
  endtask

  task automatic stream_wait();
    wait_until(stream_end() + 1);
  endtask

  // ==========================================================================
  // Waits, resets and aligned writes
  // ==========================================================================
  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_until(input longint target);
    while (cycle < target)
      @(posedge clk);
  endtask

  // Next odd cycle at least `ahead` cycles away, so that the following rising
  // edge of the control-port clock is known.
  function automatic longint odd_cycle_after(input int ahead);
    longint target;
    target = cycle + ahead;
    if (target[0] == 1'b0)
      target++;
    return target;
  endfunction

  task automatic core_reset_pulse(input int count);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (count)
      @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset_pulse(input int count);
    @(negedge clk);
    s_axi_aresetn = 1'b0;
    repeat (count)
      @(negedge clk);
    s_axi_aresetn = 1'b1;
  endtask

  // Write acceptance cycle, recorded for aligned writes
  longint last_write_accept = -1;
  int     write_edges       = -1;

  always @(posedge aclk_sample) begin
    if (s_axi_awvalid && s_axi_awready === 1'b1)
      last_write_accept = cycle + 1;
  end

  // Read acceptance and response cycles, for the time of a table read
  longint last_read_accept   = -1;
  longint last_read_response = -1;

  always @(posedge aclk_sample) begin
    if (s_axi_arvalid && s_axi_arready === 1'b1)
      last_read_accept = cycle + 1;
    if (s_axi_rvalid === 1'b1 && s_axi_rready)
      last_read_response = cycle + 1;
  end

  // Control-port cycles from presenting a write to its acceptance on an idle
  // slave, measured with a write that changes nothing.
  task automatic calibrate_write(input logic [11:0] address, input logic [31:0] data);
    longint present;
    wait_until(odd_cycle_after(2));
    present = cycle + 1;
    axi.write_expect(address, data, ALL_BYTES, OKAY);
    write_edges = int'((last_write_accept - present) / 2);
    if (last_write_accept < present || (last_write_accept - present) % 2 != 0) begin
      fail($sformatf("calibration: write accepted at cycle %0d, presented at %0d", last_write_accept, present));
      write_edges = 0;
    end
  endtask

  // A write whose acceptance lands on the rising edge that opens cycle `edge_cycle`
  task automatic aligned_write(input logic [11:0] address,
                               input logic [31:0] data,
                               input logic [3:0]  strobes,
                               input longint      edge_cycle,
                               input logic [1:0]  expected,
                               input string       label);
    longint present;
    present = edge_cycle - 2 * write_edges;
    if (edge_cycle[0] != 1'b0 || present <= cycle + 1) begin
      fail($sformatf("%s: acceptance at cycle %0d cannot be arranged from cycle %0d", label, edge_cycle, cycle));
      return;
    end
    wait_until(present - 1);
    axi.write_expect(address, data, strobes, expected);
    if (last_write_accept != edge_cycle)
      fail($sformatf("%s: write accepted at cycle %0d, arranged for %0d", label, last_write_accept, edge_cycle));
  endtask

  // ==========================================================================
  // Start-up
  // ==========================================================================
  // Both resets fall together. The core leaves reset first, while the
  // control port is still in reset, so the start-up reset never counts in
  // CORE_RESETS.
  task automatic start_up();
    #(period_ns / 8.0);
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;

    // Outputs are judged once the resets have met a clock edge of each
    // domain, since synchronized resets reach some flip-flops only then.
    repeat (4)
      @(posedge clk);
    monitor.checks_on = 1;
    axi.checks_on = 1;
    repeat (4)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (8)
      @(negedge clk);
    s_axi_aresetn = 1'b1;
    wait_cycles(8);
  endtask

  // ==========================================================================
  // Model cases
  // ==========================================================================
  localparam int MAX_SETUP  = 4096;
  localparam int MAX_EVENTS = 1024;
  localparam int MAX_FINAL  = 1024;

  logic [43:0] setup_writes [MAX_SETUP + 1];
  logic [71:0] case_events  [MAX_EVENTS + 1];
  logic [43:0] final_reads  [MAX_FINAL + 1];
  int          setup_count  = 0;
  int          event_count  = 0;
  int          final_count  = 0;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  // Each array is preset to ones, which no well-formed line holds, so a
  // short or unreadable file shows as a leftover preset.
  task automatic load_case(input string directory);
    string path;

    // Stimulus
    path = {directory, "/stimulus.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("case file missing: %s", path));
      return;
    end
    foreach (stimulus[i])
      stimulus[i] = '1;
    $readmemh(path, stimulus);
    stimulus_count = int'(stimulus[0]);
    if (stimulus[0] === '1 || stimulus_count == 0 || stimulus_count > MAX_STIMULUS) begin
      fail($sformatf("%s: bad cycle count", path));
      stimulus_count = 0;
    end
    for (int i = 1; i <= stimulus_count; i++) begin
      if ($isunknown(stimulus[i]) || stimulus[i][67:66] != 2'b00) begin
        fail($sformatf("%s: line %0d unreadable", path, i));
        break;
      end
    end

    // Setup writes
    path = {directory, "/setup.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("case file missing: %s", path));
      return;
    end
    foreach (setup_writes[i])
      setup_writes[i] = '1;
    $readmemh(path, setup_writes);
    setup_count = int'(setup_writes[0]);
    if (setup_writes[0] === '1 || setup_count > MAX_SETUP) begin
      fail($sformatf("%s: bad write count", path));
      setup_count = 0;
    end
    for (int i = 1; i <= setup_count; i++) begin
      if ($isunknown(setup_writes[i]) || setup_writes[i] === '1) begin
        fail($sformatf("%s: line %0d unreadable", path, i));
        break;
      end
    end

    // Events
    path = {directory, "/events.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("case file missing: %s", path));
      return;
    end
    foreach (case_events[i])
      case_events[i] = '1;
    $readmemh(path, case_events);
    event_count = int'(case_events[0]);
    if (case_events[0] === '1 || event_count > MAX_EVENTS) begin
      fail($sformatf("%s: bad event count", path));
      event_count = 0;
    end
    for (int i = 1; i <= event_count; i++) begin
      if ($isunknown(case_events[i]) || !(case_events[i][47:44] inside {4'd1, 4'd2, 4'd3})) begin
        fail($sformatf("%s: line %0d unreadable or of unknown kind", path, i));
        break;
      end
      if (i > 1 && case_events[i][71:48] < case_events[i - 1][71:48]) begin
        fail($sformatf("%s: line %0d out of order", path, i));
        break;
      end
    end

    // Final reads
    path = {directory, "/final.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("case file missing: %s", path));
      return;
    end
    foreach (final_reads[i])
      final_reads[i] = '1;
    $readmemh(path, final_reads);
    final_count = int'(final_reads[0]);
    if (final_reads[0] === '1 || final_count > MAX_FINAL) begin
      fail($sformatf("%s: bad read count", path));
      final_count = 0;
    end
    for (int i = 1; i <= final_count; i++) begin
      if ($isunknown(final_reads[i]) || final_reads[i] === '1) begin
        fail($sformatf("%s: line %0d unreadable", path, i));
        break;
      end
    end

    // Expected beats and latency origins
    monitor.load(directory);
  endtask

  int pulses_open = 0;

  // Events run in order. A write holds the list until its response, and
  // each reset pulse runs on its own.
  task automatic apply_events();
    for (int i = 1; i <= event_count; i++) begin
      longint      when;
      logic [3:0]  kind;
      logic [11:0] address;
      logic [31:0] data;
      when    = stream_start + longint'(case_events[i][71:48]);
      kind    = case_events[i][47:44];
      address = case_events[i][43:32];
      data    = case_events[i][31:0];
      if (cycle > when) begin
        fail($sformatf("event %0d due at cycle %0d started late, at cycle %0d", i, when, cycle));
        continue;
      end
      wait_until(when);
      case (kind)
        4'd1: axi.write_expect(address, data, ALL_BYTES, OKAY);
        4'd2: begin
          pulses_open++;
          fork
            begin
              axi_reset_pulse(int'(data));
              pulses_open--;
            end
          join_none
        end
        4'd3: begin
          pulses_open++;
          fork
            begin
              core_reset_pulse(int'(data));
              pulses_open--;
            end
          join_none
        end
        default: fail($sformatf("event %0d of unknown kind %0d", i, kind));
      endcase
    end
    while (pulses_open > 0)
      @(posedge clk);
  endtask

  task automatic run_case();
    longint start;
    longint drained;

    load_case(case_dir);
    if (errors + monitor.errors > 0)
      return;

    start_up();

    // Setup
    for (int i = 1; i <= setup_count; i++)
      axi.write_expect(setup_writes[i][43:32], setup_writes[i][31:0], ALL_BYTES, OKAY);

    // Stream, events and drain
    start = cycle + 16;
    if (start[0] == 1'b1)
      start++;
    drained = start + stimulus_count + DRAIN_CYCLES;
    watchdog_limit = 3 * (drained + 64 * longint'(final_count) + 1000);
    stream_go(start);
    apply_events();
    wait_until(drained);

    // Register reads after the drain
    for (int i = 1; i <= final_count; i++)
      axi.read_expect(final_reads[i][43:32], final_reads[i][31:0], ALL_BITS, OKAY,
                      $sformatf("final read %0d", i));

    // Figures
    if (monitor.latency_count > 0)
      $display("FIGURE latency_cycles %0d", monitor.max_latency);
    if (test_name == "workload") begin
      if (monitor.max_line_cycles < 0)
        fail("workload: no two merged lines of one group, so the line interval is not measured");
      else
        $display("FIGURE line_cycles %0d", monitor.max_line_cycles);
    end
  endtask

  // ==========================================================================
  // Directed checks, common steps
  // ==========================================================================
  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input string label);
    axi.read_expect(address, expected, ALL_BITS, OKAY, label);
  endtask

  task automatic expect_masked(input logic [11:0] address, input logic [31:0] expected,
                               input logic [31:0] mask, input string label);
    axi.read_expect(address, expected, mask, OKAY, label);
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    axi.write_expect(address, data, ALL_BYTES, OKAY);
  endtask

  function automatic logic [11:0] table_address(input int word);
    return ADDR_TABLE + 12'(word * 4);
  endfunction

  function automatic logic [31:0] table_pattern(input int word, input int salt);
    logic [31:0] value;
    value = 32'h9E37_79B9 * (word + 1) + 32'h7F4A_7C15 * salt;
    return value | 32'h0000_0001;
  endfunction

  // Merged line l against line k: exponent, pixels and, unless left out, the
  // incomplete flag
  function automatic bit same_line(input int line, input int reference, input bit with_flag = 1'b1);
    logic [4:0] compared;
    compared = {with_flag, 4'hF};
    if ((monitor.captured_header[line][16:12] & compared) !== (monitor.captured_header[reference][16:12] & compared))
      return 0;
    for (int beat = 0; beat < BEATS; beat++) begin
      if (monitor.captured_pixels[line][beat] !== monitor.captured_pixels[reference][beat])
        return 0;
    end
    return 1;
  endfunction

  task automatic expect_lines(input int count, input string label);
    if (monitor.lines != count)
      fail($sformatf("%s: %0d merged lines so far, expected %0d", label, monitor.lines, count));
  endtask

  // A group of zero pixels merges to zero at exponent 1: the second line
  // always shifts, and no later line sets the headroom flag.
  task automatic expect_zero_line(input int line, input logic [11:0] range_bin,
                                  input bit incomplete, input string label);
    logic [63:0] expected;
    expected = {47'h0, incomplete, 4'd1, range_bin};
    if (line >= monitor.lines) begin
      fail($sformatf("%s: merged line %0d missing", label, line));
      return;
    end
    if (monitor.captured_header[line] !== expected)
      fail($sformatf("%s: merged line %0d header %016h, expected %016h",
                     label, line, monitor.captured_header[line], expected));
    for (int beat = 0; beat < BEATS; beat++) begin
      if (monitor.captured_pixels[line][beat] !== 64'h0) begin
        fail($sformatf("%s: merged line %0d beat %0d is %016h, expected zero",
                       label, line, beat, monitor.captured_pixels[line][beat]));
        break;
      end
    end
  endtask

  task automatic run_zero_group(input logic [11:0] range_bin);
    stim_clear();
    void'(stim_group(range_bin, 32'h0000_0000));
    stream_go(cycle + 8);
    stream_wait();
    wait_cycles(DRAIN_CYCLES);
  endtask

  // ==========================================================================
  // Directed run: registers
  // ==========================================================================
  task automatic test_registers();
    logic [31:0] merged;
    logic [31:0] pattern;

    watchdog_limit = 60000;
    start_up();

    // Reset values
    $display("TEST registers: reset values");
    expect_reg(ADDR_ID, EXPECTED_ID, "ID");
    expect_reg(ADDR_CONTROL, 32'h0, "CONTROL reset");
    expect_reg(ADDR_STATUS, 32'h0, "STATUS reset");
    expect_reg(ADDR_LINES_IN, 32'h0, "LINES_IN reset");
    expect_reg(ADDR_LINES_OUT, 32'h0, "LINES_OUT reset");
    expect_reg(ADDR_SATURATIONS, 32'h0, "SATURATIONS reset");
    expect_reg(ADDR_CORE_RESETS, 32'h0, "CORE_RESETS reset");
    expect_reg(ADDR_EXPONENTS, 32'h0, "EXPONENTS reset");
    for (int s = 0; s < PASSES; s++) begin
      expect_reg(ADDR_OFFSET + 12'(8 * s), 32'h0, $sformatf("OFFSET[%0d] reset", s));
      expect_reg(ADDR_RATE + 12'(8 * s), 32'h0, $sformatf("RATE[%0d] reset", s));
    end

    // Byte address bits 1:0 are ignored
    expect_reg(ADDR_ID + 12'd1, EXPECTED_ID, "ID at byte 1");
    expect_reg(ADDR_ID + 12'd2, EXPECTED_ID, "ID at byte 2");
    expect_reg(ADDR_ID + 12'd3, EXPECTED_ID, "ID at byte 3");

    // Motion terms, every word with its own value
    $display("TEST registers: motion terms and byte strobes");
    for (int s = 0; s < PASSES; s++) begin
      write_reg(ADDR_OFFSET + 12'(8 * s), table_pattern(s, 1));
      write_reg(ADDR_RATE + 12'(8 * s), table_pattern(s, 2));
    end
    for (int s = 0; s < PASSES; s++) begin
      expect_reg(ADDR_OFFSET + 12'(8 * s), table_pattern(s, 1), $sformatf("OFFSET[%0d]", s));
      expect_reg(ADDR_RATE + 12'(8 * s), table_pattern(s, 2), $sformatf("RATE[%0d]", s));
    end

    // Byte strobes, every pattern
    for (int strobes = 0; strobes < 16; strobes++) begin
      pattern = 32'hA5C3_5A3C;
      write_reg(ADDR_OFFSET + 12'd24, 32'h1122_3344);
      axi.write_expect(ADDR_OFFSET + 12'd24, pattern, 4'(strobes), OKAY);
      merged = 32'h1122_3344;
      for (int b = 0; b < 4; b++) begin
        if (strobes[b])
          merged[8 * b +: 8] = pattern[8 * b +: 8];
      end
      expect_reg(ADDR_OFFSET + 12'd24, merged, $sformatf("OFFSET[3] after strobes %b", 4'(strobes)));
    end
    axi.write_expect(ADDR_RATE + 12'd1, 32'hCAFE_F00D, ALL_BYTES, OKAY);
    expect_reg(ADDR_RATE, 32'hCAFE_F00D, "RATE[0] written at byte 1");

    // CONTROL
    axi.write_expect(ADDR_CONTROL, 32'h1, 4'b1110, OKAY);
    expect_masked(ADDR_CONTROL, 32'h0, 32'h1, "CONTROL.ENABLE after a write without byte 0");
    axi.write_expect(ADDR_CONTROL, 32'h1, 4'b0001, OKAY);
    expect_masked(ADDR_CONTROL, 32'h1, 32'h1, "CONTROL.ENABLE set");
    axi.write_expect(ADDR_CONTROL, 32'h0, 4'b0000, OKAY);
    expect_masked(ADDR_CONTROL, 32'h1, 32'h1, "CONTROL.ENABLE after a write without strobes");
    axi.write_expect(ADDR_CONTROL, 32'h0, ALL_BYTES, OKAY);
    expect_masked(ADDR_CONTROL, 32'h0, 32'h1, "CONTROL.ENABLE cleared");

    // Write and read presented together
    $display("TEST registers: write and read in one cycle");
    same_cycle_write_read(ADDR_OFFSET + 12'd40, 32'h3141_5926, "OFFSET[5]");
    same_cycle_write_read(ADDR_CONTROL, 32'h0000_0001, "CONTROL");
    write_reg(ADDR_CONTROL, 32'h0);

    // Table words
    $display("TEST registers: residual table");
    for (int word = 0; word < 512; word++)
      write_reg(table_address(word), table_pattern(word, 3));
    for (int word = 0; word < 512; word++)
      expect_reg(table_address(word), table_pattern(word, 3), $sformatf("TABLE[%0d]", word));
    axi.write_expect(table_address(7), 32'hAABB_CCDD, 4'b0101, OKAY);
    merged = table_pattern(7, 3);
    merged[7:0] = 8'hDD;
    merged[23:16] = 8'hBB;
    expect_reg(table_address(7), merged, "TABLE[7] after strobes 0101");
    expect_reg(table_address(7) + 12'd3, merged, "TABLE[7] read at byte 3");
    same_cycle_write_read(table_address(100), 32'h2718_2818, "TABLE[100]");

    // Status bits
    status_bits();

    // Resets alone
    register_resets();
    expect_lines(0, "registers run");
  endtask

  // A write and a read of one address presented in one cycle, with the write
  // response held back, so the read must wait for the write to finish.
  task automatic same_cycle_write_read(input logic [11:0] address, input logic [31:0] data, input string label);
    logic [31:0] read_data;
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    int          write_status;
    int          read_status;
    realtime     write_done;
    realtime     read_done;

    wait_until(odd_cycle_after(2));
    axi.bready_delay = 6;
    fork
      begin
        axi.write_raw(address, data, ALL_BYTES, write_resp, write_status);
        write_done = $realtime;
      end
      begin
        axi.read_raw(address, read_data, read_resp, read_status);
        read_done = $realtime;
      end
    join
    axi.bready_delay = 0;
    if (write_status != axi.DONE || read_status != axi.DONE)
      fail($sformatf("%s: write and read together did not complete (status %0d, %0d)", label, write_status, read_status));
    else if (write_resp !== OKAY || read_resp !== OKAY)
      fail($sformatf("%s: write and read together gave %s and %s", label, axi.resp_name(write_resp), axi.resp_name(read_resp)));
    else if (read_data !== data)
      fail($sformatf("%s: read with the write returned 0x%08h, expected the new value 0x%08h", label, read_data, data));
    else if (read_done <= write_done)
      fail($sformatf("%s: read response at %0t came before the write response was accepted at %0t", label, read_done, write_done));
  endtask

  task automatic status_bits();
    $display("TEST registers: status bits");
    write_reg(ADDR_CONTROL, 32'h1);

    // A stray beat, then seventeen early headers of bin 0. Every header
    // counts as a pass, so the last one is pass 16 and is dropped.
    stim_clear();
    stim_pixels(1, 32'h0001_0001);
    stim_idle(4);
    for (int pass = 0; pass <= PASSES; pass++) begin
      stim_header(12'h000, 32'h0);
      stim_pixels(3, 32'h0002_0002);
    end
    stim_idle(4);
    stream_go(cycle + 4);
    stream_wait();
    wait_cycles(DRAIN_CYCLES);

    expect_masked(ADDR_STATUS, STATUS_BROKEN | STATUS_OVERPASS | STATUS_STRAY, ~STATUS_ACTIVE, "STATUS after faults");
    expect_reg(ADDR_LINES_IN, 32'd17, "LINES_IN after seventeen headers");
    expect_reg(ADDR_LINES_OUT, 32'h0, "LINES_OUT after broken lines");
    expect_reg(ADDR_EXPONENTS, 32'h0, "EXPONENTS after broken lines");
    expect_lines(0, "broken lines");

    // Write one to clear
    axi.write_expect(ADDR_STATUS, STATUS_BROKEN, 4'b0000, OKAY);
    expect_masked(ADDR_STATUS, STATUS_BROKEN | STATUS_OVERPASS | STATUS_STRAY, ~STATUS_ACTIVE, "STATUS after a clear without strobes");
    write_reg(ADDR_STATUS, STATUS_BROKEN);
    expect_masked(ADDR_STATUS, STATUS_OVERPASS | STATUS_STRAY, ~STATUS_ACTIVE, "STATUS after clearing BROKEN");
    write_reg(ADDR_STATUS, 32'hFFFF_FCF0);
    expect_masked(ADDR_STATUS, STATUS_OVERPASS | STATUS_STRAY, ~STATUS_ACTIVE, "STATUS after writing undefined and read-only bits");
    write_reg(ADDR_STATUS, STATUS_STRAY);
    expect_masked(ADDR_STATUS, STATUS_OVERPASS, ~STATUS_ACTIVE, "STATUS after clearing STRAY");
    write_reg(ADDR_STATUS, ALL_BITS);
    expect_masked(ADDR_STATUS, 32'h0, ~STATUS_ACTIVE, "STATUS after clearing all");
  endtask

  task automatic register_resets();
    $display("TEST registers: control-port reset alone");
    write_reg(ADDR_CONTROL, 32'h1);
    axi_reset_pulse(6);
    wait_cycles(8);
    expect_reg(ADDR_CONTROL, 32'h0, "CONTROL after a control-port reset");
    for (int s = 0; s < PASSES; s++) begin
      expect_reg(ADDR_OFFSET + 12'(8 * s), 32'h0, $sformatf("OFFSET[%0d] after a control-port reset", s));
      expect_reg(ADDR_RATE + 12'(8 * s), 32'h0, $sformatf("RATE[%0d] after a control-port reset", s));
    end
    expect_reg(ADDR_LINES_IN, 32'd17, "LINES_IN kept through a control-port reset");
    expect_reg(table_address(0), table_pattern(0, 3), "TABLE[0] kept through a control-port reset");
    expect_reg(table_address(511), table_pattern(511, 3), "TABLE[511] kept through a control-port reset");

    $display("TEST registers: core reset alone");
    write_reg(ADDR_OFFSET + 12'd8, 32'h0BAD_CAFE);
    write_reg(ADDR_CONTROL, 32'h1);
    stim_clear();
    stim_pixels(1, 32'h0);
    stream_go(cycle + 4);
    stream_wait();
    wait_cycles(8);
    expect_masked(ADDR_STATUS, STATUS_STRAY, STATUS_STICKY, "STATUS.STRAY before the core reset");
    fork
      core_reset_pulse(40);
      begin
        wait_cycles(12);
        expect_masked(ADDR_STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET, "STATUS.CORE_RESET during the core reset");
      end
    join
    wait_cycles(8);
    expect_reg(ADDR_STATUS, 32'h0, "STATUS after the core reset");
    expect_reg(ADDR_LINES_IN, 32'h0, "LINES_IN after the core reset");
    expect_reg(ADDR_CORE_RESETS, 32'h1, "CORE_RESETS after one core reset");
    expect_masked(ADDR_CONTROL, 32'h1, 32'h1, "CONTROL kept through a core reset");
    expect_reg(ADDR_OFFSET + 12'd8, 32'h0BAD_CAFE, "OFFSET[1] kept through a core reset");
    expect_reg(table_address(5), table_pattern(5, 3), "TABLE[5] kept through a core reset");
    core_reset_pulse(3);
    wait_cycles(8);
    expect_reg(ADDR_CORE_RESETS, 32'h2, "CORE_RESETS after two core resets");
  endtask

  // ==========================================================================
  // Directed run: resets and the residual-table handshake
  // ==========================================================================
  logic [31:0] table_model [8];

  task automatic table_write_checked(input int word, input logic [31:0] data, input string label);
    axi.write_expect(table_address(word), data, ALL_BYTES, OKAY);
    table_model[word] = data;
  endtask

  task automatic table_read_checked(input int word, input string label);
    axi.read_expect(table_address(word), table_model[word], ALL_BITS, OKAY, label);
  endtask

  // An access in the first control-port cycle after the core reset ends may
  // still see the core in reset. Either outcome is accepted, provided that
  // it agrees with what the table then holds.
  task automatic first_access_after_core_reset(input int word, input logic [31:0] data, input string label);
    logic [1:0] resp;
    int status;
    axi.write_raw(table_address(word), data, ALL_BYTES, resp, status);
    if (status != axi.DONE) begin
      fail($sformatf("%s: write did not complete", label));
      return;
    end
    if (resp === OKAY)
      table_model[word] = data;
    else if (resp !== SLVERR)
      fail($sformatf("%s: response %s", label, axi.resp_name(resp)));
    wait_cycles(8);
    table_read_checked(word, {label, ", read back"});
  endtask

  task automatic test_table_reset();
    int caught;
    int pending;
    watchdog_limit = 120000;
    start_up();
    write_reg(ADDR_CONTROL, 32'h1);
    for (int word = 0; word < 8; word++)
      table_write_checked(word, table_pattern(word, 5), "table setup");

    // The rest of row 0, which the zero groups read. An unwritten word is
    // unknown in a four-state simulation.
    for (int word = 8; word < 32; word++)
      write_reg(table_address(word), 32'h0);

    // R7 control-port reset alone with every request code standing
    for (int accesses = 1; accesses <= 3; accesses++) begin
      $display("TEST R7 control-port reset alone after %0d table writes", accesses);
      for (int i = 0; i < accesses; i++)
        table_write_checked(1, table_pattern(1, 10 * accesses + i), "table write before the reset");
      axi_reset_pulse(5);
      table_read_checked(0, "R7 TABLE[0] read in the first cycle after the control-port reset");
      table_read_checked(1, "R7 TABLE[1] after the control-port reset");
      for (int i = 0; i < 3; i++) begin
        table_write_checked(2, table_pattern(2, 20 * accesses + i), "R7 table write after the control-port reset");
        table_read_checked(2, "R7 TABLE[2] after the control-port reset");
      end
    end
    write_reg(ADDR_CONTROL, 32'h1);

    // R7 core reset alone with every request code standing
    for (int accesses = 1; accesses <= 3; accesses++) begin
      $display("TEST R7 core reset alone after %0d table writes", accesses);
      for (int i = 0; i < accesses; i++)
        table_write_checked(1, table_pattern(1, 30 * accesses + i), "table write before the reset");
      core_reset_pulse(5);
      first_access_after_core_reset(3, table_pattern(3, 40 + accesses), "R7 TABLE[3] written in the first cycle after the core reset");
      table_read_checked(0, "R7 TABLE[0] after the core reset");
      table_read_checked(1, "R7 TABLE[1] after the core reset");
      for (int i = 0; i < 3; i++) begin
        table_write_checked(2, table_pattern(2, 50 * accesses + i), "R7 table write after the core reset");
        table_read_checked(2, "R7 TABLE[2] after the core reset");
      end
    end
    core_reset_pulse(5);
    begin
      logic [31:0] data;
      logic [1:0] resp;
      int status;
      axi.read_raw(table_address(0), data, resp, status);
      if (status != axi.DONE)
        fail("R7 TABLE[0] read in the first cycle after the core reset did not complete");
      else if (resp === OKAY && data !== table_model[0])
        fail($sformatf("R7 TABLE[0] read in the first cycle after the core reset returned 0x%08h with OKAY, expected 0x%08h", data, table_model[0]));
      else if (resp === SLVERR && data !== 32'h0)
        fail($sformatf("R7 TABLE[0] read in the first cycle after the core reset returned 0x%08h with SLVERR, expected zero", data));
      else if (resp !== OKAY && resp !== SLVERR)
        fail($sformatf("R7 TABLE[0] read in the first cycle after the core reset gave %s", axi.resp_name(resp)));
    end

    // Accesses presented during the control-port reset wait for its end
    $display("TEST R7 accesses presented during a control-port reset");
    fork
      axi_reset_pulse(10);
      begin
        wait_cycles(3);
        table_write_checked(4, table_pattern(4, 60), "table write presented during the control-port reset");
      end
    join
    table_read_checked(4, "TABLE[4] after a write presented during the control-port reset");
    write_reg(ADDR_CONTROL, 32'h1);

    // Table access while the core is in reset
    $display("TEST table access while the core is in reset");
    // The refused write is the last table access before the reset ends, so
    // a request left standing would apply it afterwards.
    fork
      core_reset_pulse(60);
      begin
        wait_cycles(6);
        axi.read_expect(table_address(4), 32'h0, ALL_BITS, SLVERR, "TABLE[4] read while the core is in reset");
        expect_masked(ADDR_STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET, "STATUS.CORE_RESET while the core is in reset");
        axi.write_expect(table_address(4), 32'h5555_AAAA, ALL_BYTES, SLVERR);
      end
    join
    wait_cycles(40);
    expect_masked(ADDR_STATUS, 32'h0, STATUS_CORE_RESET, "STATUS.CORE_RESET after the core reset");
    table_read_checked(4, "TABLE[4] after a write refused during the core reset");

    // Resets falling while a table write or read is pending
    for (int sweep = 0; sweep < 4; sweep++) begin
      bit    is_write;
      bit    control_reset;
      string name;
      is_write = sweep % 2 == 0;
      control_reset = sweep >= 2;
      name = $sformatf("%s reset falling while a table %s is pending",
                       control_reset ? "control-port" : "core", is_write ? "write" : "read");
      $display("TEST %s%s", control_reset ? "R7 " : "", name);
      caught = 0;
      for (int step = 0; step < PENDING_STEPS; step++) begin
        pending_table_access(is_write, is_write ? 5 : 6, step, control_reset, pending);
        caught += pending;
      end
      if (caught == 0)
        fail($sformatf("%s: no trial met a pending access", name));
      else
        $display("%0d of %0d trials met a pending access", caught, PENDING_STEPS);
    end
    write_reg(ADDR_CONTROL, 32'h1);

    // Merged line, then a core reset alone
    $display("TEST R7 merged line, then a core reset alone");
    run_zero_group(12'h000);
    expect_zero_line(0, 12'h000, 1'b0, "zero group");
    expect_reg(ADDR_LINES_OUT, 32'h1, "LINES_OUT after one merged line");
    expect_reg(ADDR_LINES_IN, 32'd16, "LINES_IN after one group");
    expect_reg(ADDR_EXPONENTS, 32'h1, "EXPONENTS after one merged line of bin 0");
    core_reset_pulse(5);
    wait_cycles(4);
    expect_reg(ADDR_LINES_OUT, 32'h0, "R7 LINES_OUT right after a core reset");
    wait_cycles(200);
    expect_reg(ADDR_LINES_OUT, 32'h0, "R7 LINES_OUT 200 cycles after a core reset");
    expect_reg(ADDR_LINES_IN, 32'h0, "LINES_IN after a core reset");
    expect_reg(ADDR_EXPONENTS, 32'h0, "EXPONENTS after a core reset");
    expect_lines(1, "after the core reset");

    // Core reset in mid-group and mid-line
    core_reset_mid_traffic();

    // Control-port reset in mid-group and mid-line
    axi_reset_mid_traffic();
  endtask


  // Reset falling `step` half cycles and an eighth after an acceptance.
  // raised_next tells whether the response rose at the first aclk edge
  // after the fall.
  task automatic reset_after_acceptance(input  bit     is_write,
                                        input  int     step,
                                        input  bit     control_reset,
                                        input  longint responses,
                                        output int     pending,
                                        output bit     raised_next);
    int waited;
    waited = 0;
    while (waited <= axi.timeout_cycles) begin
      @(posedge aclk_sample);
      if (is_write && s_axi_awvalid && s_axi_awready === 1'b1)
        break;
      if (!is_write && s_axi_arvalid && s_axi_arready === 1'b1)
        break;
      waited++;
    end
    #(period_ns / 4.0 + step * period_ns / 2.0 + period_ns / 8.0);
    if (is_write)
      pending = (axi.write_responses == responses && s_axi_bvalid !== 1'b1) ? 1 : 0;
    else
      pending = (axi.read_responses == responses && s_axi_rvalid !== 1'b1) ? 1 : 0;
    if (control_reset)
      s_axi_aresetn = 1'b0;
    else
      rst_n = 1'b0;
    fork
      begin
        @(posedge aclk_sample);
        #(period_ns / 2.0);
        raised_next = is_write ? s_axi_bvalid === 1'b1 : s_axi_rvalid === 1'b1;
      end
      repeat (4)
        @(negedge clk);
    join
    s_axi_aresetn = 1'b1;
    rst_n = 1'b1;
  endtask

  // One trial: a table write or read is accepted, and `step` half cycles and
  // an eighth later a reset falls, away from any clock edge. The access was
  // pending if no response had been raised by then. A core reset must end a
  // pending access with SLVERR, and a control-port reset abandons it.
  localparam int PENDING_STEPS = 40;

  task automatic pending_table_access(input  bit is_write,
                                      input  int word,
                                      input  int step,
                                      input  bit control_reset,
                                      output int pending);
    logic [31:0] new_value;
    logic [31:0] data;
    logic [1:0]  resp;
    int          status;
    longint      responses;
    bit          raised_next;
    bit          completed;
    string       access;
    string       label;

    if (is_write)
      access = "write";
    else
      access = "read";
    label = $sformatf("%s reset %0d.%0d cycles after TABLE[%0d] %s accepted",
                      control_reset ? "control-port" : "core", step / 2, step % 2 ? 625 : 125,
                      word, access);
    new_value = table_pattern(word, 100 + step + (control_reset ? 50 : 0) + (is_write ? 0 : 200));
    pending = 0;
    wait_until(odd_cycle_after(2));
    responses = is_write ? axi.write_responses : axi.read_responses;

    fork
      begin
        if (is_write)
          axi.write_raw(table_address(word), new_value, ALL_BYTES, resp, status);
        else
          axi.read_raw(table_address(word), data, resp, status);
      end
      reset_after_acceptance(is_write, step, control_reset, responses, pending, raised_next);
    join

    // The core finishes an access at a clk edge, and the control port sees a
    // core reset at its first aclk edge after the fall. A response raised at
    // that edge is OKAY when the core finished the access before the reset.
    completed = pending && !control_reset && raised_next && resp === OKAY;
    if (completed)
      $display("%s: finished before the reset, OKAY", label);

    // Response. A control-port reset also abandons a response that was
    // raised but not yet accepted.
    if (control_reset && status == axi.ABANDONED) begin
      if (!pending && is_write)
        table_model[word] = new_value;
    end else if (pending && control_reset) begin
      fail($sformatf("%s: pending access completed (%s) through the reset", label, axi.resp_name(resp)));
    end else if (status != axi.DONE) begin
      fail($sformatf("%s: no response (%s)", label, status == axi.TIMEOUT ? "timeout" : "abandoned"));
    end else if (pending && !completed && resp !== SLVERR) begin
      fail($sformatf("%s: pending access ended with %s, expected SLVERR", label, axi.resp_name(resp)));
    end else if (!pending && resp !== OKAY) begin
      fail($sformatf("%s: access answered before the reset gave %s", label, axi.resp_name(resp)));
    end else if (!is_write && resp === OKAY && data !== table_model[word]) begin
      fail($sformatf("%s: read returned 0x%08h, expected 0x%08h", label, data, table_model[word]));
    end

    // An interrupted write may or may not have been applied
    wait_cycles(8);
    axi.read_value(table_address(word), data, label);
    if (is_write && completed) begin
      if (data !== new_value)
        fail($sformatf("%s: TABLE[%0d] holds 0x%08h after OKAY, expected the new 0x%08h",
                       label, word, data, new_value));
      table_model[word] = data;
    end else if (is_write && pending) begin
      if (data !== table_model[word] && data !== new_value)
        fail($sformatf("%s: TABLE[%0d] holds 0x%08h, neither the old 0x%08h nor the new 0x%08h",
                       label, word, data, table_model[word], new_value));
      table_model[word] = data;
    end else begin
      if (is_write && resp === OKAY)
        table_model[word] = new_value;
      if (data !== table_model[word])
        fail($sformatf("%s: TABLE[%0d] holds 0x%08h, expected 0x%08h", label, word, data, table_model[word]));
      table_model[word] = data;
    end
    table_read_checked(0, {label, ", TABLE[0] afterwards"});
  endtask

  // R4 core reset inside a group and inside a line. The first header after
  // the reset starts a group at pass 0, so the rest of the interrupted group
  // merges nothing, and the clean group after it merges one line.
  task automatic core_reset_mid_traffic();
    int     lines_before;
    longint start;
    $display("TEST R4 core reset in mid-group and mid-line, then a clean group");
    lines_before = monitor.lines;
    stim_clear();
    void'(stim_group(12'h004, 32'h0000_0000));
    stim_idle(64);
    void'(stim_group(12'h008, 32'h0000_0000));
    start = cycle + 8;
    stream_go(start);
    wait_until(start + 7 * LINE_CYCLES + 128);
    core_reset_pulse(6);
    stream_wait();
    wait_cycles(DRAIN_CYCLES);
    expect_lines(lines_before + 1, "core reset in mid-group");
    expect_zero_line(lines_before, 12'h008, 1'b0, "clean group after the core reset");
    expect_reg(ADDR_LINES_IN, 32'd24, "LINES_IN after the core reset in mid-group");
    expect_reg(ADDR_LINES_OUT, 32'd1, "LINES_OUT after the core reset in mid-group");
    expect_masked(ADDR_STATUS, STATUS_STRAY, STATUS_STICKY, "STATUS after the core reset in mid-line");
    expect_reg(ADDR_EXPONENTS, 32'h1, "EXPONENTS after the clean group");
  endtask

  // R6 control-port reset inside a group and inside a line. The group runs to
  // its end with the incomplete flag, the next group starts disabled, and a
  // group after the enable is set again is clean.
  task automatic axi_reset_mid_traffic();
    int     lines_before;
    longint start;
    $display("TEST R6 control-port reset in mid-group and mid-line");
    lines_before = monitor.lines;
    write_reg(ADDR_STATUS, ALL_BITS);
    stim_clear();
    void'(stim_group(12'h00C, 32'h0000_0000));
    stim_idle(64);
    void'(stim_group(12'h010, 32'h0000_0000));
    start = cycle + 8;
    stream_go(start);
    wait_until(start + 7 * LINE_CYCLES + 128);
    axi_reset_pulse(8);
    stream_wait();
    wait_cycles(DRAIN_CYCLES);
    expect_lines(lines_before + 1, "control-port reset in mid-group");
    expect_zero_line(lines_before, 12'h00C, 1'b1, "group that saw a control-port reset");
    expect_reg(ADDR_CORE_RESETS, 32'h0, "CORE_RESETS after a control-port reset");
    expect_masked(ADDR_CONTROL, 32'h0, 32'h1, "CONTROL after a control-port reset");

    write_reg(ADDR_CONTROL, 32'h1);
    run_zero_group(12'h014);
    expect_lines(lines_before + 2, "group after the enable is set again");
    expect_zero_line(lines_before + 1, 12'h014, 1'b0, "group after the enable is set again");
    expect_reg(ADDR_LINES_OUT, 32'd3, "LINES_OUT after the control-port reset groups");
    expect_masked(ADDR_STATUS, 32'h0, STATUS_STICKY, "STATUS after clean groups");
  endtask

  // ==========================================================================
  // Directed run: requests that meet
  // ==========================================================================
  localparam logic [31:0] TEST_PIXEL = {16'sd3000, 16'sd8000};

  task automatic run_group(input logic [11:0] range_bin, output longint start, output int final_header);
    stim_clear();
    final_header = stim_group(range_bin, TEST_PIXEL);
    start = cycle + 16;
    if (start[0] == 1'b1)
      start++;
    stream_go(start);
  endtask

  task automatic finish_group();
    stream_wait();
    wait_cycles(DRAIN_CYCLES);
  endtask

  task automatic expect_same(input int line, input bit same, input string label);
    if (line >= monitor.lines) begin
      fail($sformatf("%s: merged line %0d missing", label, line));
      return;
    end
    if (same && !same_line(line, 0))
      fail($sformatf("%s: merged line %0d (header %016h) differs from the reference line (header %016h)",
                     label, line, monitor.captured_header[line], monitor.captured_header[0]));
    if (!same && same_line(line, 0))
      fail($sformatf("%s: merged line %0d equals the reference line, so the change had no effect", label, line));
  endtask

  // ==========================================================================
  // Requests: final passes broken around the schedule start
  // ==========================================================================
  // Pass 15 of bins 0x050 to 0x052 ends after 232, 233 and 234 pixel beats
  // and is followed by idle cycles, so the gap falls just before, at and just
  // after the beat that starts the read schedule. None of these lines may
  // send a merged line or change the exponents, and none may keep a read
  // schedule running past the fault. A schedule shows at the control port
  // only through the prefetch, which reads the table once every eight pairs
  // and holds a table read back by a cycle, so table reads are timed through
  // the window in which the schedule would run. Pass 15 of bin 0x053 is
  // complete and timed the same way; it must meet a prefetch, or the window
  // proves nothing.
  localparam int LATENCY_BOUND = 274;
  localparam int TRIAL_SPAN    = 600;
  localparam int SWEEP_FIRST   = 236;
  localparam int SWEEP_LAST    = 480;

  task automatic timed_table_read(input int word, input string label, output int read_cycles);
    axi.read_expect(table_address(word), table_pattern(word, 7), ALL_BITS, OKAY, label);
    read_cycles = int'(last_read_response - last_read_accept);
  endtask

  // Pauses of 0 to 3 control-port cycles in turn move the requests through
  // every phase of the prefetch.
  task automatic table_read_sweep(input  longint first,
                                  input  longint last,
                                  input  int     idle_cycles,
                                  input  string  label,
                                  output int     reads,
                                  output int     slow_reads);
    int read_cycles;
    reads = 0;
    slow_reads = 0;
    if (cycle > first) begin
      fail($sformatf("%s: table reads due at cycle %0d started late, at cycle %0d", label, first, cycle));
      return;
    end
    wait_until(first);
    while (cycle < last) begin
      timed_table_read(reads % 32, label, read_cycles);
      if (read_cycles != idle_cycles)
        slow_reads++;
      wait_cycles(2 * (reads % 4));
      reads++;
    end
  endtask

  task automatic broken_final_passes();
    int          broken_beats [3] = '{232, 233, 234};
    int          headers [4];
    int          idle_cycles;
    int          read_cycles;
    int          reads;
    int          slow_reads;
    int          lines_before;
    longint      start;
    longint      first_beat;
    logic [31:0] exponents;
    logic [31:0] expected_exponents;
    string       label;

    // Table read time on an idle block
    idle_cycles = -1;
    for (int pause = 0; pause < 8; pause++) begin
      wait_cycles(pause);
      timed_table_read(pause, "table read on an idle block", read_cycles);
      if (idle_cycles < 0)
        idle_cycles = read_cycles;
      else if (read_cycles != idle_cycles)
        fail($sformatf("table read on an idle block: %0d cycles after a pause of %0d, %0d before",
                       read_cycles, pause, idle_cycles));
    end

    write_reg(ADDR_STATUS, ALL_BITS);
    lines_before = monitor.lines;

    // Passes 0 to 14 back to back, then each final pass alone. Every final
    // header sits an even number of cycles after the first, so all four
    // lines meet the control-port clock in the same phase.
    stim_clear();
    for (int pass = 0; pass < PASSES - 1; pass++) begin
      for (int bin = 0; bin < 4; bin++) begin
        stim_header(12'h050 + 12'(bin), 32'h0);
        stim_pixels(BEATS, TEST_PIXEL);
      end
    end
    for (int bin = 0; bin < 4; bin++) begin
      headers[bin] = stimulus_count;
      stim_header(12'h050 + 12'(bin), 32'h0);
      stim_pixels(bin < 3 ? broken_beats[bin] : BEATS, TEST_PIXEL);
      stim_idle(headers[bin] + TRIAL_SPAN - stimulus_count);
    end

    start = cycle + 16;
    if (start[0] == 1'b1)
      start++;
    stream_go(start);

    // The header at stream index h is in the input register in cycle
    // start + h + 1, and the first pixel beat in the next cycle.
    first_beat = start + headers[0] + 2;

    // Exponents once pass 14 of every bin has begun to merge
    wait_until(first_beat + 60);
    axi.read_value(ADDR_EXPONENTS, expected_exponents, "EXPONENTS after pass 14");

    // Trials
    for (int bin = 0; bin < 4; bin++) begin
      first_beat = start + headers[bin] + 2;
      if (bin < 3)
        label = $sformatf("pass 15 of bin 0x%03h broken after %0d pixel beats", 12'h050 + 12'(bin), broken_beats[bin]);
      else
        label = "complete pass 15 of bin 0x053 after the broken ones";
      table_read_sweep(first_beat + SWEEP_FIRST, first_beat + SWEEP_LAST, idle_cycles, label, reads, slow_reads);
      $display("%s: %0d of %0d table reads took longer than %0d cycles", label, slow_reads, reads, idle_cycles);
      wait_until(first_beat + LATENCY_BOUND + BEATS);

      if (bin < 3) begin
        if (slow_reads != 0)
          fail($sformatf("%s: %0d table reads took longer than the %0d cycles of an idle block, so a read schedule ran after the fault",
                         label, slow_reads, idle_cycles));
        expect_lines(lines_before, label);
        expect_masked(ADDR_STATUS, STATUS_BROKEN, STATUS_STICKY, label);
        write_reg(ADDR_STATUS, ALL_BITS);
      end else begin
        if (slow_reads == 0)
          fail($sformatf("%s: no table read met a prefetch, so the reads cannot show a read schedule", label));
        expect_lines(lines_before + 1, label);
        expect_same(lines_before, 1, label);
        if (monitor.lines > lines_before && monitor.captured_header[lines_before][11:0] !== 12'h053)
          fail($sformatf("%s: merged line header %016h", label, monitor.captured_header[lines_before]));
        expect_masked(ADDR_STATUS, 32'h0, STATUS_STICKY, label);
        expected_exponents[15:12] = monitor.captured_header[0][15:12];
      end
      axi.read_value(ADDR_EXPONENTS, exponents, label);
      if (exponents !== expected_exponents)
        fail($sformatf("%s: EXPONENTS %08h, expected %08h", label, exponents, expected_exponents));
    end
  endtask

  task automatic test_requests();
    longint start;
    int     final_header;
    int     result [int];
    int     first_set;
    logic [31:0] status;

    watchdog_limit = 150000;
    start_up();
    for (int word = 0; word < 32; word++)
      write_reg(table_address(word), table_pattern(word, 7));
    write_reg(ADDR_CONTROL, 32'h1);
    calibrate_write(ADDR_OFFSET + 12'd120, 32'h0);

    // Reference group right after reset
    $display("TEST R4 first group after reset is merged");
    run_group(12'h000, start, final_header);
    finish_group();
    expect_lines(1, "first group after reset");
    if (monitor.lines > 0 && monitor.captured_header[0][16:0] !== {1'b0, monitor.captured_header[0][15:12], 12'h000})
      fail($sformatf("first group after reset: header %016h", monitor.captured_header[0]));

    // Motion term written at the edge that captures the final-pass header.
    // The header sits in the stream at an odd index, so an even start puts
    // its capturing edge on a control-port clock edge.
    $display("TEST write of OFFSET[15] at the edge capturing the final-pass header");
    run_group(12'h004, start, final_header);
    aligned_write(ADDR_OFFSET + 12'd120, 32'h8000_0000, ALL_BYTES, start + final_header + 1, OKAY, "OFFSET[15] against the header");
    finish_group();
    expect_same(1, 1, "OFFSET[15] written at the header edge");
    run_group(12'h008, start, final_header);
    finish_group();
    expect_same(2, 0, "OFFSET[15] written before the group");
    write_reg(ADDR_OFFSET + 12'd120, 32'h0);

    $display("TEST write of RATE[15] at the edge capturing the final-pass header");
    run_group(12'h00C, start, final_header);
    aligned_write(ADDR_RATE + 12'd120, 32'h0100_0000, ALL_BYTES, start + final_header + 1, OKAY, "RATE[15] against the header");
    finish_group();
    expect_same(3, 1, "RATE[15] written at the header edge");
    run_group(12'h010, start, final_header);
    finish_group();
    expect_same(4, 0, "RATE[15] written before the group");
    write_reg(ADDR_RATE + 12'd120, 32'h0);

    // Enable changed inside a group
    $display("TEST R6 CONTROL.ENABLE cleared and set inside a group");
    run_group(12'h014, start, final_header);
    wait_until(start + 4 * LINE_CYCLES + 32);
    write_reg(ADDR_CONTROL, 32'h0);
    expect_masked(ADDR_STATUS, STATUS_ACTIVE, STATUS_ACTIVE, "STATUS.ACTIVE after the enable is cleared inside a processed group");
    finish_group();
    expect_same(5, 1, "enable cleared inside a group");

    run_group(12'h018, start, final_header);
    wait_until(start + 3 * LINE_CYCLES + 32);
    write_reg(ADDR_CONTROL, 32'h1);
    expect_masked(ADDR_STATUS, 32'h0, STATUS_ACTIVE, "STATUS.ACTIVE after the enable is set inside an ignored group");
    finish_group();
    expect_lines(6, "enable set inside a group that started disabled");

    run_group(12'h01C, start, final_header);
    finish_group();
    expect_same(6, 1, "first group after the enable is set");

    // Table writes against the prefetch: every word of the block group is
    // rewritten with its own value for the whole group, so any write that
    // meets a prefetch read of its word shows as a changed line.
    $display("TEST table writes against the prefetch of one word");
    run_group(12'h020, start, final_header);
    while (cycle < stream_end()) begin
      for (int word = 0; word < 32; word++)
        write_reg(table_address(word), table_pattern(word, 7));
    end
    finish_group();
    expect_same(7, 1, "table rewritten during a group");
    expect_reg(ADDR_LINES_OUT, 32'd8, "LINES_OUT after the request groups");

    // Final passes broken around the schedule start
    $display("TEST R5 table reads after final passes broken at pixel beats 232, 233 and 234");
    broken_final_passes();
    expect_reg(ADDR_LINES_OUT, 32'd9, "LINES_OUT after the broken final passes");

    // Write and read presented together
    $display("TEST table write and read in one cycle");
    same_cycle_write_read(table_address(40), 32'h1618_0339, "TABLE[40]");
    same_cycle_write_read(ADDR_RATE + 12'd16, 32'h1414_2135, "RATE[2]");

    // STATUS clear against a STRAY event. The outcome moves from cleared to
    // set as the event moves later, and never goes back.
    $display("TEST STATUS clear and a STRAY event in one cycle");
    calibrate_write(ADDR_STATUS, 32'h0);
    for (int delay = -6; delay <= 24; delay++) begin
      longint edge_cycle;
      write_reg(ADDR_STATUS, ALL_BITS);
      expect_masked(ADDR_STATUS, 32'h0, STATUS_STICKY, "STATUS before a clear trial");
      edge_cycle = cycle + 2 * write_edges + 24;
      if (edge_cycle[0] == 1'b1)
        edge_cycle++;
      stim_clear();
      stim_pixels(1, 32'h0);
      stream_go(edge_cycle + delay - 1);
      aligned_write(ADDR_STATUS, STATUS_STRAY, ALL_BYTES, edge_cycle, OKAY, "STATUS clear trial");
      wait_until(edge_cycle + 40);
      axi.read_value(ADDR_STATUS, status, "STATUS after a clear trial");
      result[delay] = status[3];
    end
    first_set = 100;
    for (int delay = -6; delay <= 24; delay++) begin
      if (result[delay] == 1 && first_set == 100)
        first_set = delay;
      if (result[delay] == 0 && first_set != 100)
        fail($sformatf("STATUS.STRAY: event %0d cycles after the clear edge was lost, one at %0d was kept", delay, first_set));
    end
    if (first_set == 100 || first_set == -6)
      fail($sformatf("STATUS.STRAY: the trials never moved from cleared to set (first set at %0d)", first_set));
    else
      $display("STATUS.STRAY: events from %0d cycles after the clear edge are kept", first_set);

    // Core reset and a header in one cycle
    $display("TEST core reset released in the cycle of a header");
    write_reg(ADDR_STATUS, ALL_BITS);
    begin
      longint release_cycle;
      release_cycle = odd_cycle_after(12);
      @(negedge clk);
      rst_n = 1'b0;
      stim_clear();
      stim_header(12'h040, 32'h0);
      stim_pixels(BEATS, 32'h0);
      stim_idle(32);
      stim_header(12'h045, 32'h0);
      stim_pixels(BEATS, 32'h0);
      stream_go(release_cycle);
      wait_until(release_cycle);
      @(negedge clk);
      rst_n = 1'b1;
    end
    stream_wait();
    wait_cycles(32);
    expect_reg(ADDR_LINES_IN, 32'd1, "LINES_IN after a header in the cycle the core reset ends");
    expect_masked(ADDR_STATUS, STATUS_STRAY, STATUS_STICKY, "STATUS after a header in the cycle the core reset ends");
    expect_lines(9, "after the request checks");
  endtask

  // ==========================================================================
  // Directed run: responses
  // ==========================================================================
  localparam int RESPONSE_STEPS = 10;

  // Value that each register, motion term and table word of row 0 should
  // hold, judged after every refused access
  logic [31:0] expected_registers [logic [11:0]];

  task automatic record_registers();
    logic [11:0] address;
    logic [31:0] data;
    expected_registers.delete();
    for (int word = 0; word < 8; word++) begin
      address = ADDR_ID + 12'(4 * word);
      axi.read_value(address, data, "register record");
      expected_registers[address] = data;
    end
    for (int word = 0; word < 2 * PASSES; word++) begin
      address = ADDR_OFFSET + 12'(4 * word);
      axi.read_value(address, data, "register record");
      expected_registers[address] = data;
    end
    for (int word = 0; word < 32; word++) begin
      address = table_address(word);
      axi.read_value(address, data, "register record");
      expected_registers[address] = data;
    end
  endtask

  task automatic expect_registers(input string label);
    logic [31:0] data;
    int          changed;
    changed = 0;
    foreach (expected_registers[address]) begin
      axi.read_value(address, data, label);
      if (data !== expected_registers[address]) begin
        changed++;
        if (changed <= 4)
          fail($sformatf("%s: 0x%03h holds 0x%08h, expected 0x%08h", label, address, data, expected_registers[address]));
      end
    end
    if (changed > 4)
      fail($sformatf("%s: %0d words changed in all", label, changed));
  endtask

  // Reset values of each domain
  function automatic void registers_after_core_reset();
    expected_registers[ADDR_STATUS]      = 32'h0;
    expected_registers[ADDR_LINES_IN]    = 32'h0;
    expected_registers[ADDR_LINES_OUT]   = 32'h0;
    expected_registers[ADDR_SATURATIONS] = 32'h0;
    expected_registers[ADDR_EXPONENTS]   = 32'h0;
    expected_registers[ADDR_CORE_RESETS] = expected_registers[ADDR_CORE_RESETS] + 32'd1;
  endfunction

  function automatic void registers_after_control_reset();
    expected_registers[ADDR_CONTROL]     = 32'h0;
    expected_registers[ADDR_CORE_RESETS] = 32'h0;
    for (int word = 0; word < 2 * PASSES; word++)
      expected_registers[ADDR_OFFSET + 12'(4 * word)] = 32'h0;
  endfunction

  // A refused write, then every word read back
  task automatic refused_write(input logic [11:0] address, input string label);
    axi.write_labelled(address, ALL_BITS, ALL_BYTES, SLVERR, label);
    expect_registers({"after ", label});
  endtask

  // A read of ID first leaves nonzero data in the read register, so a
  // refused read that kept it would show.
  task automatic refused_read(input logic [11:0] address, input string label);
    expect_reg(ADDR_ID, EXPECTED_ID, {label, ", ID read before"});
    axi.read_expect(address, 32'h0, ALL_BITS, SLVERR, label);
  endtask

  // A write and a read presented in one cycle, each with its own response.
  // The write response is held back, so the read must wait for it.
  task automatic same_cycle_responses(input logic [11:0] write_address,
                                      input logic [1:0]  write_expected,
                                      input logic [11:0] read_address,
                                      input logic [31:0] read_expected,
                                      input logic [1:0]  read_expected_resp,
                                      input string       label);
    logic [31:0] read_data;
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    int          write_status;
    int          read_status;
    realtime     write_done;
    realtime     read_done;

    wait_until(odd_cycle_after(2));
    axi.bready_delay = 6;
    fork
      begin
        axi.write_raw(write_address, ALL_BITS, ALL_BYTES, write_resp, write_status);
        write_done = $realtime;
      end
      begin
        axi.read_raw(read_address, read_data, read_resp, read_status);
        read_done = $realtime;
      end
    join
    axi.bready_delay = 0;
    if (write_status != axi.DONE || read_status != axi.DONE)
      fail($sformatf("%s: write and read together did not complete (status %0d, %0d)", label, write_status, read_status));
    else if (write_resp !== write_expected || read_resp !== read_expected_resp)
      fail($sformatf("%s: write and read together gave %s and %s, expected %s and %s", label,
                     axi.resp_name(write_resp), axi.resp_name(read_resp),
                     axi.resp_name(write_expected), axi.resp_name(read_expected_resp)));
    else if (read_data !== read_expected)
      fail($sformatf("%s: read returned 0x%08h, expected 0x%08h", label, read_data, read_expected));
    else if (read_done <= write_done)
      fail($sformatf("%s: read response at %0t came before the write response was accepted at %0t", label, read_done, write_done));
  endtask

  // One trial: an unmapped write or read is accepted and a reset falls
  // `step` half cycles and an eighth later. A core reset leaves the access
  // to end in SLVERR. A control-port reset abandons an access whose
  // response has not been accepted, and any response it does give is
  // SLVERR.
  task automatic pending_unmapped_access(input  bit          is_write,
                                         input  logic [11:0] address,
                                         input  int          step,
                                         input  bit          control_reset,
                                         output int          pending);
    logic [31:0] data;
    logic [1:0]  resp;
    int          status;
    longint      responses;
    bit          abandoned;
    bit          raised_next;
    string       reset_name;
    string       access;
    string       label;

    reset_name = "core";
    if (control_reset)
      reset_name = "control-port";
    access = "read";
    if (is_write)
      access = "write";
    label = $sformatf("%s reset %0d.%0d cycles after the %s of 0x%03h was accepted",
                      reset_name, step / 2, step % 2 ? 625 : 125, access, address);
    pending = 0;
    data = 32'h0;
    wait_until(odd_cycle_after(2));
    responses = is_write ? axi.write_responses : axi.read_responses;

    fork
      begin
        if (is_write)
          axi.write_raw(address, ALL_BITS, ALL_BYTES, resp, status);
        else
          axi.read_raw(address, data, resp, status);
      end
      reset_after_acceptance(is_write, step, control_reset, responses, pending, raised_next);
    join

    abandoned = control_reset && status == axi.ABANDONED;
    if (pending && control_reset && !abandoned)
      fail($sformatf("%s: pending access completed (%s) through the reset", label, axi.resp_name(resp)));
    else if (!abandoned && status != axi.DONE)
      fail($sformatf("%s: no response (%s)", label, status == axi.TIMEOUT ? "timeout" : "abandoned"));
    else if (!abandoned && resp !== SLVERR)
      fail($sformatf("%s: response %s, expected SLVERR", label, axi.resp_name(resp)));
    else if (!abandoned && data !== 32'h0)
      fail($sformatf("%s: read returned 0x%08h, expected zero", label, data));

    wait_cycles(8);
    if (control_reset)
      registers_after_control_reset();
    else
      registers_after_core_reset();
    expect_registers(label);
  endtask

  task automatic test_responses();
    logic [11:0] read_only [6];
    logic [11:0] unmapped [16];
    logic [31:0] value;
    int          pending;
    int          caught;

    watchdog_limit = 150000;
    start_up();
    expect_reg(ADDR_ID, EXPECTED_ID, "ID");

    // Every register away from its reset value, except SATURATIONS, which
    // no input can raise, and CONTROL, left at zero so that a stray write
    // of ones would set it
    for (int word = 0; word < 32; word++)
      write_reg(table_address(word), table_pattern(word, 9));
    for (int s = 0; s < PASSES; s++) begin
      write_reg(ADDR_OFFSET + 12'(8 * s), table_pattern(s, 11));
      write_reg(ADDR_RATE + 12'(8 * s), table_pattern(s, 12));
    end
    write_reg(ADDR_CONTROL, 32'h1);
    core_reset_pulse(5);
    wait_cycles(8);
    run_zero_group(12'h000);
    stim_clear();
    stim_pixels(1, 32'h0);
    stream_go(cycle + 4);
    stream_wait();
    wait_cycles(8);
    write_reg(ADDR_CONTROL, 32'h0);
    expect_reg(ADDR_STATUS, STATUS_ACTIVE | STATUS_STRAY, "STATUS before the refused accesses");
    expect_reg(ADDR_LINES_IN, 32'd16, "LINES_IN before the refused accesses");
    expect_reg(ADDR_LINES_OUT, 32'd1, "LINES_OUT before the refused accesses");
    expect_reg(ADDR_CORE_RESETS, 32'd1, "CORE_RESETS before the refused accesses");
    expect_reg(ADDR_EXPONENTS, 32'd1, "EXPONENTS before the refused accesses");
    record_registers();

    // Read-only registers
    $display("TEST responses: read-only registers read OKAY and refuse writes");
    read_only = '{ADDR_ID, ADDR_LINES_IN, ADDR_LINES_OUT, ADDR_SATURATIONS, ADDR_CORE_RESETS, ADDR_EXPONENTS};
    foreach (read_only[i]) begin
      expect_reg(read_only[i], expected_registers[read_only[i]], $sformatf("read-only 0x%03h read", read_only[i]));
      refused_write(read_only[i], $sformatf("write of read-only 0x%03h", read_only[i]));
    end
    refused_write(ADDR_EXPONENTS + 12'd2, "write of read-only 0x01C at byte 2");

    // Unmapped words at the ends and inside each range, and one address
    // bit flipped from CONTROL and from OFFSET[0]
    $display("TEST responses: unmapped addresses");
    unmapped = '{12'h020, 12'h024, 12'h044, 12'h084, 12'h0A0, 12'h0F8, 12'h0FC, 12'h180,
                 12'h184, 12'h204, 12'h300, 12'h404, 12'h500, 12'h6A8, 12'h7F8, 12'h7FF};
    foreach (unmapped[i]) begin
      refused_read(unmapped[i], $sformatf("unmapped read of 0x%03h", unmapped[i]));
      refused_write(unmapped[i], $sformatf("unmapped write of 0x%03h", unmapped[i]));
    end

    $display("TEST responses: every unmapped word");
    for (int address = 'h020; address < 'h800; address += 4) begin
      if (address >= 'h100 && address < 'h180)
        continue;
      axi.write_labelled(12'(address), ALL_BITS, ALL_BYTES, SLVERR, $sformatf("unmapped write of 0x%03h", address));
      axi.read_expect(12'(address), 32'h0, ALL_BITS, SLVERR, $sformatf("unmapped read of 0x%03h", address));
    end
    expect_registers("after a write of every unmapped word");

    // Writable registers
    $display("TEST responses: STATUS, CONTROL, motion terms and table words still take writes");
    write_reg(ADDR_STATUS, STATUS_STRAY);
    expected_registers[ADDR_STATUS] = STATUS_ACTIVE;
    write_reg(ADDR_CONTROL, 32'h1);
    expected_registers[ADDR_CONTROL] = 32'h1;
    write_reg(ADDR_OFFSET + 12'd56, 32'h0F1E_2D3C);
    expected_registers[ADDR_OFFSET + 12'd56] = 32'h0F1E_2D3C;
    write_reg(ADDR_RATE + 12'd120, 32'h8070_6050);
    expected_registers[ADDR_RATE + 12'd120] = 32'h8070_6050;
    write_reg(table_address(5), 32'h0505_A5A5);
    expected_registers[table_address(5)] = 32'h0505_A5A5;
    expect_registers("after writes of STATUS, CONTROL, OFFSET[7], RATE[15] and TABLE[5]");
    write_reg(ADDR_CONTROL, 32'h0);
    expected_registers[ADDR_CONTROL] = 32'h0;

    // Each path clears and sets the error in turn
    $display("TEST responses: OKAY and SLVERR in turn");
    expect_reg(table_address(3), expected_registers[table_address(3)], "TABLE[3] read");
    axi.write_labelled(12'h0C0, ALL_BITS, ALL_BYTES, SLVERR, "unmapped write after a TABLE read");
    expect_reg(table_address(3), expected_registers[table_address(3)], "TABLE[3] read after SLVERR");
    axi.read_expect(12'h200, 32'h0, ALL_BITS, SLVERR, "unmapped read after a TABLE read");
    expect_reg(ADDR_RATE, expected_registers[ADDR_RATE], "RATE[0] read after SLVERR");
    axi.write_labelled(ADDR_LINES_OUT, ALL_BITS, ALL_BYTES, SLVERR, "LINES_OUT write after a RATE[0] read");
    axi.write_labelled(ADDR_CONTROL, 32'h0, ALL_BYTES, OKAY, "CONTROL write after SLVERR");
    axi.write_labelled(ADDR_SATURATIONS, ALL_BITS, ALL_BYTES, SLVERR, "SATURATIONS write after OKAY");
    axi.write_labelled(table_address(6), expected_registers[table_address(6)], ALL_BYTES, OKAY, "TABLE[6] write after SLVERR");
    expect_registers("after OKAY and SLVERR in turn");

    // A held response keeps its data. The TABLE read first leaves the
    // table handshake complete, which must not reach the read data later.
    $display("TEST responses: responses held by a low ready");
    axi.rready_delay = 6;
    axi.bready_delay = 6;
    expect_reg(table_address(3), expected_registers[table_address(3)], "TABLE[3] read held");
    axi.read_expect(12'h300, 32'h0, ALL_BITS, SLVERR, "unmapped read held after a TABLE read");
    expect_reg(ADDR_EXPONENTS, expected_registers[ADDR_EXPONENTS], "EXPONENTS read held after an unmapped read");
    axi.write_labelled(12'h0B0, ALL_BITS, ALL_BYTES, SLVERR, "unmapped write held");
    axi.write_labelled(ADDR_STATUS, 32'h0, ALL_BYTES, OKAY, "STATUS write held after SLVERR");
    axi.rready_delay = 0;
    axi.bready_delay = 0;

    // Unmapped access and TABLE access presented together
    $display("TEST responses: unmapped and TABLE accesses in one cycle");
    same_cycle_responses(12'h400, SLVERR, table_address(3), expected_registers[table_address(3)], OKAY,
                         "unmapped write with a TABLE[3] read");
    same_cycle_responses(table_address(3), OKAY, 12'h0E0, 32'h0, SLVERR,
                         "TABLE[3] write with an unmapped read");
    expected_registers[table_address(3)] = ALL_BITS;
    same_cycle_responses(ADDR_CORE_RESETS, SLVERR, ADDR_CORE_RESETS, expected_registers[ADDR_CORE_RESETS], OKAY,
                         "CORE_RESETS write with its read");
    expect_registers("after accesses in one cycle");

    // Unmapped access in the first control-port cycle after each reset
    $display("TEST responses: unmapped access in the first cycle after a core reset");
    core_reset_pulse(5);
    axi.write_labelled(12'h0A0, ALL_BITS, ALL_BYTES, SLVERR, "unmapped write in the first cycle after a core reset");
    registers_after_core_reset();
    expect_registers("after an unmapped write in the first cycle after a core reset");
    core_reset_pulse(5);
    axi.read_expect(12'h3C0, 32'h0, ALL_BITS, SLVERR, "unmapped read in the first cycle after a core reset");
    registers_after_core_reset();
    expect_registers("after an unmapped read in the first cycle after a core reset");

    $display("TEST responses: unmapped access in the first cycle after a control-port reset");
    axi_reset_pulse(5);
    axi.write_labelled(12'h1C0, ALL_BITS, ALL_BYTES, SLVERR, "unmapped write in the first cycle after a control-port reset");
    registers_after_control_reset();
    expect_registers("after an unmapped write in the first cycle after a control-port reset");
    axi_reset_pulse(5);
    axi.read_expect(12'h0FC, 32'h0, ALL_BITS, SLVERR, "unmapped read in the first cycle after a control-port reset");
    registers_after_control_reset();
    expect_registers("after an unmapped read in the first cycle after a control-port reset");

    // Motion terms set again, so that a stray write shows through the
    // control-port resets below
    for (int s = 0; s < PASSES; s++) begin
      value = table_pattern(s, 13);
      write_reg(ADDR_OFFSET + 12'(8 * s), value);
      expected_registers[ADDR_OFFSET + 12'(8 * s)] = value;
    end

    // Resets falling while an unmapped access is pending
    for (int sweep = 0; sweep < 4; sweep++) begin
      bit    is_write;
      bit    control_reset;
      string reset_name;
      string access;
      string name;
      is_write = sweep % 2 == 0;
      control_reset = sweep >= 2;
      reset_name = "core";
      if (control_reset)
        reset_name = "control-port";
      access = "read";
      if (is_write)
        access = "write";
      name = $sformatf("%s reset falling while an unmapped %s is pending", reset_name, access);
      $display("TEST responses: %s", name);
      caught = 0;
      for (int step = 0; step < RESPONSE_STEPS; step++) begin
        pending_unmapped_access(is_write, is_write ? 12'h5A4 : 12'h03C, step, control_reset, pending);
        caught += pending;
      end
      if (caught == 0)
        fail($sformatf("%s: no trial met a pending access", name));
      else
        $display("%0d of %0d trials met a pending access", caught, RESPONSE_STEPS);
    end

    expect_reg(ADDR_ID, EXPECTED_ID, "ID at the end");
    expect_lines(1, "responses run");
  endtask

  // ==========================================================================
  // Directed run: control-port reset around a header
  // ==========================================================================
  // The header of a trial is at the west pins in cycle h and is taken at the
  // edge that ends cycle h. s_axi_aresetn falls a quarter cycle into one of
  // the cycles h-3 to h+3. A fall in cycle h or earlier clears the motion
  // terms and the enable before that edge; a later fall leaves the line as
  // the registers stood.
  localparam int RESET_FIRST_OFFSET = -3;
  localparam int RESET_LAST_OFFSET  = 3;

  // Merged line of each reference group, by the first pass whose motion
  // terms are zero (PASSES where every pass keeps its terms)
  int          reference_line [int];
  logic [11:0] next_group_bin = 12'h000;

  function automatic logic [11:0] fresh_group_bin();
    logic [11:0] range_bin;
    range_bin = next_group_bin;
    next_group_bin = next_group_bin + 12'd4;
    return range_bin;
  endfunction

  function automatic string offset_name(input int offset);
    if (offset == 0)
      return "h";
    return $sformatf("h%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  function automatic string count_name(input int count, input string noun);
    if (count == 1)
      return $sformatf("1 %s", noun);
    return $sformatf("%0d %ss", count, noun);
  endfunction

  function automatic string terms_name(input int zero_from);
    if (zero_from < 0)
      return "terms of no reference";
    if (zero_from == PASSES)
      return "held terms on every pass";
    return $sformatf("zero terms from pass %0d", zero_from);
  endfunction

  // Reference whose line equals merged line l, or -1
  function automatic int matching_reference(input int line);
    foreach (reference_line[zero_from]) begin
      if (same_line(line, reference_line[zero_from], 1'b0))
        return zero_from;
    end
    return -1;
  endfunction

  // Nonzero terms on the passes below zero_from, zero terms from there on,
  // then the enable
  task automatic write_motion_terms(input int zero_from);
    for (int s = 0; s < PASSES; s++) begin
      write_reg(ADDR_OFFSET + 12'(8 * s), s < zero_from ? table_pattern(s, 21) : 32'h0);
      write_reg(ADDR_RATE + 12'(8 * s), s < zero_from ? table_pattern(s, 22) : 32'h0);
    end
    write_reg(ADDR_CONTROL, 32'h1);
  endtask

  // Sixteen passes of the four bins of one group, in the usual order
  function automatic void stim_four_bins(input logic [11:0] group_bin);
    for (int pass = 0; pass < PASSES; pass++) begin
      for (int bin = 0; bin < BINS; bin++) begin
        stim_header(group_bin + 12'(bin), 32'h0000_0000);
        stim_pixels(BEATS, TEST_PIXEL);
      end
    end
  endfunction

  task automatic run_reference_group(input int zero_from);
    longint start;
    int     final_header;
    int     line;
    write_motion_terms(zero_from);
    line = monitor.lines;
    run_group(fresh_group_bin(), start, final_header);
    finish_group();
    expect_lines(line + 1, $sformatf("reference group, %s", terms_name(zero_from)));
    if (monitor.lines > line && monitor.captured_header[line][16] !== 1'b0)
      fail($sformatf("reference group, %s: header %016h has the incomplete flag",
                     terms_name(zero_from), monitor.captured_header[line]));
    reference_line[zero_from] = line;
  endtask

  task automatic expect_references_differ(input int first, input int second);
    if (same_line(reference_line[first], reference_line[second], 1'b0))
      fail($sformatf("reference lines with %s and %s are equal, so the trials cannot tell them apart",
                     terms_name(first), terms_name(second)));
  endtask

  // One trial: the header of pass `pass` of bin r in a fresh group, with
  // s_axi_aresetn low from a quarter cycle into cycle h + offset for
  // `low_cycles` cycles. Pass 0 is the group's first header, in a group of
  // four bins with r first; other passes are in a group of bin r alone.
  task automatic header_reset_trial(input int pass, input int offset, input int low_cycles);
    logic [11:0] group_bin;
    logic [11:0] range_bin;
    logic [31:0] lines_out;
    int          header;
    int          group_lines;
    int          lines_before;
    int          errors_before;
    int          lines;
    int          zero_from;
    int          seen_zero_from;
    bit          reset_before_edge;
    bit          processed;
    bit          incomplete;
    logic        seen_incomplete;
    longint      start;
    longint      fall;
    string       label;
    string       expected;
    string       seen;

    label = $sformatf("pass %0d header, reset falling in cycle %s, low for %s", pass, offset_name(offset),
                      count_name(low_cycles, "cycle"));
    errors_before = errors + axi.errors + monitor.errors;

    // Expected outcome
    reset_before_edge = offset <= 0;
    processed = !(reset_before_edge && pass == 0);
    zero_from = reset_before_edge ? pass : pass + 1;
    incomplete = reset_before_edge || pass < PASSES - 1;

    // Terms, enable and stream
    write_motion_terms(PASSES);
    axi.read_value(ADDR_LINES_OUT, lines_out, label);
    lines_before = monitor.lines;
    group_bin = fresh_group_bin();
    stim_clear();
    if (pass == 0) begin
      range_bin = group_bin;
      stim_four_bins(group_bin);
      header = 0;
      group_lines = BINS;
    end else begin
      range_bin = group_bin + 12'((offset - RESET_FIRST_OFFSET) % BINS);
      void'(stim_group(range_bin, TEST_PIXEL));
      header = pass * LINE_CYCLES;
      group_lines = 1;
    end
    start = cycle + 16;
    if (start[0] == 1'b1)
      start++;
    stream_go(start);

    // Reset
    fall = start + header + offset;
    if (cycle >= fall) begin
      fail($sformatf("%s: fall in cycle %0d cannot be arranged from cycle %0d", label, fall, cycle));
      return;
    end
    wait_until(fall);
    #(period_ns / 4.0);
    s_axi_aresetn = 1'b0;
    repeat (low_cycles)
      @(posedge clk);
    #(period_ns / 4.0);
    s_axi_aresetn = 1'b1;
    finish_group();

    // Lines of the group
    lines = monitor.lines - lines_before;
    if (lines != (processed ? group_lines : 0))
      fail($sformatf("%s: %0d merged lines, expected %0d", label, lines, processed ? group_lines : 0));
    expect_reg(ADDR_LINES_OUT, lines_out + 32'(processed ? group_lines : 0), {label, ", LINES_OUT"});
    expect_masked(ADDR_STATUS, processed ? STATUS_ACTIVE : 32'h0, STATUS_ACTIVE, {label, ", STATUS.ACTIVE"});

    // Line of bin r: range bin, flag and data
    seen_incomplete = 0;
    seen_zero_from = -1;
    if (lines > 0) begin
      if (monitor.captured_header[lines_before][11:0] !== range_bin)
        fail($sformatf("%s: first merged line has range bin 0x%03h, expected 0x%03h",
                       label, monitor.captured_header[lines_before][11:0], range_bin));
      seen_incomplete = monitor.captured_header[lines_before][16];
      seen_zero_from = matching_reference(lines_before);
      if (processed && seen_incomplete !== incomplete)
        fail($sformatf("%s: line of bin 0x%03h has incomplete flag %b, expected %b",
                       label, range_bin, seen_incomplete, incomplete));
      if (processed && seen_zero_from != zero_from)
        fail($sformatf("%s: line of bin 0x%03h has %s, expected %s",
                       label, range_bin, terms_name(seen_zero_from), terms_name(zero_from)));
    end

    // Lines of the other bins, whose final passes follow the reset
    for (int line = lines_before + 1; line < monitor.lines; line++) begin
      if (monitor.captured_header[line][16] !== 1'b1 ||
          monitor.captured_header[line][11:0] !== group_bin + 12'(line - lines_before))
        fail($sformatf("%s: merged line %0d header %016h, expected bin 0x%03h with the incomplete flag",
                       label, line, monitor.captured_header[line], group_bin + 12'(line - lines_before)));
    end

    // Outcome
    if (processed)
      expected = $sformatf("%s, incomplete %0d, %s", count_name(group_lines, "merged line"), incomplete,
                           terms_name(zero_from));
    else
      expected = "no merged line";
    if (lines == 0)
      seen = "no merged line";
    else
      seen = $sformatf("%s, incomplete %0d, %s", count_name(lines, "merged line"), seen_incomplete,
                       terms_name(seen_zero_from));
    $display("%s: %s; expected %s: %s", label, seen, expected,
             errors + axi.errors + monitor.errors == errors_before ? "PASS" : "FAIL");
  endtask

  task automatic test_header_reset();
    int header_passes [3] = '{PASSES - 1, 7, 0};

    watchdog_limit = 400000;
    start_up();
    for (int word = 0; word < 32; word++)
      write_reg(table_address(word), table_pattern(word, 7));

    // Reference groups, one for each outcome of the trials
    $display("TEST R6 reference groups with the motion terms zero from passes 1, 7, 8, 15 and none");
    run_reference_group(PASSES);
    run_reference_group(PASSES - 1);
    run_reference_group(8);
    run_reference_group(7);
    run_reference_group(1);
    expect_references_differ(PASSES, PASSES - 1);
    expect_references_differ(8, 7);
    expect_references_differ(PASSES, 1);

    // Trials
    foreach (header_passes[kind]) begin
      $display("TEST R6 control-port reset falling in cycles h-3 to h+3 of the pass %0d header", header_passes[kind]);
      for (int offset = RESET_FIRST_OFFSET; offset <= RESET_LAST_OFFSET; offset++)
        header_reset_trial(header_passes[kind], offset, 1 + (offset - RESET_FIRST_OFFSET + 2 * kind) % 6);
    end
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================
  // Each kind of run has its own initial block, which keeps every compiled
  // process small.
  function automatic string selected_test();
    string name;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    return name;
  endfunction

  initial begin : main
    test_name = selected_test();
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = {"tests/cases/", test_name};
    $display("run %s, core clock %0.3f ns", test_name, period_ns);
    if (!(test_name inside {"workload", "ramp", "fullscale", "rotator", "errors", "enable",
                            "core_reset", "axi_reset", "registers", "table_reset", "requests",
                            "responses"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  initial begin : case_run
    string name;
    name = selected_test();
    if (name inside {"workload", "ramp", "fullscale", "rotator", "errors", "enable", "core_reset", "axi_reset"}) begin
      case (name)
        "workload":   $display("TEST workload two merge groups back to back");
        "ramp":       $display("TEST R1 ramp image over back-to-back lines, pixels 15 and 31 included");
        "fullscale":  $display("TEST R2 R3 full-scale pixels at every angle, dim then bright passes, in-phase passes");
        "rotator":    $display("TEST R2 rotator output at every quadrant boundary");
        "errors":     $display("TEST R5 gaps, early headers, short lines and overpass inside groups");
        "enable":     $display("TEST R6 CONTROL.ENABLE changed inside groups");
        "core_reset": $display("TEST R4 core reset in mid-group, then clean groups from range bin 0");
        "axi_reset":  $display("TEST R6 control-port resets 100 and 240 cycles after a header");
        default:      ;
      endcase
      #0;
      run_case();
      finish_run();
    end
  end

  initial begin : registers_run
    if (selected_test() == "registers") begin
      #0;
      test_registers();
      finish_run();
    end
  end

  initial begin : table_reset_run
    if (selected_test() == "table_reset") begin
      #0;
      test_table_reset();
      test_header_reset();
      finish_run();
    end
  end

  initial begin : requests_run
    if (selected_test() == "requests") begin
      #0;
      test_requests();
      finish_run();
    end
  end

  initial begin : responses_run
    if (selected_test() == "responses") begin
      #0;
      test_responses();
      finish_run();
    end
  end

endmodule
