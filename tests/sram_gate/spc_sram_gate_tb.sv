// ============================================================================
// spc_sram_gate_tb.sv  SRAM wrapper port clock gates, case G1
// ============================================================================

`timescale 1ns/1ps

module spc_sram_gate_tb;

  // ==========================================================================
  // Clock and strobe
  // ==========================================================================
  // Inputs change a quarter period after a rising edge, when the strobe
  // falls, and read data is judged a quarter period before the next rising
  // edge, when it rises: the port clocks pass through latch gates, and an
  // input changed at an edge would race them.
  localparam real PERIOD_NS = 10.0;

  logic   clk    = 1'b0;
  logic   sample = 1'b0;
  longint cycle  = 0;

  initial begin : clocks
    forever begin
      #(PERIOD_NS / 4.0);
      sample = 1'b1;
      #(PERIOD_NS / 4.0);
      cycle = cycle + 1;
      clk = 1'b1;
      #(PERIOD_NS / 4.0);
      sample = 1'b0;
      #(PERIOD_NS / 4.0);
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Wrapper under test
  // ==========================================================================
  logic        rst_n         = 1'b1;
  logic        scan_en       = 1'b0;
  logic        write_enable  = 1'b0;
  logic [3:0]  write_mask    = 4'h0;
  logic [8:0]  write_address = '0;
  logic [31:0] write_data    = '0;
  logic        read_enable   = 1'b0;
  logic [8:0]  read_address  = '0;
  logic [31:0] read_data;

  spc_sram dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_mask    (write_mask),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // ==========================================================================
  // Reference memory and read checks
  // ==========================================================================
  localparam int MAX_REPORTED = 40;

  logic [31:0] reference [512];

  int errors = 0;
  int reads  = 0;
  int writes = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_REPORTED)
      $display("FAIL %s", message);
  endfunction

  // A read taken at a rising edge is judged before the next one. The
  // reference is written after the read is looked up, as the macro writes
  // port 0 and reads port 1 at the same falling edge.
  bit          read_due = 0;
  logic [8:0]  due_address;
  logic [31:0] due_value;
  longint      due_cycle;

  always @(posedge clk) begin
    read_due = 0;
    if (rst_n && read_enable) begin
      if ($isunknown(reference[read_address]))
        fail($sformatf("cycle %0d: the case reads address %0d before writing it whole", cycle, read_address));
      read_due    = 1;
      due_address = read_address;
      due_value   = reference[read_address];
      due_cycle   = cycle;
    end
    if (rst_n && write_enable) begin
      for (int lane = 0; lane < 4; lane++)
        if (write_mask[lane])
          reference[write_address][8*lane +: 8] = write_data[8*lane +: 8];
      writes++;
    end
  end

  always @(posedge sample) begin
    if (read_due) begin
      reads++;
      if ($isunknown(read_data))
        fail($sformatf("read of unknown data: address %0d, enabled in cycle %0d, read_data %h, expected %h",
                       due_address, due_cycle, read_data, due_value));
      else if (read_data !== due_value)
        fail($sformatf("read of wrong data: address %0d, enabled in cycle %0d, read_data %h, expected %h",
                       due_address, due_cycle, read_data, due_value));
    end
  end

  // ==========================================================================
  // Port cycles
  // ==========================================================================
  // Addresses and write data change in idle cycles, so that no check leans
  // on their being held.
  task automatic port_cycle(input bit          write,
                            input logic [8:0]  address,
                            input logic [31:0] data,
                            input logic [3:0]  mask,
                            input bit          read,
                            input logic [8:0]  source);
    @(negedge sample);
    write_enable  = write;
    write_address = address;
    write_data    = data;
    write_mask    = mask;
    read_enable   = read;
    read_address  = source;
  endtask

  task automatic idle(input int count);
    repeat (count)
      port_cycle(1'b0, 9'(cycle * 7), 32'(cycle * 32'h0101_0101), 4'hF, 1'b0, 9'(cycle * 5));
  endtask

  task automatic write_word(input logic [8:0] address, input logic [31:0] data);
    port_cycle(1'b1, address, data, 4'hF, 1'b0, '0);
  endtask

  task automatic read_word(input logic [8:0] address);
    port_cycle(1'b0, '0, '0, 4'h0, 1'b1, address);
  endtask

  function automatic logic [31:0] pattern(input logic [8:0] address, input int number);
    return {7'(number), address, ~address, 7'(number + 3)};
  endfunction

  // ==========================================================================
  // Gap cases
  // ==========================================================================
  // Each gap follows a single write and then a burst. The reads take the
  // last word written first, the word the macro would see as a collision
  // if port 0 had no edge after the write, then the rest of the burst and
  // words of earlier cases.
  localparam int GAPS [6] = '{0, 1, 2, 105, 106, 300};
  localparam int BURST    = 4;

  task automatic gap_case(input int number, input int gap, input bit burst);
    logic [8:0] base;
    int         count;
    base  = 9'(64 + 16 * number);
    count = burst ? BURST : 1;

    for (int i = 0; i < count; i++)
      write_word(base + 9'(i), pattern(base + 9'(i), number));
    idle(gap);

    read_word(base + 9'(count - 1));
    for (int i = 0; i < count - 1; i++)
      read_word(base + 9'(i));
    read_word(9'(16 + number % 8));
    if (number > 0)
      read_word(base - 9'(16));
    read_word(base + 9'(count - 1));
    idle(3);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin : run
    #(PERIOD_NS / 8.0);
    rst_n = 1'b0;
    repeat (4)
      @(negedge sample);
    rst_n = 1'b1;
    idle(4);

    // Start-up words, one written in two halves
    for (int i = 0; i < 8; i++)
      write_word(9'(16 + i), pattern(9'(16 + i), 100));
    port_cycle(1'b1, 9'd30, 32'hA5A5_0000, 4'b1100, 1'b0, '0);
    port_cycle(1'b1, 9'd30, 32'h0000_5A5A, 4'b0011, 1'b0, '0);
    idle(2);
    read_word(9'd30);
    for (int i = 0; i < 8; i++)
      read_word(9'(16 + i));
    idle(2);

    // Gaps after single writes and bursts
    for (int i = 0; i < $size(GAPS); i++) begin
      gap_case(2 * i, GAPS[i], 1'b0);
      gap_case(2 * i + 1, GAPS[i], 1'b1);
    end

    // Write and read of different words in one cycle
    // The word read in the second cycle is the one written in the first.
    write_word(9'd400, 32'h4000_0001);
    port_cycle(1'b1, 9'd401, 32'h4010_0002, 4'hF, 1'b1, 9'd400);
    port_cycle(1'b1, 9'd402, 32'h4020_0003, 4'hF, 1'b1, 9'd17);
    port_cycle(1'b1, 9'd400, 32'h4000_0004, 4'hF, 1'b1, 9'd402);
    port_cycle(1'b0, '0, '0, 4'h0, 1'b1, 9'd401);
    idle(1);
    read_word(9'd400);
    idle(300);
    read_word(9'd400);
    read_word(9'd402);
    idle(3);

    // Core reset in the cycle after a write
    // Reset falls before the write's one more edge, which the flop set in
    // reset must still give.
    write_word(9'd450, 32'h4500_0005);
    @(negedge sample);
    rst_n         = 1'b0;
    write_enable  = 1'b0;
    write_address = '0;
    repeat (3)
      @(negedge sample);
    rst_n = 1'b1;
    idle(2);
    read_word(9'd450);
    read_word(9'd400);
    idle(3);

    if (reads == 0)
      fail("no read was checked");
    if (errors == 0) begin
      $display("sram gate case PASS: %0d writes, %0d reads checked exactly", writes, reads);
    end else begin
      $display("sram gate case FAIL: %0d failed checks in %0d reads", errors, reads);
      $error("sram gate case failed");
    end
    $finish;
  end

endmodule
