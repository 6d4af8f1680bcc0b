// ============================================================================
// spc_sram.sv  512x32 SRAM, one write port and one read port
// ============================================================================

module spc_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [3:0]  write_mask,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  // Port clocks
  // The macro takes energy on every edge of a clock pin, selected or not, so
  // each port is clocked only when it is used. Port 0 keeps its registered
  // write until its next edge, and the macro then sees a collision with any
  // port 1 read of that word, so its clock runs for one more edge after
  // every write. The flop is set in reset, so that the first edges after
  // reset clear whatever port 0 registered before it.
  logic write_last;
  logic write_clock_enable;
  logic write_clock;
  logic read_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      write_last <= 1'b1;
    else
      write_last <= write_enable;
  end

  assign write_clock_enable = write_enable | write_last;

  spc_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (write_clock)
  );

  spc_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clock)
  );

  // Port 0 only writes, so its read data is left open.
  logic [31:0] unused_port0_data;

  // Port 0 writes, port 1 reads
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (write_clock),
    .csb0   (~write_enable),
    .web0   (1'b0),
    .wmask0 (write_mask),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (unused_port0_data),
    .clk1   (read_clock),
    .csb1   (~read_enable),
    .addr1  (read_address),
    .dout1  (read_data)
  );

  // No read of a word being written
  // The macro gives no defined data for a read of the word written in the
  // same cycle.
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(write_enable && read_enable && write_address == read_address))
    else $error("spc_sram: write and read of address %0d in one cycle", write_address);

endmodule
