// ============================================================================
// spc.sv  Samarium-SPC top level
// ============================================================================

module spc
  import spc_pkg::*;
(
  // Clocks, resets and test
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_axi_aclk,
  input  logic        s_axi_aresetn,
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  // Input stream, west
  input  logic        in_valid,
  input  logic        in_header,
  input  logic [63:0] in_data,

  // Output stream, east
  output logic        out_valid,
  output logic        out_header,
  output logic [63:0] out_data,

  // Control port, north
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic aclk;
  logic core_rst_n;
  logic core_clocked_rst_n;
  logic axi_rst_n;
  logic axi_seen_rst_n;
  logic core_seen_rst_n;
  logic axi_in_reset;
  logic core_in_reset;

  spc_clock_mux u_axi_clock_mux (
    .clock_functional (s_axi_aclk),
    .clock_test       (clk),
    .select_test      (scan_mode),
    .clock_out        (aclk)
  );

  spc_reset_sync u_core_reset (
    .clk             (clk),
    .reset_in_n      (rst_n),
    .scan_mode       (scan_mode),
    .reset_out_n     (core_rst_n),
    .reset_clocked_n ()
  );

  // The clocked copy has a first stage of its own, so that each first stage
  // feeds one flop.
  spc_reset_sync u_core_reset_clocked (
    .clk             (clk),
    .reset_in_n      (rst_n),
    .scan_mode       (scan_mode),
    .reset_out_n     (),
    .reset_clocked_n (core_clocked_rst_n)
  );

  spc_reset_sync u_axi_reset (
    .clk             (aclk),
    .reset_in_n      (s_axi_aresetn),
    .scan_mode       (scan_mode),
    .reset_out_n     (axi_rst_n),
    .reset_clocked_n ()
  );

  spc_reset_sync u_core_sees_axi_reset (
    .clk             (clk),
    .reset_in_n      (s_axi_aresetn),
    .scan_mode       (scan_mode),
    .reset_out_n     (),
    .reset_clocked_n (axi_seen_rst_n)
  );

  spc_reset_sync u_axi_sees_core_reset (
    .clk             (aclk),
    .reset_in_n      (rst_n),
    .scan_mode       (scan_mode),
    .reset_out_n     (),
    .reset_clocked_n (core_seen_rst_n)
  );

  assign axi_in_reset  = ~axi_seen_rst_n;
  assign core_in_reset = ~core_seen_rst_n;

  // ==========================================================================
  // Scan
  // ==========================================================================
  // The chains are stitched in the layout, which drives scan_out and reads
  // scan_in there.
  assign scan_out = '0;

  // ==========================================================================
  // Reorder buffer
  // ==========================================================================
  logic        enable;
  logic        record_write;
  logic        record_slot;
  logic [11:0] record_range_bin;
  logic [31:0] record_curvature;
  logic [3:0]  record_pass;
  logic        record_processed;
  logic        record_final;
  logic        record_incomplete;
  logic        record_new_group;
  logic        line_complete;
  logic        schedule_valid;
  logic [7:0]  schedule_pair;
  logic        schedule_slot;
  logic        pair_valid;
  logic [7:0]  pair_index;
  logic        pair_slot;
  logic [63:0] pair_data;
  logic        event_broken;
  logic        event_overpass;
  logic        event_stray;
  logic        event_line_in;
  logic        group_active;

  spc_reorder u_reorder (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .rst_clocked_n     (core_clocked_rst_n),
    .scan_en           (scan_en),
    .in_valid          (in_valid),
    .in_header         (in_header),
    .in_data           (in_data),
    .enable            (enable),
    .axi_in_reset      (axi_in_reset),
    .record_write      (record_write),
    .record_slot       (record_slot),
    .record_range_bin  (record_range_bin),
    .record_curvature  (record_curvature),
    .record_pass       (record_pass),
    .record_processed  (record_processed),
    .record_final      (record_final),
    .record_incomplete (record_incomplete),
    .record_new_group  (record_new_group),
    .line_complete     (line_complete),
    .schedule_valid    (schedule_valid),
    .schedule_pair     (schedule_pair),
    .schedule_slot     (schedule_slot),
    .pair_valid        (pair_valid),
    .pair_index        (pair_index),
    .pair_slot         (pair_slot),
    .pair_data         (pair_data),
    .event_broken      (event_broken),
    .event_overpass    (event_overpass),
    .event_stray       (event_stray),
    .event_line_in     (event_line_in),
    .group_active      (group_active)
  );

  // ==========================================================================
  // Phase generator
  // ==========================================================================
  logic [3:0]  motion_select;
  logic [31:0] motion_offset;
  logic [31:0] motion_rate;
  logic        lane_valid;
  logic        lane_first;
  logic [31:0] lane0_pixel;
  logic [31:0] lane0_phase;
  logic [31:0] lane1_pixel;
  logic [31:0] lane1_phase;
  logic [11:0] line_range_bin;
  logic        line_write;
  logic        line_final;
  logic        line_new_group;
  logic        line_incomplete;
  logic [1:0]  table_request;
  logic        table_write;
  logic [8:0]  table_address;
  logic [31:0] table_write_data;
  logic [3:0]  table_write_mask;
  logic [1:0]  table_acknowledge;
  logic [31:0] table_read_data;

  spc_phase u_phase (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .rst_clocked_n     (core_clocked_rst_n),
    .scan_en           (scan_en),
    .record_write      (record_write),
    .record_slot       (record_slot),
    .record_range_bin  (record_range_bin),
    .record_curvature  (record_curvature),
    .record_pass       (record_pass),
    .record_processed  (record_processed),
    .record_final      (record_final),
    .record_incomplete (record_incomplete),
    .record_new_group  (record_new_group),
    .line_complete     (line_complete),
    .motion_select     (motion_select),
    .motion_offset     (motion_offset),
    .motion_rate       (motion_rate),
    .schedule_valid    (schedule_valid),
    .schedule_pair     (schedule_pair),
    .schedule_slot     (schedule_slot),
    .pair_valid        (pair_valid),
    .pair_index        (pair_index),
    .pair_slot         (pair_slot),
    .pair_data         (pair_data),
    .lane_valid        (lane_valid),
    .lane_first        (lane_first),
    .lane0_pixel       (lane0_pixel),
    .lane0_phase       (lane0_phase),
    .lane1_pixel       (lane1_pixel),
    .lane1_phase       (lane1_phase),
    .line_range_bin    (line_range_bin),
    .line_write        (line_write),
    .line_final        (line_final),
    .line_new_group    (line_new_group),
    .line_incomplete   (line_incomplete),
    .axi_in_reset      (axi_in_reset),
    .table_request     (table_request),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_write_data  (table_write_data),
    .table_write_mask  (table_write_mask),
    .table_acknowledge (table_acknowledge),
    .table_read_data   (table_read_data)
  );

  // ==========================================================================
  // Rotator lanes
  // ==========================================================================
  logic        rotated0_valid;
  logic        rotated0_first;
  logic [31:0] rotated0_pixel;
  logic        rotated1_valid;
  logic        rotated1_first;
  logic [31:0] rotated1_pixel;

  spc_rotator u_rotator0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (lane_valid),
    .in_first  (lane_first),
    .in_pixel  (lane0_pixel),
    .in_phase  (lane0_phase),
    .out_valid (rotated0_valid),
    .out_first (rotated0_first),
    .out_pixel (rotated0_pixel)
  );

  spc_rotator u_rotator1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (lane_valid),
    .in_first  (lane_first),
    .in_pixel  (lane1_pixel),
    .in_phase  (lane1_phase),
    .out_valid (rotated1_valid),
    .out_first (rotated1_first),
    .out_pixel (rotated1_pixel)
  );

  // Lanes stay in step
  assert property (@(posedge clk) disable iff (!core_rst_n)
    rotated0_valid == rotated1_valid && (!rotated0_valid || rotated0_first == rotated1_first));

  // ==========================================================================
  // Merge unit
  // ==========================================================================
  logic        event_saturated;
  logic        event_line_out;
  logic [15:0] exponents;

  spc_merge u_merge (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .rst_clocked_n   (core_clocked_rst_n),
    .scan_en         (scan_en),
    .in_valid        (rotated0_valid),
    .in_first        (rotated0_first),
    .in_data         ({rotated1_pixel, rotated0_pixel}),
    .line_range_bin  (line_range_bin),
    .line_write      (line_write),
    .line_final      (line_final),
    .line_new_group  (line_new_group),
    .line_incomplete (line_incomplete),
    .out_valid       (out_valid),
    .out_header      (out_header),
    .out_data        (out_data),
    .exponents       (exponents),
    .event_saturated (event_saturated),
    .event_line_out  (event_line_out)
  );

  // ==========================================================================
  // Register file
  // ==========================================================================
  spc_regs u_regs (
    .aclk              (aclk),
    .axi_rst_n         (axi_rst_n),
    .scan_en           (scan_en),
    .core_in_reset     (core_in_reset),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .clk               (clk),
    .core_rst_n        (core_clocked_rst_n),
    .axi_seen_rst_n    (axi_seen_rst_n),
    .enable            (enable),
    .motion_select     (motion_select),
    .motion_offset     (motion_offset),
    .motion_rate       (motion_rate),
    .table_request     (table_request),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_write_data  (table_write_data),
    .table_write_mask  (table_write_mask),
    .table_acknowledge (table_acknowledge),
    .table_read_data   (table_read_data),
    .event_broken      (event_broken),
    .event_overpass    (event_overpass),
    .event_stray       (event_stray),
    .event_saturated   (event_saturated),
    .event_line_in     (event_line_in),
    .event_line_out    (event_line_out),
    .exponents         (exponents),
    .group_active      (group_active)
  );

endmodule
