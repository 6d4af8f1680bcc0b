// ============================================================================
// spc_patch_1_1.sv  Revision 1.1 patch on the control-port registers
// ============================================================================
// The registers that the patch joins stand in two groups, the low address
// bits and the read data beside the west channel and the state, the high
// address bits and the response under the north pins. Each part is built
// beside one group, so that three wires run between them.

module spc_patch_1_1_middle (
  input  logic       access_address_2,
  input  logic       access_address_3,
  input  logic       access_address_4,
  input  logic       access_address_5,
  input  logic       access_address_6,
  input  logic       access_address_8,
  input  logic [1:0] read_data_next,
  input  logic       id_high,
  output logic       page_mapped,
  output logic       page_read_only,
  output logic [1:0] read_data_patched
);

  logic [2:0] word;
  logic       page_low;
  logic       id_read;

  // With the high address bits zero, the access is mapped when it is in the
  // register or motion page, and it hits a read-only register when it is in
  // the register page and not at CONTROL or STATUS.
  assign word           = {access_address_4, access_address_3, access_address_2};
  assign page_low       = !access_address_5 && !access_address_6 && !access_address_8;
  assign page_mapped    = page_low || access_address_8;
  assign page_read_only = page_low && word != 3'd1 && word != 3'd2;
  assign id_read        = id_high && page_low && word == 3'd0;

  // In EXECUTE the 1.0 logic loads ID's bits 1:0 as 01
  assign read_data_patched[0] = read_data_next[0] && !id_read;
  assign read_data_patched[1] = read_data_next[1] || id_read;

endmodule

module spc_patch_1_1_north (
  input  logic [2:0] state,
  input  logic       access_write,
  input  logic       access_address_7,
  input  logic       access_address_9,
  input  logic       access_address_10,
  input  logic       access_address_11,
  input  logic       page_mapped,
  input  logic       page_read_only,
  input  logic       response_error_next,
  output logic       id_high,
  output logic       response_error_patched
);

  localparam logic [2:0] EXECUTE = 3'd3;

  logic execute;
  logic high_zero;
  logic unmapped;
  logic read_only_write;

  assign execute         = state == EXECUTE;
  assign high_zero       = !access_address_7 && !access_address_9 && !access_address_10 && !access_address_11;
  assign unmapped        = !access_address_11 && !(high_zero && page_mapped);
  assign read_only_write = high_zero && page_read_only && access_write;
  assign id_high         = execute && !access_write && high_zero;

  // In EXECUTE the 1.0 logic clears the error for every register access
  assign response_error_patched = response_error_next || (execute && (unmapped || read_only_write));

endmodule
