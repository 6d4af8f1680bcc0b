// ============================================================================
// spc_pkg.sv  Samarium-SPC sizes, formats and constants
// ============================================================================

package spc_pkg;

  // Sizing
  // Rotator depth, legal from 14 to 20. Latency moves one cycle per
  // iteration; throughput never does.
  localparam int CORDIC_ITERATIONS = 20;

  // Stream formats
  localparam int PIXEL_BITS   = 16;
  localparam int LANE_BITS    = 32;
  localparam int BEATS        = 256;
  localparam int PASSES       = 16;
  localparam int BINS         = 4;

  // Rotator fixed point
  localparam int GUARD_BITS   = 4;
  localparam int WORK_BITS    = 22;
  localparam int ANGLE_BITS   = 32;
  localparam int GAIN_BITS    = 15;
  localparam int GAIN_SHIFT   = 20;
  localparam logic [GAIN_BITS-1:0] GAIN = 15'd19898;

  // atan(2^-i) as a 32-bit fraction of a turn, rounded
  localparam logic [ANGLE_BITS-1:0] ATAN_TABLE [20] = '{
    32'd536870912,
    32'd316933406,
    32'd167458907,
    32'd85004756,
    32'd42667331,
    32'd21354465,
    32'd10679838,
    32'd5340245,
    32'd2670163,
    32'd1335087,
    32'd667544,
    32'd333772,
    32'd166886,
    32'd83443,
    32'd41722,
    32'd20861,
    32'd10430,
    32'd5215,
    32'd2608,
    32'd1304
  };

  // Register map, byte addresses
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CONTROL     = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_LINES_IN    = 12'h00C;
  localparam logic [11:0] ADDR_LINES_OUT   = 12'h010;
  localparam logic [11:0] ADDR_SATURATIONS = 12'h014;
  localparam logic [11:0] ADDR_CORE_RESETS = 12'h018;
  localparam logic [11:0] ADDR_EXPONENTS   = 12'h01C;
  localparam logic [31:0] ID_VALUE         = 32'h5350_4302;

  // AXI responses
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

endpackage
