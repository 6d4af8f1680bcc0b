// ============================================================================
// spc_reorder.sv  Line sequence and bit-reversed to natural reorder
// ============================================================================

module spc_reorder
  import spc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_clocked_n,
  input  logic        scan_en,

  // West stream
  input  logic        in_valid,
  input  logic        in_header,
  input  logic [63:0] in_data,

  // Group control
  input  logic        enable,
  input  logic        axi_in_reset,

  // Line record capture
  output logic        record_write,
  output logic        record_slot,
  output logic [11:0] record_range_bin,
  output logic [31:0] record_curvature,
  output logic [3:0]  record_pass,
  output logic        record_processed,
  output logic        record_final,
  output logic        record_incomplete,
  output logic        record_new_group,
  output logic        line_complete,

  // Read schedule, address register stage
  output logic        schedule_valid,
  output logic [7:0]  schedule_pair,
  output logic        schedule_slot,

  // Natural-order pairs, output register stage
  output logic        pair_valid,
  output logic [7:0]  pair_index,
  output logic        pair_slot,
  output logic [63:0] pair_data,

  // Status
  output logic        event_broken,
  output logic        event_overpass,
  output logic        event_stray,
  output logic        event_line_in,
  output logic        group_active
);

  localparam logic [7:0] LAST_BEAT     = 8'(BEATS - 1);
  localparam logic [7:0] SCHEDULE_BEAT = 8'd233;
  localparam logic [4:0] FINAL_PASS    = 5'(PASSES - 1);

  // ==========================================================================
  // Input register
  // ==========================================================================
  logic        beat_valid;
  logic        beat_header;
  logic [63:0] beat_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    beat_header <= in_header;
    beat_data   <= in_data;
  end

  // ==========================================================================
  // Beat classification
  // ==========================================================================
  logic       line_open;
  logic [7:0] beat_count;
  logic       line_scheduled;
  logic [1:0] line_bin;
  logic       slot;

  logic header_beat;
  logic pixel_beat;
  logic line_broken;
  logic line_done;
  logic stray_beat;

  assign header_beat = beat_valid & beat_header;
  assign pixel_beat  = beat_valid & ~beat_header;
  assign line_broken = line_open & ~pixel_beat;
  assign line_done   = line_open & pixel_beat & (beat_count == LAST_BEAT);
  assign stray_beat  = pixel_beat & ~line_open;

  // ==========================================================================
  // Group and pass of a header
  // ==========================================================================
  logic            group_valid;
  logic [9:0]      group_id;
  logic            group_processed;
  logic            group_saw_reset;
  logic            new_group_pending;
  logic [BINS-1:0] bin_incomplete;
  logic [4:0]      pass_count [BINS];

  logic [9:0] header_group;
  logic [1:0] header_bin;
  logic       starts_group;
  logic [4:0] header_pass;
  logic       header_processed;
  logic       header_bin_broken;

  assign header_group      = beat_data[11:2];
  assign header_bin        = beat_data[1:0];
  assign starts_group      = ~group_valid | (header_group != group_id);
  assign header_pass       = starts_group ? 5'd0 : pass_count[header_bin];
  assign header_processed  = (starts_group ? enable : group_processed) & ~header_pass[4];

  // An early header that breaks a line of its own bin marks the bin in the
  // same cycle as it reads the flag.
  assign header_bin_broken = bin_incomplete[header_bin] | (line_broken & (line_bin == header_bin));

  // ==========================================================================
  // Line record fields
  // ==========================================================================
  assign record_write      = header_beat;
  assign record_slot       = slot;
  assign record_range_bin  = beat_data[11:0];
  assign record_curvature  = beat_data[47:16];
  assign record_pass       = header_pass[3:0];
  assign record_processed  = header_processed;
  assign record_final      = (header_pass == FINAL_PASS);
  assign record_incomplete = axi_in_reset | (~starts_group & (header_bin_broken | group_saw_reset));
  assign record_new_group  = starts_group | new_group_pending;
  assign line_complete     = line_done;

  // ==========================================================================
  // Group state
  // ==========================================================================
  // STATUS.ACTIVE is read from here by the control port, so this state is
  // cleared by the clocked copy of the core reset.
  always_ff @(posedge clk or negedge rst_clocked_n) begin
    if (!rst_clocked_n) begin
      group_valid       <= 1'b0;
      group_id          <= '0;
      group_processed   <= 1'b0;
      group_saw_reset   <= 1'b0;
      new_group_pending <= 1'b0;
      bin_incomplete    <= '0;
      for (int bin_index = 0; bin_index < BINS; bin_index++)
        pass_count[bin_index] <= '0;
    end else begin
      if (header_beat && starts_group) begin
        group_valid       <= 1'b1;
        group_id          <= header_group;
        group_processed   <= enable;
        group_saw_reset   <= axi_in_reset;
        new_group_pending <= 1'b1;
        bin_incomplete    <= '0;
        for (int bin_index = 0; bin_index < BINS; bin_index++)
          pass_count[bin_index] <= (2'(bin_index) == header_bin) ? 5'd1 : 5'd0;
      end else begin
        if (group_valid && axi_in_reset)
          group_saw_reset <= 1'b1;
        if (line_done && line_scheduled)
          new_group_pending <= 1'b0;
        if (line_broken)
          bin_incomplete[line_bin] <= 1'b1;
        if (header_beat && !pass_count[header_bin][4])
          pass_count[header_bin] <= pass_count[header_bin] + 5'd1;
      end
    end
  end

  assign group_active = group_valid & group_processed;

  // ==========================================================================
  // Line state
  // ==========================================================================
  // The buffer half and record entry advance only after a complete line, so
  // the line after a broken one reuses its half and never overwrites a
  // complete line that is still being read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_open      <= 1'b0;
      beat_count     <= '0;
      line_scheduled <= 1'b0;
      line_bin       <= '0;
      slot           <= 1'b0;
    end else begin
      if (header_beat) begin
        line_open      <= 1'b1;
        beat_count     <= '0;
        line_scheduled <= header_processed;
        line_bin       <= header_bin;
      end else if (line_broken || line_done) begin
        line_open      <= 1'b0;
      end

      if (pixel_beat && line_open)
        beat_count <= beat_count + 8'd1;

      if (line_done)
        slot <= ~slot;
    end
  end

  // ==========================================================================
  // Buffer write
  // ==========================================================================
  // Beat j holds pixels bitrev9(2j) and bitrev9(2j) + 256. Both share the
  // row bitrev7(j[6:0]) and go to opposite banks, chosen by j[7].
  logic        write_enable;
  logic        write_swap;
  logic [6:0]  write_row;
  logic [8:0]  bank0_write_address;
  logic [8:0]  bank1_write_address;
  logic [31:0] bank0_write_data;
  logic [31:0] bank1_write_data;

  assign write_enable = pixel_beat & line_open & line_scheduled;
  assign write_swap   = beat_count[7];

  always_comb begin
    for (int bit_index = 0; bit_index < 7; bit_index++)
      write_row[bit_index] = beat_count[6 - bit_index];
  end

  assign bank0_write_address = {slot,  write_swap, write_row};
  assign bank1_write_address = {slot, ~write_swap, write_row};
  assign bank0_write_data    = write_swap ? beat_data[63:32] : beat_data[31:0];
  assign bank1_write_data    = write_swap ? beat_data[31:0]  : beat_data[63:32];

  // ==========================================================================
  // Read schedule
  // ==========================================================================
  // Pair m is loaded into the address register 234 + m cycles after the
  // line's first pixel beat entered the input register, so the macro reads
  // it one cycle after the last write of that word (beat 233 + m at most).
  logic schedule_start;
  logic schedule_cancel;

  assign schedule_start  = pixel_beat & line_open & line_scheduled & (beat_count == SCHEDULE_BEAT);
  assign schedule_cancel = line_broken & line_scheduled & (beat_count > SCHEDULE_BEAT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      schedule_valid <= 1'b0;
      schedule_pair  <= '0;
      schedule_slot  <= 1'b0;
    end else begin
      if (schedule_start)
        schedule_valid <= 1'b1;
      else if (schedule_cancel || schedule_pair == LAST_BEAT)
        schedule_valid <= 1'b0;

      if (schedule_start)
        schedule_pair <= '0;
      else if (schedule_valid)
        schedule_pair <= schedule_pair + 8'd1;

      if (schedule_start)
        schedule_slot <= slot;
    end
  end

  // ==========================================================================
  // Buffer macros
  // ==========================================================================
  logic [8:0]  read_address;
  logic [31:0] bank0_read_data;
  logic [31:0] bank1_read_data;

  assign read_address = {schedule_slot, schedule_pair};

  spc_sram u_rb0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_mask    (4'hF),
    .write_address (bank0_write_address),
    .write_data    (bank0_write_data),
    .read_enable   (schedule_valid),
    .read_address  (read_address),
    .read_data     (bank0_read_data)
  );

  spc_sram u_rb1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_mask    (4'hF),
    .write_address (bank1_write_address),
    .write_data    (bank1_write_data),
    .read_enable   (schedule_valid),
    .read_address  (read_address),
    .read_data     (bank1_read_data)
  );

  // No read meets a write of the same word
  assert property (@(posedge clk) disable iff (!rst_n)
    !(write_enable && schedule_valid &&
      (bank0_write_address == read_address || bank1_write_address == read_address)));

  // ==========================================================================
  // Read data
  // ==========================================================================
  // The macro drives read data after the falling edge and loses it just
  // after the next rising edge, so it is registered at that edge.
  logic        read_valid;
  logic [7:0]  read_pair;
  logic        read_slot;
  logic [31:0] bank0_pixel;
  logic [31:0] bank1_pixel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      read_valid <= schedule_valid;
      pair_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_pair  <= schedule_pair;
    read_slot  <= schedule_slot;
    pair_index <= read_pair;
    pair_slot  <= read_slot;
    if (read_valid) begin
      bank0_pixel <= bank0_read_data;
      bank1_pixel <= bank1_read_data;
    end
  end

  // Pixel 2m is in bank m[7], pixel 2m + 1 in the other
  assign pair_data[31:0]  = pair_index[7] ? bank1_pixel : bank0_pixel;
  assign pair_data[63:32] = pair_index[7] ? bank0_pixel : bank1_pixel;

  // ==========================================================================
  // Status events
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_broken   <= 1'b0;
      event_overpass <= 1'b0;
      event_stray    <= 1'b0;
      event_line_in  <= 1'b0;
    end else begin
      event_broken   <= line_broken;
      event_overpass <= header_beat & header_pass[4];
      event_stray    <= stray_beat;
      event_line_in  <= header_beat;
    end
  end

endmodule
