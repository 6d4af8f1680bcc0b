// ============================================================================
// spc_phase.sv  Line record, phase recursion and residual table
// ============================================================================

module spc_phase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_clocked_n,
  input  logic        scan_en,

  // Line record capture
  input  logic        record_write,
  input  logic        record_slot,
  input  logic [11:0] record_range_bin,
  input  logic [31:0] record_curvature,
  input  logic [3:0]  record_pass,
  input  logic        record_processed,
  input  logic        record_final,
  input  logic        record_incomplete,
  input  logic        record_new_group,
  input  logic        line_complete,

  // Motion terms
  output logic [3:0]  motion_select,
  input  logic [31:0] motion_offset,
  input  logic [31:0] motion_rate,

  // Reorder buffer
  input  logic        schedule_valid,
  input  logic [7:0]  schedule_pair,
  input  logic        schedule_slot,
  input  logic        pair_valid,
  input  logic [7:0]  pair_index,
  input  logic        pair_slot,
  input  logic [63:0] pair_data,

  // Rotator lanes
  output logic        lane_valid,
  output logic        lane_first,
  output logic [31:0] lane0_pixel,
  output logic [31:0] lane0_phase,
  output logic [31:0] lane1_pixel,
  output logic [31:0] lane1_phase,

  // Line record to the merge
  output logic [11:0] line_range_bin,
  output logic        line_write,
  output logic        line_final,
  output logic        line_new_group,
  output logic        line_incomplete,

  // Residual table access
  input  logic        axi_in_reset,
  input  logic [1:0]  table_request,
  input  logic        table_write,
  input  logic [8:0]  table_address,
  input  logic [31:0] table_write_data,
  input  logic [3:0]  table_write_mask,
  output logic [1:0]  table_acknowledge,
  output logic [31:0] table_read_data
);

  // ==========================================================================
  // Line record
  // ==========================================================================
  // Two entries, written from the input register one edge after the header
  // was sampled at the pins. The control registers change one clk edge after
  // the s_axi_aclk edge at which a write takes effect, and a control-port
  // reset clears them one clk edge after it falls, so the entry takes them as
  // they stood at the edge that sampled the header.
  logic [11:0] entry_range_bin [2];
  logic [31:0] entry_curvature [2];
  logic [31:0] entry_offset    [2];
  logic [31:0] entry_rate      [2];
  logic [1:0]  entry_processed;
  logic [1:0]  entry_final;
  logic [1:0]  entry_incomplete;
  logic [1:0]  entry_new_group;
  logic [1:0]  entry_complete;

  assign motion_select = record_pass;

  // Each entry's fields have a clock gate of their own, opened by a header
  // for that slot, so the 216 flops are clocked once a line.
  logic [1:0] entry_write;
  logic [1:0] entry_clock;

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    assign entry_write[entry] = record_write && record_slot == entry;

    spc_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_write[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clock[entry])
    );

    // Registers of their own, so that the entries are not read as a memory
    logic [11:0] range_bin;
    logic [31:0] curvature;
    logic [31:0] offset;
    logic [31:0] rate;

    always_ff @(posedge entry_clock[entry]) begin
      range_bin <= record_range_bin;
      curvature <= record_curvature;
      offset    <= motion_offset;
      rate      <= motion_rate;
    end

    assign entry_range_bin[entry] = range_bin;
    assign entry_curvature[entry] = curvature;
    assign entry_offset[entry]    = offset;
    assign entry_rate[entry]      = rate;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_processed  <= '0;
      entry_final      <= '0;
      entry_incomplete <= '0;
      entry_new_group  <= '0;
      entry_complete   <= '0;
    end else if (record_write) begin
      entry_processed[record_slot]  <= record_processed;
      entry_final[record_slot]      <= record_final;
      entry_incomplete[record_slot] <= record_incomplete;
      entry_new_group[record_slot]  <= record_new_group;
      entry_complete[record_slot]   <= 1'b0;
    end else if (line_complete) begin
      entry_complete[record_slot]   <= 1'b1;
    end
  end

  // ==========================================================================
  // Pipeline flags
  // ==========================================================================
  logic valid_a;
  logic first_a;
  logic block_a;
  logic valid_b;
  logic first_b;
  logic pipeline_busy;
  logic pipeline_clock;

  // Stage A holds pair m three cycles before the rotators take it, stage B
  // holds its recursion values and stage C drives the rotator inputs.
  assign pipeline_busy = schedule_valid | pair_valid | valid_a | valid_b | lane_valid;

  spc_clock_gate u_idle_gate (
    .clk       (clk),
    .enable    (pipeline_busy),
    .scan_en   (scan_en),
    .gated_clk (pipeline_clock)
  );

  always_ff @(posedge pipeline_clock or negedge rst_n) begin
    if (!rst_n) begin
      valid_a    <= 1'b0;
      first_a    <= 1'b0;
      block_a    <= 1'b0;
      valid_b    <= 1'b0;
      first_b    <= 1'b0;
      lane_valid <= 1'b0;
      lane_first <= 1'b0;
    end else begin
      valid_a    <= pair_valid;
      first_a    <= pair_valid & (pair_index == 8'd0);
      block_a    <= pair_valid & (pair_index[2:0] == 3'd0);
      valid_b    <= valid_a;
      first_b    <= first_a;
      lane_valid <= valid_b;
      lane_first <= first_b;
    end
  end

  // ==========================================================================
  // Start values
  // ==========================================================================
  // Built from the newest entry while its line waits for the schedule, with
  // shifts and one add per stage. Q(u) = c*u*u + b*u, and each lane steps u
  // by 2, so Q grows by 4cu + 4c + 2b and that slope by 8c. At u = -256 the
  // value is 65536c - 256b, and lane 1 starts b - 511c above lane 0.
  logic [31:0] next_curvature;
  logic [31:0] next_rate;
  logic [31:8] start_value;
  logic [31:0] lane_gap_partial;
  logic [31:0] lane_gap;

  assign next_curvature = entry_curvature[record_slot];
  assign next_rate      = entry_rate[record_slot];

  always_ff @(posedge pipeline_clock) begin
    if (schedule_valid) begin
      start_value      <= 24'((next_curvature << 8) - next_rate);
      lane_gap_partial <= next_rate - (next_curvature << 9);
      lane_gap         <= lane_gap_partial + next_curvature;
    end
  end

  // ==========================================================================
  // Stage A
  // ==========================================================================
  logic        slot_a;
  logic [63:0] pixels_a;

  always_ff @(posedge pipeline_clock) begin
    if (pair_valid) begin
      slot_a   <= pair_slot;
      pixels_a <= pair_data;
    end
  end

  // ==========================================================================
  // Stage B
  // ==========================================================================
  // Lane 0 values and both slopes are even, so bit 0 is not stored. Halved,
  // the slopes start at b - 510c (lane 0) and b - 508c (lane 1), which are
  // b - 512c plus 2c and 4c, and grow by 4c.
  logic        slot_b;
  logic [63:0] pixels_b;
  logic [31:0] curvature;
  logic [31:1] step;
  logic [31:1] value0;
  logic [31:1] slope0;
  logic [31:0] value1;
  logic [31:1] slope1;
  logic [31:0] residual;
  logic [31:0] offset_residual;

  assign curvature = entry_curvature[slot_a];
  assign step      = 31'(curvature << 2);

  always_ff @(posedge pipeline_clock) begin
    if (valid_a) begin
      value0   <= first_a ? {start_value, 7'd0} : value0 + slope0;
      slope0   <= (first_a ? lane_gap_partial[30:0] : slope0) + (first_a ? 31'(curvature << 1) : step);
      value1   <= (first_a ? {start_value, 8'd0} : value1) + (first_a ? lane_gap : {slope1, 1'b0});
      slope1   <= (first_a ? lane_gap_partial[30:0] : slope1) + step;
      slot_b   <= slot_a;
      pixels_b <= pixels_a;
    end
    if (block_a)
      offset_residual <= entry_offset[slot_a] + residual;
  end

  // ==========================================================================
  // Stage C
  // ==========================================================================
  logic merge_slot;

  always_ff @(posedge pipeline_clock) begin
    if (valid_b) begin
      lane0_pixel <= pixels_b[31:0];
      lane1_pixel <= pixels_b[63:32];
      lane0_phase <= {value0, 1'b0} + offset_residual;
      lane1_phase <= value1 + offset_residual;
    end
  end

  always_ff @(posedge pipeline_clock or negedge rst_n) begin
    if (!rst_n)
      merge_slot <= 1'b0;
    else if (first_b)
      merge_slot <= slot_b;
  end

  // ==========================================================================
  // Line record to the merge
  // ==========================================================================
  // The entry is chosen when the line's first pair enters the rotators and
  // holds until the merge samples it at its first beat. A line breaks at
  // the latest in its 256th pixel beat, which is before that sample.
  assign line_range_bin  = entry_range_bin[merge_slot];
  assign line_write      = entry_processed[merge_slot] & entry_complete[merge_slot];
  assign line_final      = entry_final[merge_slot] & line_write;
  assign line_new_group  = entry_new_group[merge_slot] & line_write;
  assign line_incomplete = entry_incomplete[merge_slot];

  // ==========================================================================
  // Residual table port control
  // ==========================================================================
  // The prefetch of pairs 8g to 8g + 7 reads in the cycle after pair 8g is in
  // the buffer's address register. A table access waits for a cycle with no
  // prefetch, so a write never meets a read of the same word and a line sees
  // either the old or the new word.
  logic        prefetch;
  logic [3:0]  prefetch_block;
  logic        table_busy;
  logic        table_pending;
  logic        serve_read;
  logic        serve_write;

  logic        rt_read_prefetch;
  logic        rt_read_table;
  logic        rt_read_enable;
  logic [8:0]  rt_read_address;
  logic        rt_write_enable;
  logic [8:0]  rt_write_address;
  logic [31:0] rt_write_data;
  logic [3:0]  rt_write_mask;
  logic [31:0] rt_read_data;
  logic        prefetch_wait;
  logic        table_read_wait;

  assign prefetch       = schedule_valid & (schedule_pair[2:0] == 3'd0);
  assign prefetch_block = entry_range_bin[schedule_slot][11:8];
  assign table_busy     = rt_write_enable | rt_read_table | table_read_wait;
  assign table_pending  = (table_request != 2'd0) & (table_request != table_acknowledge) &
                          ~axi_in_reset & ~table_busy & ~prefetch;
  assign serve_write    = table_pending & table_write;
  assign serve_read     = table_pending & ~table_write;
  assign rt_read_enable = rt_read_prefetch | rt_read_table;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rt_read_prefetch <= 1'b0;
      prefetch_wait    <= 1'b0;
    end else begin
      rt_read_prefetch <= prefetch;
      prefetch_wait    <= rt_read_prefetch;
    end
  end

  // The acknowledge is read by the control port, and it must follow the
  // macro's write and the held read data. All three steps of a table access
  // are therefore cleared by the clocked copy of the core reset, so that a
  // write is acknowledged exactly when the macro has taken it.
  always_ff @(posedge clk or negedge rst_clocked_n) begin
    if (!rst_clocked_n) begin
      rt_read_table   <= 1'b0;
      rt_write_enable <= 1'b0;
      table_read_wait <= 1'b0;
    end else begin
      rt_read_table   <= serve_read;
      rt_write_enable <= serve_write;
      table_read_wait <= rt_read_table;
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch)
      rt_read_address <= {prefetch_block, schedule_pair[7:3]};
    else if (serve_read)
      rt_read_address <= table_address;

    if (serve_write) begin
      rt_write_address <= table_address;
      rt_write_data    <= table_write_data;
      rt_write_mask    <= table_write_mask;
    end

    if (prefetch_wait)
      residual <= rt_read_data;
    if (table_read_wait)
      table_read_data <= rt_read_data;
  end

  // ==========================================================================
  // Acknowledge
  // ==========================================================================
  // A write is acknowledged once the macro has taken it, a read once its
  // data is held. The code is cleared while the control port is in reset,
  // so a request issued after that reset never matches a stale copy.
  always_ff @(posedge clk or negedge rst_clocked_n) begin
    if (!rst_clocked_n)
      table_acknowledge <= 2'd0;
    else if (axi_in_reset)
      table_acknowledge <= 2'd0;
    else if (rt_write_enable || table_read_wait)
      table_acknowledge <= table_request;
  end

  // ==========================================================================
  // Residual table macro
  // ==========================================================================
  spc_sram u_rt (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_enable  (rt_write_enable),
    .write_mask    (rt_write_mask),
    .write_address (rt_write_address),
    .write_data    (rt_write_data),
    .read_enable   (rt_read_enable),
    .read_address  (rt_read_address),
    .read_data     (rt_read_data)
  );

  // No table write in a cycle that reads the table
  assert property (@(posedge clk) disable iff (!rst_n) !(rt_write_enable && rt_read_enable));

endmodule
