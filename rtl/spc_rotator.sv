// ============================================================================
// spc_rotator.sv  CORDIC rotation and gain correction of one lane
// ============================================================================

module spc_rotator
  import spc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [31:0] in_pixel,
  input  logic [31:0] in_phase,
  output logic        out_valid,
  output logic        out_first,
  output logic [31:0] out_pixel
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  // A beat at the inputs in cycle c leaves on out_* in cycle c + ROTATOR_LATENCY
  localparam int ROTATOR_LATENCY = CORDIC_ITERATIONS + 3;

  localparam int COMPONENT_BITS  = PIXEL_BITS + 1;
  localparam int PRODUCT_BITS    = GAIN_SHIFT + PIXEL_BITS;
  localparam int HIGH_BITS       = WORK_BITS + 5;
  localparam int MIDDLE_BITS     = WORK_BITS + 6;
  localparam int LOW_BITS        = WORK_BITS + 2;

  // The rounding constant 2^19 of the gain product rides on the low partial
  // sum, at half weight because that sum is shifted left by one, so the
  // second gain stage adds only three terms.
  localparam logic signed [LOW_BITS-1:0] LOW_ROUNDING = LOW_BITS'(1) <<< (GAIN_SHIFT - 2);

  // Width of the angle before iteration i. The ranges were taken from the
  // interval bounds of the ATAN_TABLE recursion, starting from the quadrant
  // range of -2^29 to 2^29 - 1.
  function automatic int angle_bits(input int iteration);
    return (iteration < 2) ? 30 : ANGLE_BITS - iteration;
  endfunction

  // Low bits of X and Y that are always zero after a stage, from the guard
  // bits less the shifts of the iterations before it
  function automatic int zero_bits(input int stage);
    int zeros;
    zeros = GUARD_BITS;
    for (int i = 0; i < stage; i++) begin
      zeros = (zeros > i) ? zeros - i : 0;
    end
    return zeros;
  endfunction

  // ==========================================================================
  // Idle clock gate
  // ==========================================================================

  logic [ROTATOR_LATENCY-1:0] stage_valid;
  logic                       pipeline_clock;
  logic                       pipeline_active;

  // The output stage has nowhere to move, so it needs no edge
  assign pipeline_active = in_valid | (|stage_valid[ROTATOR_LATENCY-2:0]);

  spc_clock_gate u_idle_gate (
    .clk       (clk),
    .enable    (pipeline_active),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clock)
  );

  // ==========================================================================
  // Valid and first flags
  // ==========================================================================

  logic [ROTATOR_LATENCY-1:0] stage_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[ROTATOR_LATENCY-2:0], in_valid};
    end
  end

  always_ff @(posedge pipeline_clock) begin
    stage_first <= {stage_first[ROTATOR_LATENCY-2:0], in_first};
  end

  assign out_valid = stage_valid[ROTATOR_LATENCY-1];
  assign out_first = stage_first[ROTATOR_LATENCY-1];

  // ==========================================================================
  // Quadrant stage
  // ==========================================================================

  logic [ANGLE_BITS-1:0]            turn;
  logic [1:0]                       quadrant;
  logic signed [COMPONENT_BITS-1:0] pixel_i;
  logic signed [COMPONENT_BITS-1:0] pixel_q;
  logic signed [COMPONENT_BITS-1:0] swapped_x;
  logic signed [COMPONENT_BITS-1:0] swapped_y;

  logic signed [COMPONENT_BITS-1:0] quadrant_x;
  logic signed [COMPONENT_BITS-1:0] quadrant_y;
  logic signed [angle_bits(0)-1:0]  quadrant_angle;

  // Rotation by the negative phase
  assign turn     = -in_phase;
  assign quadrant = turn[31:30] + {1'b0, turn[29]};

  assign pixel_i  = {in_pixel[15], in_pixel[15:0]};
  assign pixel_q  = {in_pixel[31], in_pixel[31:16]};

  always_comb begin
    unique case (quadrant)
      2'd0: begin
        swapped_x = pixel_i;
        swapped_y = pixel_q;
      end
      2'd1: begin
        swapped_x = -pixel_q;
        swapped_y = pixel_i;
      end
      2'd2: begin
        swapped_x = -pixel_i;
        swapped_y = -pixel_q;
      end
      default: begin
        swapped_x = pixel_q;
        swapped_y = -pixel_i;
      end
    endcase
  end

  always_ff @(posedge pipeline_clock) begin
    quadrant_x     <= swapped_x;
    quadrant_y     <= swapped_y;
    quadrant_angle <= turn[29:0];
  end

  // ==========================================================================
  // Micro-rotations
  // ==========================================================================

  // Sign-extended views of every stage's registers
  logic signed [WORK_BITS-1:0]  stage_x     [CORDIC_ITERATIONS+1];
  logic signed [WORK_BITS-1:0]  stage_y     [CORDIC_ITERATIONS+1];
  logic signed [ANGLE_BITS-1:0] stage_angle [CORDIC_ITERATIONS];

  assign stage_x[0]     = WORK_BITS'(quadrant_x) <<< GUARD_BITS;
  assign stage_y[0]     = WORK_BITS'(quadrant_y) <<< GUARD_BITS;
  assign stage_angle[0] = ANGLE_BITS'(quadrant_angle);

  for (genvar i = 0; i < CORDIC_ITERATIONS; i++) begin : g_iteration
    localparam int ZERO = zero_bits(i + 1);
    localparam int KEPT = WORK_BITS - ZERO;

    logic            rotate_positive;
    logic            rotate_negative;
    logic [KEPT-1:0] x_base;
    logic [KEPT-1:0] y_base;
    logic [KEPT-1:0] x_term;
    logic [KEPT-1:0] y_term;
    logic [KEPT-1:0] x_q;
    logic [KEPT-1:0] y_q;

    // An angle at or above zero rotates by +A[i]
    assign rotate_negative = stage_angle[i][ANGLE_BITS-1];
    assign rotate_positive = ~rotate_negative;

    // Add or subtract as one adder with carry-in, above the zero bits
    assign x_base = KEPT'(stage_x[i] >>> ZERO);
    assign y_base = KEPT'(stage_y[i] >>> ZERO);
    assign x_term = KEPT'(stage_y[i] >>> (i + ZERO)) ^ {KEPT{rotate_positive}};
    assign y_term = KEPT'(stage_x[i] >>> (i + ZERO)) ^ {KEPT{rotate_negative}};

    always_ff @(posedge pipeline_clock) begin
      x_q <= x_base + x_term + KEPT'(rotate_positive);
      y_q <= y_base + y_term + KEPT'(rotate_negative);
    end

    assign stage_x[i+1] = WORK_BITS'(x_q) << ZERO;
    assign stage_y[i+1] = WORK_BITS'(y_q) << ZERO;

    // The last angle is never used
    if (i < CORDIC_ITERATIONS - 1) begin : g_angle
      localparam int NEXT_BITS = angle_bits(i + 1);

      logic signed [NEXT_BITS-1:0] angle_q;

      always_ff @(posedge pipeline_clock) begin
        if (rotate_positive) begin
          angle_q <= NEXT_BITS'(stage_angle[i] - ATAN_TABLE[i]);
        end else begin
          angle_q <= NEXT_BITS'(stage_angle[i] + ATAN_TABLE[i]);
        end
      end

      assign stage_angle[i+1] = ANGLE_BITS'(angle_q);
    end
  end

  // ==========================================================================
  // Gain correction
  // ==========================================================================

  // GAIN = 19898 = 31 * 2^9 + 63 * 2^6 - 3 * 2^1. The first stage forms the
  // three partial sums, the second adds them in a carry-save row and one
  // carry-propagate adder.
  logic signed [WORK_BITS-1:0] rotated [2];

  assign rotated[0] = stage_x[CORDIC_ITERATIONS];
  assign rotated[1] = stage_y[CORDIC_ITERATIONS];

  for (genvar c = 0; c < 2; c++) begin : g_gain
    logic signed [HIGH_BITS-1:0]    high_q;
    logic signed [MIDDLE_BITS-1:0]  middle_q;
    logic signed [LOW_BITS-1:0]     low_q;
    logic signed [PRODUCT_BITS-1:0] high_term;
    logic signed [PRODUCT_BITS-1:0] middle_term;
    logic signed [PRODUCT_BITS-1:0] low_term;
    logic        [PRODUCT_BITS-1:0] save_sum;
    logic        [PRODUCT_BITS-2:0] save_carry;
    logic signed [PIXEL_BITS-1:0]   result;
    logic        [GAIN_SHIFT-1:0]   unused_fraction;
    logic signed [PIXEL_BITS-1:0]   result_q;

    // Partial sums
    always_ff @(posedge pipeline_clock) begin
      high_q   <= (HIGH_BITS'(rotated[c]) <<< 5) - HIGH_BITS'(rotated[c]);
      middle_q <= (MIDDLE_BITS'(rotated[c]) <<< 6) - MIDDLE_BITS'(rotated[c]);
      low_q    <= LOW_BITS'(rotated[c]) + LOW_ROUNDING - (LOW_BITS'(rotated[c]) <<< 2);
    end

    // Carry-save row
    assign high_term   = PRODUCT_BITS'(high_q) <<< 9;
    assign middle_term = PRODUCT_BITS'(middle_q) <<< 6;
    assign low_term    = PRODUCT_BITS'(low_q) <<< 1;

    assign save_sum    = high_term ^ middle_term ^ low_term;
    assign save_carry  = (PRODUCT_BITS-1)'((high_term & middle_term) | (high_term & low_term) | (middle_term & low_term));

    // Carry-propagate add
    assign {result, unused_fraction} = save_sum + {save_carry, 1'b0};

    always_ff @(posedge pipeline_clock) begin
      result_q <= result;
    end

    assign out_pixel[PIXEL_BITS*c +: PIXEL_BITS] = result_q;
  end

endmodule
