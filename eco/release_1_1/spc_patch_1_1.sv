// ============================================================================
// spc_patch_1_1.sv  Revision 1.1 patch on the control-port registers
// ============================================================================
// The registers that the patch joins stand in four groups: the low address
// bits in the corridor beside the west channel, the two low read-data bits
// 150 um south of them, the high address bits at the north end of the west
// channel, and the state, the write flag and the response in the north
// strip. Each part is built beside one group. Two wires join the last two,
// whose groups lie on either side of the corner where the control port's
// wires enter; the write flag reaches the west channel on a buffered copy
// that already runs through that corner.

// Each address register is read once, through an inverter beside it: the
// registers' outputs already drive what the base layers gave them, close to
// the slew limit, and a second or third patch load broke it (run 025).
module spc_patch_1_1_address (
  input  logic access_address_2,
  input  logic access_address_3,
  input  logic access_address_4,
  input  logic access_address_5,
  input  logic access_address_6,
  input  logic access_address_8,
  output logic address_2_n,
  output logic address_3_n,
  output logic address_4_n,
  output logic address_5_n,
  output logic address_6_n,
  output logic address_8_n
);

  assign address_2_n = !access_address_2;
  assign address_3_n = !access_address_3;
  assign address_4_n = !access_address_4;
  assign address_5_n = !access_address_5;
  assign address_6_n = !access_address_6;
  assign address_8_n = !access_address_8;

endmodule

module spc_patch_1_1_middle (
  input  logic address_2_n,
  input  logic address_3_n,
  input  logic address_4_n,
  input  logic address_5_n,
  input  logic address_6_n,
  input  logic address_8_n,
  input  logic id_high,
  output logic page_mapped,
  output logic page_read_only,
  output logic id_read
);

  logic [2:0] word;
  logic       page_low;

  // With the high address bits zero, the access is mapped when it is in the
  // register or motion page, and it hits a read-only register when it is in
  // the register page and not at CONTROL or STATUS.
  assign word           = {!address_4_n, !address_3_n, !address_2_n};
  assign page_low       = address_5_n && address_6_n && address_8_n;
  assign page_mapped    = page_low || !address_8_n;
  assign page_read_only = page_low && word != 3'd1 && word != 3'd2;
  assign id_read        = id_high && page_low && word == 3'd0;

endmodule

module spc_patch_1_1_read (
  input  logic [1:0] read_data_next,
  input  logic       id_read,
  output logic [1:0] read_data_patched
);

  // In EXECUTE the 1.0 logic loads ID's bits 1:0 as 01
  assign read_data_patched[0] = read_data_next[0] && !id_read;
  assign read_data_patched[1] = read_data_next[1] || id_read;

endmodule

module spc_patch_1_1_north (
  input  logic [2:0] state,
  input  logic       response_error_next,
  input  logic       error_term,
  output logic       execute,
  output logic       response_error_patched
);

  localparam logic [2:0] EXECUTE = 3'd3;

  assign execute = state == EXECUTE;

  // In EXECUTE the 1.0 logic clears the error for every register access
  assign response_error_patched = response_error_next || error_term;

endmodule

module spc_patch_1_1_channel (
  input  logic access_address_7,
  input  logic access_address_9,
  input  logic access_address_10,
  input  logic access_address_11,
  input  logic access_write,
  input  logic execute,
  input  logic page_mapped,
  input  logic page_read_only,
  output logic error_term,
  output logic id_high
);

  logic high_low_zero;

  // With bit 11 set the access is a TABLE access, which keeps its response.
  // Otherwise it is unmapped when any other high bit is set or the page is
  // unmapped, and a write of a read-only register is an error too.
  assign high_low_zero = !access_address_7 && !access_address_9 && !access_address_10;
  assign error_term    = execute && !access_address_11
                      && (!high_low_zero || !page_mapped || access_write && page_read_only);
  assign id_high       = execute && !access_write && high_low_zero && !access_address_11;

endmodule
