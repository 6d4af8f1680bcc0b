// ============================================================================
// spc_merge.sv  Block-floating-point merge of the partial images
// ============================================================================

module spc_merge
  import spc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_clocked_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [63:0] in_data,
  input  logic [11:0] line_range_bin,
  input  logic        line_write,
  input  logic        line_final,
  input  logic        line_new_group,
  input  logic        line_incomplete,
  output logic        out_valid,
  output logic        out_header,
  output logic [63:0] out_data,
  output logic [15:0] exponents,
  output logic        event_saturated,
  output logic        event_line_out
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  // I and Q of lane 0, then of lane 1, as on in_data
  localparam int COMPONENTS = 4;

  // A value of this magnitude or more sets the headroom flag
  localparam logic signed [PIXEL_BITS-1:0] HEADROOM_LIMIT = PIXEL_BITS'(1) <<< (PIXEL_BITS - 2);

  localparam logic signed [PIXEL_BITS-1:0] PIXEL_MAX = {1'b0, {(PIXEL_BITS-1){1'b1}}};
  localparam logic signed [PIXEL_BITS-1:0] PIXEL_MIN = {1'b1, {(PIXEL_BITS-1){1'b0}}};

  // Earlier written lines of a bin in its group, counted up to 2
  localparam logic [1:0] LINES_NONE = 2'd0;
  localparam logic [1:0] LINES_ONE  = 2'd1;
  localparam logic [1:0] LINES_MANY = 2'd2;

  function automatic logic reaches_limit(input logic signed [PIXEL_BITS-1:0] value);
    return (value >= HEADROOM_LIMIT) || (value <= -HEADROOM_LIMIT);
  endfunction

  // ==========================================================================
  // Idle clock gate
  // ==========================================================================

  logic merge_clock;
  logic merge_active;
  logic operand_valid;
  logic merge_valid;
  logic send_valid;

  // The output register takes one more edge to return to zero
  assign merge_active = in_valid | operand_valid | merge_valid | send_valid | out_valid;

  spc_clock_gate u_idle_gate (
    .clk       (clk),
    .enable    (merge_active),
    .scan_en   (scan_en),
    .gated_clk (merge_clock)
  );

  // ==========================================================================
  // Bin state
  // ==========================================================================

  logic [3:0]      bin_exponent [BINS];
  logic [1:0]      bin_lines    [BINS];
  logic [BINS-1:0] bin_headroom;

  for (genvar b = 0; b < BINS; b++) begin : g_exponents
    assign exponents[4*b +: 4] = bin_exponent[b];
  end

  // ==========================================================================
  // Line record, read address and exponent shift
  // ==========================================================================

  // The record of a line is taken with its pair 0 and used by every later
  // pair, which always follows in consecutive cycles.
  logic [1:0]  record_bin;
  logic [11:0] record_range_bin;
  logic        record_write;
  logic        record_final;
  logic        record_new_group;
  logic        record_incomplete;
  logic [1:0]  record_lines;
  logic [3:0]  record_shift;
  logic [7:0]  pair_next;

  logic [1:0]  entry_bin;
  logic [1:0]  entry_lines;
  logic [3:0]  entry_shift;
  logic [1:0]  read_bin;
  logic [3:0]  read_shift;
  logic [7:0]  read_pair;
  logic        read_stored;

  // State of the bin as the line finds it
  assign entry_bin   = line_range_bin[1:0];
  assign entry_lines = line_new_group ? LINES_NONE : bin_lines[entry_bin];
  assign entry_shift = (entry_lines == LINES_NONE) ? 4'd0 : bin_exponent[entry_bin];

  assign read_bin    = in_first ? entry_bin   : record_bin;
  assign read_shift  = in_first ? entry_shift : record_shift;
  assign read_pair   = in_first ? 8'd0        : pair_next;
  assign read_stored = in_first ? (line_write   && entry_lines  != LINES_NONE)
                                : (record_write && record_lines != LINES_NONE);

  always_ff @(posedge merge_clock) begin
    if (in_valid && in_first) begin
      record_bin        <= entry_bin;
      record_range_bin  <= line_range_bin;
      record_write      <= line_write;
      record_final      <= line_final;
      record_new_group  <= line_new_group;
      record_incomplete <= line_incomplete;
      record_lines      <= entry_lines;
      record_shift      <= entry_shift;
    end
    if (in_valid) begin
      pair_next <= read_pair + 8'd1;
    end
  end

  // Shift by the exponent the bin had, keeping one fraction bit for the
  // rounding that the operand stage completes
  logic signed [PIXEL_BITS:0] prescaled      [COMPONENTS];
  logic signed [PIXEL_BITS:0] prescaled_q    [COMPONENTS];
  logic        [7:0]          operand_pair;
  logic                       operand_first;

  for (genvar c = 0; c < COMPONENTS; c++) begin : g_prescale
    logic signed [PIXEL_BITS:0] doubled;

    assign doubled      = {in_data[PIXEL_BITS*c +: PIXEL_BITS], 1'b0};
    assign prescaled[c] = doubled >>> read_shift;
  end

  always_ff @(posedge merge_clock) begin
    prescaled_q   <= prescaled;
    operand_pair  <= read_pair;
    operand_first <= in_first;
  end

  // ==========================================================================
  // Partial images
  // ==========================================================================

  // PI0 and PI1 hold bins 0 and 1, PI2 and PI3 bins 2 and 3, even pixels
  // (lane 0) in PI0 and PI2
  logic [31:0] macro_data  [4];
  logic        write_enable;
  logic [1:0]  merge_bin;
  logic [7:0]  merge_pair;
  logic [63:0] written_data;

  spc_sram u_pi0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_enable  (write_enable && !merge_bin[1]),
    .write_mask    (4'b1111),
    .write_address ({merge_bin[0], merge_pair}),
    .write_data    (written_data[31:0]),
    .read_enable   (in_valid && read_stored && !read_bin[1]),
    .read_address  ({read_bin[0], read_pair}),
    .read_data     (macro_data[0])
  );

  spc_sram u_pi1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_enable  (write_enable && !merge_bin[1]),
    .write_mask    (4'b1111),
    .write_address ({merge_bin[0], merge_pair}),
    .write_data    (written_data[63:32]),
    .read_enable   (in_valid && read_stored && !read_bin[1]),
    .read_address  ({read_bin[0], read_pair}),
    .read_data     (macro_data[1])
  );

  spc_sram u_pi2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_enable  (write_enable && merge_bin[1]),
    .write_mask    (4'b1111),
    .write_address ({merge_bin[0], merge_pair}),
    .write_data    (written_data[31:0]),
    .read_enable   (in_valid && read_stored && read_bin[1]),
    .read_address  ({read_bin[0], read_pair}),
    .read_data     (macro_data[2])
  );

  spc_sram u_pi3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_enable  (write_enable && merge_bin[1]),
    .write_mask    (4'b1111),
    .write_address ({merge_bin[0], merge_pair}),
    .write_data    (written_data[63:32]),
    .read_enable   (in_valid && read_stored && read_bin[1]),
    .read_address  ({read_bin[0], read_pair}),
    .read_data     (macro_data[3])
  );

  // ==========================================================================
  // Line decision and operand stage
  // ==========================================================================

  // Taken while pair 0 is in the operand stage. The previous line of the
  // same bin can end two cycles before pair 0 arrives, and its last
  // headroom flag reaches bin_headroom at the edge that opens this cycle.
  logic       decision;
  logic       decision_step;
  logic [3:0] decision_exponent;

  assign decision      = operand_valid && operand_first;
  assign decision_step = (record_lines == LINES_NONE) ? 1'b0 :
                         (record_lines == LINES_ONE)  ? 1'b1 :
                                                        bin_headroom[record_bin];
  assign decision_exponent = record_shift + {3'd0, decision_step};

  // Line context of the merge cycle
  logic        merge_first;
  logic        merge_write;
  logic        merge_final;
  logic        merge_sum;
  logic        merge_step;
  logic [3:0]  merge_exponent;
  logic [11:0] merge_range_bin;
  logic        merge_incomplete;

  always_ff @(posedge merge_clock) begin
    if (decision) begin
      merge_bin        <= record_bin;
      merge_write      <= record_write;
      merge_final      <= record_final;
      merge_sum        <= record_lines != LINES_NONE;
      merge_step       <= decision_step;
      merge_exponent   <= decision_exponent;
      merge_range_bin  <= record_range_bin;
      merge_incomplete <= record_incomplete;
    end
    merge_pair  <= operand_pair;
    merge_first <= operand_first;
  end

  // Finish the rounding: (v + 2^(E-1)) >> E from the value shifted by the
  // old exponent and its fraction bit
  logic                          operand_step;
  logic signed [PIXEL_BITS-1:0]  operand     [COMPONENTS];
  logic signed [PIXEL_BITS-1:0]  operand_q   [COMPONENTS];
  logic        [63:0]            stored_q;

  assign operand_step = operand_first ? decision_step : merge_step;

  for (genvar c = 0; c < COMPONENTS; c++) begin : g_operand
    logic signed [PIXEL_BITS-1:0] whole;
    logic signed [PIXEL_BITS-1:0] base;
    logic                         round_up;

    assign whole    = prescaled_q[c][PIXEL_BITS:1];
    assign base     = operand_step ? (whole >>> 1) : whole;
    assign round_up = operand_step ? whole[0] : prescaled_q[c][0];
    assign operand[c] = base + PIXEL_BITS'(round_up);
  end

  // Read data is held only until just after the next edge
  always_ff @(posedge merge_clock) begin
    operand_q <= operand;
    stored_q  <= record_bin[1] ? {macro_data[3], macro_data[2]} : {macro_data[1], macro_data[0]};
  end

  // ==========================================================================
  // Merge cycle
  // ==========================================================================

  logic [COMPONENTS-1:0] clipped;
  logic [COMPONENTS-1:0] limit_reached;

  for (genvar c = 0; c < COMPONENTS; c++) begin : g_merge
    logic signed [PIXEL_BITS-1:0] stored;
    logic signed [PIXEL_BITS-1:0] aligned;
    logic signed [PIXEL_BITS:0]   sum;
    logic signed [PIXEL_BITS-1:0] saturated;
    logic signed [PIXEL_BITS-1:0] written;

    assign stored  = stored_q[PIXEL_BITS*c +: PIXEL_BITS];
    assign aligned = merge_step ? (stored >>> 1) : stored;
    assign sum     = (PIXEL_BITS+1)'(aligned) + (PIXEL_BITS+1)'(operand_q[c]);

    assign clipped[c] = sum[PIXEL_BITS] != sum[PIXEL_BITS-1];
    assign saturated  = !clipped[c] ? sum[PIXEL_BITS-1:0] :
                        sum[PIXEL_BITS] ? PIXEL_MIN : PIXEL_MAX;

    assign written  = merge_sum ? saturated : operand_q[c];
    assign limit_reached[c] = reaches_limit(written);

    assign written_data[PIXEL_BITS*c +: PIXEL_BITS] = written;
  end

  assign write_enable = merge_valid && merge_write;

  // ==========================================================================
  // Bin state update
  // ==========================================================================

  // The last write-back of a line sets the headroom flag one edge before the
  // next line of the same bin clears it, so the two never meet. EXPONENTS
  // is read from here by the control port, so the clocked copy of the core
  // reset clears this state.
  always_ff @(posedge clk or negedge rst_clocked_n) begin
    if (!rst_clocked_n) begin
      bin_exponent <= '{default: '0};
      bin_lines    <= '{default: '0};
      bin_headroom <= '0;
    end else begin
      if (write_enable && |limit_reached) begin
        bin_headroom[merge_bin] <= 1'b1;
      end
      if (decision && record_write) begin
        if (record_new_group) begin
          bin_exponent <= '{default: '0};
          bin_lines    <= '{default: '0};
          bin_headroom <= '0;
        end
        bin_exponent[record_bin] <= decision_exponent;
        bin_lines[record_bin]    <= (record_lines == LINES_NONE) ? LINES_ONE : LINES_MANY;
        bin_headroom[record_bin] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Output
  // ==========================================================================

  // Pair 0 at the inputs in cycle c leaves as the header in cycle c + 3 and
  // as the first pixel beat in cycle c + 4.

  logic        send_header;
  logic [63:0] send_data_q;
  logic [63:0] header_data;

  assign send_header = merge_valid && merge_first && merge_write && merge_final;
  assign header_data = {47'd0, merge_incomplete, merge_exponent, merge_range_bin};

  always_ff @(posedge merge_clock) begin
    send_data_q <= written_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid   <= 1'b0;
      merge_valid     <= 1'b0;
      send_valid      <= 1'b0;
      out_valid       <= 1'b0;
      out_header      <= 1'b0;
      event_saturated <= 1'b0;
      event_line_out  <= 1'b0;
    end else begin
      operand_valid   <= in_valid;
      merge_valid     <= operand_valid;
      send_valid      <= write_enable && merge_final;
      out_valid       <= send_header || send_valid;
      out_header      <= send_header;
      event_saturated <= write_enable && merge_sum && |clipped;
      event_line_out  <= send_header;
    end
  end

  // The header leaves one cycle ahead of pair 0 at the east edge
  always_ff @(posedge merge_clock or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (send_header) begin
      out_data <= header_data;
    end else if (send_valid) begin
      out_data <= send_data_q;
    end else begin
      out_data <= '0;
    end
  end

endmodule
