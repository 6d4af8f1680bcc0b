// ============================================================================
// spc_sram.sv  512x32 SRAM, one write port and one read port
// ============================================================================

module spc_sram (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [3:0]  write_mask,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  // Port 0 only writes, so its read data is left open.
  logic [31:0] unused_port0_data;

  // Port 0 writes, port 1 reads
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~write_enable),
    .web0   (1'b0),
    .wmask0 (write_mask),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (unused_port0_data),
    .clk1   (clk),
    .csb1   (~read_enable),
    .addr1  (read_address),
    .dout1  (read_data)
  );

  // No read of a word being written
  // The macro gives no defined data for a read of the word written in the
  // same cycle.
  assert property (@(posedge clk)
                   !(write_enable && read_enable && write_address == read_address))
    else $error("spc_sram: write and read of address %0d in one cycle", write_address);

endmodule
