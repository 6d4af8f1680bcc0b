// ============================================================================
// spc_regs.sv  Control-port slave, registers and table access
// ============================================================================

module spc_regs
  import spc_pkg::*;
(
  // Control-port domain
  input  logic        aclk,
  input  logic        axi_rst_n,
  input  logic        scan_en,
  input  logic        core_in_reset,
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
  output logic [1:0]  s_axi_rresp,

  // Core domain
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        axi_seen_rst_n,

  // Levels to the stream units
  output logic        enable,
  input  logic [3:0]  motion_select,
  output logic [31:0] motion_offset,
  output logic [31:0] motion_rate,

  // Residual table access
  output logic [1:0]  table_request,
  output logic        table_write,
  output logic [8:0]  table_address,
  output logic [31:0] table_write_data,
  output logic [3:0]  table_write_mask,
  input  logic [1:0]  table_acknowledge,
  input  logic [31:0] table_read_data,

  // Status from the core
  input  logic        event_broken,
  input  logic        event_overpass,
  input  logic        event_stray,
  input  logic        event_saturated,
  input  logic        event_line_in,
  input  logic        event_line_out,
  input  logic [15:0] exponents,
  input  logic        group_active
);

  localparam logic [11:0] ADDR_MOTION = 12'h100;

  // ==========================================================================
  // Control-port domain
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    EXECUTE,
    TABLE_WAIT,
    WRITE_RESPONSE,
    READ_RESPONSE
  } slave_state_t;

  slave_state_t state;

  logic        access_write;
  logic [11:2] access_address;
  logic [31:0] access_data;
  logic [3:0]  access_strobe;
  logic        response_error;

  logic        control_enable;
  logic [31:0] offset      [PASSES];
  logic [31:0] rate        [PASSES];
  logic [3:0]  status_clear;
  logic        control_write;
  logic        motion_write;
  logic [31:0] core_resets;
  logic        core_reset_last;

  logic [3:0]  status_sticky;
  logic [31:0] lines_in;
  logic [31:0] lines_out;
  logic [31:0] saturations;

  // Byte offsets are ignored
  logic [3:0] unused_byte_offsets;

  assign unused_byte_offsets = {s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  // Address decode
  logic       table_hit;
  logic       motion_hit;
  logic       register_hit;
  logic       writable_hit;
  logic [3:0] motion_index;
  logic       motion_is_rate;
  logic       register_write;
  logic       access_error;

  assign table_hit      = access_address[11];
  assign motion_hit     = access_address[11:7] == ADDR_MOTION[11:7];
  assign register_hit   = access_address[11:5] == ADDR_ID[11:5];
  assign writable_hit   = access_address == ADDR_CONTROL[11:2] || access_address == ADDR_STATUS[11:2];
  assign motion_index   = access_address[6:3];
  assign motion_is_rate = access_address[2];
  assign register_write = state == EXECUTE && access_write && !table_hit;

  // Unmapped address, or a write to a read-only register
  assign access_error = (!register_hit && !motion_hit) || (access_write && register_hit && !writable_hit);

  // Next request code
  logic [1:0] next_request;

  assign next_request = table_request == 2'd3 ? 2'd1 : table_request + 2'd1;

  // Table access outcome
  // A request code of 0 while waiting means that a core reset withdrew the
  // request or kept it from being issued, so the access ends in SLVERR.
  logic table_abort;
  logic table_done;

  assign table_abort = core_in_reset || table_request == 2'd0;
  assign table_done  = !table_abort && table_acknowledge == table_request;

  // Slave sequence
  always_ff @(posedge aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      state          <= IDLE;
      response_error <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (s_axi_awvalid && s_axi_wvalid)
            state <= WRITE_ACCEPT;
          else if (s_axi_arvalid)
            state <= READ_ACCEPT;
        end

        WRITE_ACCEPT,
        READ_ACCEPT: begin
          state <= EXECUTE;
        end

        EXECUTE: begin
          if (table_hit) begin
            state <= TABLE_WAIT;
          end else begin
            state          <= access_write ? WRITE_RESPONSE : READ_RESPONSE;
            response_error <= access_error;
          end
        end

        TABLE_WAIT: begin
          if (table_abort || table_done) begin
            state          <= access_write ? WRITE_RESPONSE : READ_RESPONSE;
            response_error <= table_abort;
          end
        end

        WRITE_RESPONSE: begin
          if (s_axi_bready)
            state <= IDLE;
        end

        READ_RESPONSE: begin
          if (s_axi_rready)
            state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Handshake outputs
  assign s_axi_awready = state == WRITE_ACCEPT;
  assign s_axi_wready  = state == WRITE_ACCEPT;
  assign s_axi_arready = state == READ_ACCEPT;
  assign s_axi_bvalid  = state == WRITE_RESPONSE;
  assign s_axi_rvalid  = state == READ_RESPONSE;
  assign s_axi_bresp   = response_error ? RESP_SLVERR : RESP_OKAY;
  assign s_axi_rresp   = response_error ? RESP_SLVERR : RESP_OKAY;

  // Transfer capture
  // Every register that the core reads is cleared by the core's own copy of
  // the control-port reset, which asserts at a clk edge, and not by
  // axi_rst_n, so the core never samples one while it clears.
  always_ff @(posedge aclk or negedge axi_seen_rst_n) begin
    if (!axi_seen_rst_n)
      access_write <= 1'b0;
    else if (state == IDLE && s_axi_awvalid && s_axi_wvalid)
      access_write <= 1'b1;
    else if (state == IDLE && s_axi_arvalid)
      access_write <= 1'b0;
  end

  always_ff @(posedge aclk) begin
    if (state == WRITE_ACCEPT) begin
      access_address <= s_axi_awaddr[11:2];
      access_data    <= s_axi_wdata;
      access_strobe  <= s_axi_wstrb;
    end else if (state == READ_ACCEPT) begin
      access_address <= s_axi_araddr[11:2];
    end
  end

  // Table request code
  // The code is cleared just after the aclk edge at which core_in_reset
  // asserts, which comes before the core can leave reset and serve it.
  logic table_request_rst_n;

  assign table_request_rst_n = axi_seen_rst_n & ~core_in_reset;

  always_ff @(posedge aclk or negedge table_request_rst_n) begin
    if (!table_request_rst_n)
      table_request <= 2'd0;
    else if (state == EXECUTE && table_hit)
      table_request <= next_request;
  end

  // The transfer registers stay unchanged until the access responds, so they
  // carry the table fields for as long as the request is pending.
  assign table_write      = access_write;
  assign table_address    = access_address[10:2];
  assign table_write_data = access_data;
  assign table_write_mask = access_strobe;

  // Byte-strobed write
  function automatic logic [31:0] merge_bytes(input logic [31:0] current,
                                              input logic [31:0] data,
                                              input logic [3:0]  strobe);
    for (int lane = 0; lane < 4; lane++)
      merge_bytes[8*lane +: 8] = strobe[lane] ? data[8*lane +: 8] : current[8*lane +: 8];
  endfunction

  // Register writes to the core
  // A write of CONTROL, OFFSET or RATE takes effect at the aclk edge that
  // ends EXECUTE. These flags hold it for the next aclk cycle, and the core
  // domain writes the register at both clk edges of that cycle, which
  // give the same value. A header sampled at the write's edge therefore
  // still finds the old value when its record is taken one clk edge later.
  always_ff @(posedge aclk or negedge axi_seen_rst_n) begin
    if (!axi_seen_rst_n) begin
      control_write <= 1'b0;
      motion_write  <= 1'b0;
      status_clear  <= 4'd0;
    end else begin
      control_write <= register_write && access_address == ADDR_CONTROL[11:2] && access_strobe[0];
      motion_write  <= register_write && motion_hit;
      status_clear  <= 4'd0;
      if (register_write && access_address == ADDR_STATUS[11:2] && access_strobe[0])
        status_clear <= access_data[3:0];
    end
  end

  // CONTROL
  always_ff @(posedge clk or negedge axi_seen_rst_n) begin
    if (!axi_seen_rst_n)
      control_enable <= 1'b0;
    else if (control_write)
      control_enable <= access_data[0];
  end

  // Held at 0 from the clk edge at which the core sees a control-port reset
  assign enable = control_enable & axi_seen_rst_n;

  // Motion terms
  // Each 32-bit term has a clock gate of its own, opened by a write of that
  // term, so the 1,024 flops are clocked only when written. The strobes
  // still select the bytes taken.
  logic [PASSES-1:0] offset_write;
  logic [PASSES-1:0] rate_write;
  logic [PASSES-1:0] offset_clock;
  logic [PASSES-1:0] rate_clock;

  for (genvar pass = 0; pass < PASSES; pass++) begin : g_motion
    assign offset_write[pass] = motion_write && !motion_is_rate && motion_index == pass;
    assign rate_write[pass]   = motion_write && motion_is_rate && motion_index == pass;

    spc_clock_gate u_offset_gate (
      .clk       (clk),
      .enable    (offset_write[pass]),
      .scan_en   (scan_en),
      .gated_clk (offset_clock[pass])
    );

    spc_clock_gate u_rate_gate (
      .clk       (clk),
      .enable    (rate_write[pass]),
      .scan_en   (scan_en),
      .gated_clk (rate_clock[pass])
    );

    // Each term is a register of its own, so that the terms are not read
    // as one memory with 32 write ports.
    logic [31:0] offset_term;
    logic [31:0] rate_term;

    always_ff @(posedge offset_clock[pass] or negedge axi_seen_rst_n) begin
      if (!axi_seen_rst_n)
        offset_term <= 32'd0;
      else
        offset_term <= merge_bytes(offset_term, access_data, access_strobe);
    end

    always_ff @(posedge rate_clock[pass] or negedge axi_seen_rst_n) begin
      if (!axi_seen_rst_n)
        rate_term <= 32'd0;
      else
        rate_term <= merge_bytes(rate_term, access_data, access_strobe);
    end

    assign offset[pass] = offset_term;
    assign rate[pass]   = rate_term;
  end

  assign motion_offset = axi_seen_rst_n ? offset[motion_select] : 32'd0;
  assign motion_rate   = axi_seen_rst_n ? rate[motion_select] : 32'd0;

  // Core reset count
  // The flop resets to 1, so a core reset already under way when the control
  // port leaves reset is not counted.
  always_ff @(posedge aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      core_reset_last <= 1'b1;
      core_resets     <= 32'd0;
    end else begin
      core_reset_last <= core_in_reset;
      if (core_in_reset && !core_reset_last)
        core_resets <= core_resets + 32'd1;
    end
  end

  // Register read
  logic [31:0] register_value;

  always_comb begin
    register_value = 32'd0;
    if (motion_hit) begin
      register_value = motion_is_rate ? rate[motion_index] : offset[motion_index];
    end else begin
      case ({access_address, 2'b00})
        ADDR_ID:          register_value = ID_VALUE;
        ADDR_CONTROL:     register_value = {31'd0, control_enable};
        ADDR_STATUS:      register_value = {22'd0, group_active, core_in_reset, 4'd0, status_sticky};
        ADDR_LINES_IN:    register_value = lines_in;
        ADDR_LINES_OUT:   register_value = lines_out;
        ADDR_SATURATIONS: register_value = saturations;
        ADDR_CORE_RESETS: register_value = core_resets;
        ADDR_EXPONENTS:   register_value = {16'd0, exponents};
        default:          register_value = 32'd0;
      endcase
    end
  end

  // Read data
  // Table addresses read as 0 from the register mux, which is the data of
  // an access that ends in SLVERR.
  always_ff @(posedge aclk or negedge axi_rst_n) begin
    if (!axi_rst_n)
      s_axi_rdata <= 32'd0;
    else if (state == EXECUTE && !access_write)
      s_axi_rdata <= register_value;
    else if (state == TABLE_WAIT && !access_write && table_done)
      s_axi_rdata <= table_read_data;
  end

  // ==========================================================================
  // Core domain
  // ==========================================================================

  // Sticky status
  // core_rst_n is the clocked copy of the core reset here, since the control
  // port reads every register below.
  // The clear mask lasts one aclk cycle, which is two clk cycles. It is
  // applied in the first of them only, so an event in either cycle is kept.
  logic [3:0] status_events;
  logic [3:0] status_clear_last;
  logic [3:0] status_clear_now;

  assign status_events    = {event_stray, event_saturated, event_overpass, event_broken};
  assign status_clear_now = status_clear & ~status_clear_last;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_clear_last <= 4'd0;
      status_sticky     <= 4'd0;
    end else begin
      status_clear_last <= status_clear;
      status_sticky     <= (status_sticky & ~status_clear_now) | status_events;
    end
  end

  // Line and saturation counters
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lines_in    <= 32'd0;
      lines_out   <= 32'd0;
      saturations <= 32'd0;
    end else begin
      if (event_line_in)
        lines_in <= lines_in + 32'd1;
      if (event_line_out)
        lines_out <= lines_out + 32'd1;
      if (event_saturated)
        saturations <= saturations + 32'd1;
    end
  end

endmodule
