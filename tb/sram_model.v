// ============================================================================
// sram_model.v  Cycle model of the 512x32 dual-port SRAM macro
// ============================================================================

// The module takes the macro's name, which differs from the file name.
/* verilator lint_off DECLFILENAME */
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input             clk0,
  input             csb0,
  input             web0,
  input      [3:0]  wmask0,
  input      [8:0]  addr0,
  input      [31:0] din0,
  output reg [31:0] dout0,
  input             clk1,
  input             csb1,
  input      [8:0]  addr1,
  output reg [31:0] dout1
);

  reg [31:0] mem [0:511];

  reg        csb0_reg;
  reg        web0_reg;
  reg [3:0]  wmask0_reg;
  reg [8:0]  addr0_reg;
  reg [31:0] din0_reg;
  reg        csb1_reg;
  reg [8:0]  addr1_reg;

  wire write0    = !csb0_reg && !web0_reg;
  wire read0     = !csb0_reg && web0_reg;
  wire collision = write0 && !csb1_reg && addr0_reg == addr1_reg;

  integer lane;

  // Port 0 registers, write and read
  // The outputs go unknown at every rising edge, as in the kit model, and
  // stay so until a falling edge that reads.
  always @(posedge clk0 or negedge clk0) begin
    if (clk0) begin
      csb0_reg   <= csb0;
      web0_reg   <= web0;
      wmask0_reg <= wmask0;
      addr0_reg  <= addr0;
      din0_reg   <= din0;
      dout0      <= 32'bx;
    end else begin
      if (write0) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
          if (wmask0_reg[lane])
            mem[addr0_reg][8*lane +: 8] <= din0_reg[8*lane +: 8];
        end
      end
      if (read0)
        dout0 <= mem[addr0_reg];
    end
  end

  // Port 1 registers and read
  // A read of the word written in the same cycle is a race in the kit model,
  // so it returns unknown data here.
  always @(posedge clk1 or negedge clk1) begin
    if (clk1) begin
      csb1_reg  <= csb1;
      addr1_reg <= addr1;
      dout1     <= 32'bx;
    end else if (!csb1_reg) begin
      dout1 <= collision ? 32'bx : mem[addr1_reg];
    end
  end

endmodule
