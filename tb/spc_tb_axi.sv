// ============================================================================
// spc_tb_axi.sv  AXI4-Lite master and control-port checks
// ============================================================================

module spc_tb_axi (
  input  logic        sample,
  input  logic        aresetn,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  // --------------------------------------------------------------------------
  // Status codes and state
  // --------------------------------------------------------------------------
  localparam int DONE      = 0;
  localparam int ABANDONED = 1;
  localparam int TIMEOUT   = 2;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  int     errors          = 0;
  int     timeout_cycles  = 200;
  int     bready_delay    = 0;
  int     rready_delay    = 0;
  bit     checks_on       = 0;
  longint write_responses = 0;
  longint read_responses  = 0;
  int     writes_open     = 0;
  int     reads_open      = 0;

  initial begin
    awvalid = 1'b0;
    awaddr  = '0;
    wvalid  = 1'b0;
    wdata   = '0;
    wstrb   = '0;
    bready  = 1'b1;
    arvalid = 1'b0;
    araddr  = '0;
    rready  = 1'b1;
  end

  function automatic string resp_name(input logic [1:0] resp);
    case (resp)
      2'b00:   return "OKAY";
      2'b01:   return "EXOKAY";
      2'b10:   return "SLVERR";
      2'b11:   return "DECERR";
      default: return "unknown";
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Write transfer
  // --------------------------------------------------------------------------
  // The slave's outputs are read a quarter cycle before each rising edge of
  // the control-port clock, and the master's own change a quarter cycle after
  // it, so no decision depends on the order of events at an edge. A
  // control-port reset that falls during the transfer abandons it, because
  // the slave gives no response then. A reset that is already low at the
  // start only delays the acceptance. Address, data and strobes are inverted
  // when their valid falls, so a slave that samples them late reads the
  // wrong values.
  task automatic write(input  logic [11:0] address,
                       input  logic [31:0] data,
                       input  logic [3:0]  strobes,
                       output logic [1:0]  resp,
                       output int          status);
    bit address_done;
    bit data_done;
    bit take_address;
    bit take_data;
    bit reset_seen_high;
    int waited;

    resp = 2'bxx;
    address_done = 0;
    data_done = 0;
    waited = 0;

    @(negedge sample);
    reset_seen_high = aresetn;
    awvalid = 1'b1;
    awaddr  = address;
    wvalid  = 1'b1;
    wdata   = data;
    wstrb   = strobes;

    // Address and data
    while (!(address_done && data_done)) begin
      @(posedge sample or negedge aresetn);
      if (!aresetn && reset_seen_high) begin
        awvalid = 1'b0;
        awaddr  = ~awaddr;
        wvalid  = 1'b0;
        wdata   = ~wdata;
        wstrb   = ~wstrb;
        status = ABANDONED;
        return;
      end
      if (aresetn)
        reset_seen_high = 1;
      if (!sample)
        continue;
      take_address = !address_done && awready === 1'b1;
      take_data = !data_done && wready === 1'b1;
      @(negedge sample);
      if (take_address) begin
        address_done = 1;
        awvalid = 1'b0;
        awaddr  = ~awaddr;
      end
      if (take_data) begin
        data_done = 1;
        wvalid  = 1'b0;
        wdata   = ~wdata;
        wstrb   = ~wstrb;
      end
      waited++;
      if (waited > timeout_cycles) begin
        awvalid = 1'b0;
        awaddr  = ~awaddr;
        wvalid  = 1'b0;
        wdata   = ~wdata;
        wstrb   = ~wstrb;
        status = TIMEOUT;
        return;
      end
    end

    // Response
    waited = 0;
    if (bready_delay > 0)
      bready = 1'b0;
    forever begin
      @(posedge sample or negedge aresetn);
      if (!aresetn) begin
        bready = 1'b1;
        status = ABANDONED;
        return;
      end
      if (!sample)
        continue;
      waited++;
      if (bvalid === 1'b1 && bready === 1'b1) begin
        resp = bresp;
        status = DONE;
        @(negedge sample);
        return;
      end
      @(negedge sample);
      if (bready_delay > 0 && waited == bready_delay)
        bready = 1'b1;
      if (waited > timeout_cycles) begin
        bready = 1'b1;
        status = TIMEOUT;
        return;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Read transfer
  // --------------------------------------------------------------------------
  task automatic read(input  logic [11:0] address,
                      output logic [31:0] data,
                      output logic [1:0]  resp,
                      output int          status);
    bit reset_seen_high;
    bit taken;
    int waited;

    data = 'x;
    resp = 2'bxx;
    waited = 0;

    @(negedge sample);
    reset_seen_high = aresetn;
    arvalid = 1'b1;
    araddr  = address;

    // Address
    forever begin
      @(posedge sample or negedge aresetn);
      if (!aresetn && reset_seen_high) begin
        arvalid = 1'b0;
        araddr  = ~araddr;
        status = ABANDONED;
        return;
      end
      if (aresetn)
        reset_seen_high = 1;
      if (!sample)
        continue;
      taken = arready === 1'b1;
      @(negedge sample);
      if (taken) begin
        arvalid = 1'b0;
        araddr  = ~araddr;
        break;
      end
      waited++;
      if (waited > timeout_cycles) begin
        arvalid = 1'b0;
        araddr  = ~araddr;
        status = TIMEOUT;
        return;
      end
    end

    // Data
    waited = 0;
    if (rready_delay > 0)
      rready = 1'b0;
    forever begin
      @(posedge sample or negedge aresetn);
      if (!aresetn) begin
        rready = 1'b1;
        status = ABANDONED;
        return;
      end
      if (!sample)
        continue;
      if (rvalid === 1'b1 && rready === 1'b1) begin
        data = rdata;
        resp = rresp;
        status = DONE;
        @(negedge sample);
        return;
      end
      @(negedge sample);
      waited++;
      if (rready_delay > 0 && waited == rready_delay)
        rready = 1'b1;
      if (waited > timeout_cycles) begin
        rready = 1'b1;
        status = TIMEOUT;
        return;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Transfer servers
  // --------------------------------------------------------------------------
  // One process runs every write and one every read, and callers post a
  // request and wait for its completion. The transfer code then exists once
  // in the compiled bench instead of once per call. A write and a read posted
  // together start on the same control-port cycle.
  localparam int CHECK_NONE  = 0;
  localparam int CHECK_RESP  = 1;
  localparam int CHECK_VALUE = 2;

  event        write_posted;
  event        write_finished;
  int          write_requests = 0;
  int          writes_served  = 0;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobes;
  logic [1:0]  write_expected;
  int          write_check;
  string       write_label;
  logic [1:0]  write_resp;
  int          write_status;

  event        read_posted;
  event        read_finished;
  int          read_requests = 0;
  int          reads_served  = 0;
  logic [11:0] read_address;
  logic [31:0] read_expected;
  logic [31:0] read_mask;
  logic [1:0]  read_expected_resp;
  int          read_check;
  string       read_label;
  logic [31:0] read_data;
  logic [1:0]  read_resp;
  int          read_status;

  function automatic string status_name(input int status);
    return status == TIMEOUT ? "no handshake or response (timeout)" : "abandoned by reset";
  endfunction

  initial begin : write_server
    forever begin
      while (writes_served == write_requests)
        @(write_posted);
      write(write_address, write_data, write_strobes, write_resp, write_status);
      if (write_check != CHECK_NONE) begin
        if (write_status != DONE) begin
          errors++;
          $display("FAIL %s: write 0x%03h %s", write_label, write_address, status_name(write_status));
        end else if (write_resp !== write_expected) begin
          errors++;
          $display("FAIL %s: write 0x%03h data 0x%08h strobes %b: response %s, expected %s",
                   write_label, write_address, write_data, write_strobes,
                   resp_name(write_resp), resp_name(write_expected));
        end
      end
      writes_served++;
      -> write_finished;
    end
  end

  initial begin : read_server
    forever begin
      while (reads_served == read_requests)
        @(read_posted);
      read(read_address, read_data, read_resp, read_status);
      if (read_check != CHECK_NONE) begin
        if (read_status != DONE) begin
          errors++;
          $display("FAIL %s: read 0x%03h %s", read_label, read_address, status_name(read_status));
        end else if (read_resp !== read_expected_resp) begin
          errors++;
          $display("FAIL %s: read 0x%03h response %s, expected %s",
                   read_label, read_address, resp_name(read_resp), resp_name(read_expected_resp));
        end else if (read_check == CHECK_VALUE && (read_data & read_mask) !== (read_expected & read_mask)) begin
          errors++;
          $display("FAIL %s: read 0x%03h got 0x%08h, expected 0x%08h (mask 0x%08h)",
                   read_label, read_address, read_data, read_expected, read_mask);
        end
      end
      reads_served++;
      -> read_finished;
    end
  end

  task automatic post_write(input logic [11:0] address,
                            input logic [31:0] data,
                            input logic [3:0]  strobes,
                            input logic [1:0]  expected,
                            input int          check,
                            input string       label);
    write_address  = address;
    write_data     = data;
    write_strobes  = strobes;
    write_expected = expected;
    write_check    = check;
    write_label    = label;
    write_requests++;
    -> write_posted;
    while (writes_served != write_requests)
      @(write_finished);
  endtask

  task automatic post_read(input logic [11:0] address,
                           input logic [31:0] expected,
                           input logic [31:0] mask,
                           input logic [1:0]  expected_resp,
                           input int          check,
                           input string       label);
    read_address       = address;
    read_expected      = expected;
    read_mask          = mask;
    read_expected_resp = expected_resp;
    read_check         = check;
    read_label         = label;
    read_requests++;
    -> read_posted;
    while (reads_served != read_requests)
      @(read_finished);
  endtask

  // --------------------------------------------------------------------------
  // Calls for the tests
  // --------------------------------------------------------------------------
  task automatic write_expect(input logic [11:0] address,
                              input logic [31:0] data,
                              input logic [3:0]  strobes,
                              input logic [1:0]  expected);
    post_write(address, data, strobes, expected, CHECK_RESP, "axi");
  endtask

  task automatic write_labelled(input logic [11:0] address,
                                input logic [31:0] data,
                                input logic [3:0]  strobes,
                                input logic [1:0]  expected,
                                input string       label);
    post_write(address, data, strobes, expected, CHECK_RESP, label);
  endtask

  task automatic write_raw(input  logic [11:0] address,
                           input  logic [31:0] data,
                           input  logic [3:0]  strobes,
                           output logic [1:0]  resp,
                           output int          status);
    post_write(address, data, strobes, OKAY, CHECK_NONE, "");
    resp = write_resp;
    status = write_status;
  endtask

  task automatic read_expect(input logic [11:0] address,
                             input logic [31:0] expected,
                             input logic [31:0] mask,
                             input logic [1:0]  expected_resp,
                             input string       label);
    post_read(address, expected, mask, expected_resp, CHECK_VALUE, label);
  endtask

  task automatic read_value(input  logic [11:0] address,
                            output logic [31:0] data,
                            input  string       label);
    post_read(address, '0, '0, OKAY, CHECK_RESP, label);
    data = read_data;
  endtask

  task automatic read_raw(input  logic [11:0] address,
                          output logic [31:0] data,
                          output logic [1:0]  resp,
                          output int          status);
    post_read(address, '0, '0, OKAY, CHECK_NONE, "");
    data = read_data;
    resp = read_resp;
    status = read_status;
  endtask

  // --------------------------------------------------------------------------
  // Port rules
  // --------------------------------------------------------------------------
  // Responses are counted against accepted requests, and a response with
  // nothing outstanding is an error. A control-port reset drops every
  // outstanding request, so a late response to an abandoned one is caught.
  always @(negedge aresetn) begin
    writes_open = 0;
    reads_open = 0;
  end

  // A response held by a low ready must not change until it is taken
  logic        write_held = 1'b0;
  logic        read_held  = 1'b0;
  logic [1:0]  held_bresp;
  logic [1:0]  held_rresp;
  logic [31:0] held_rdata;

  always @(posedge sample or negedge aresetn) begin
    if (!aresetn) begin
      write_held = 1'b0;
      read_held = 1'b0;
    end else begin
      if (write_held && bvalid === 1'b1 && bresp !== held_bresp) begin
        errors++;
        $display("FAIL axi port: held write response changed from %s to %s at %0t",
                 resp_name(held_bresp), resp_name(bresp), $time);
      end
      if (read_held && rvalid === 1'b1 && {rresp, rdata} !== {held_rresp, held_rdata}) begin
        errors++;
        $display("FAIL axi port: held read response changed from %s 0x%08h to %s 0x%08h at %0t",
                 resp_name(held_rresp), held_rdata, resp_name(rresp), rdata, $time);
      end
      write_held = bvalid === 1'b1 && bready !== 1'b1;
      read_held = rvalid === 1'b1 && rready !== 1'b1;
      held_bresp = bresp;
      held_rresp = rresp;
      held_rdata = rdata;
    end
  end

  always @(posedge sample) begin
    if (aresetn === 1'b0 && checks_on) begin
      if (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0) begin
        errors++;
        $display("FAIL axi port: a ready is not low during the control-port reset (aw %b w %b ar %b) at %0t",
                 awready, wready, arready, $time);
      end
      if (bvalid !== 1'b0 || rvalid !== 1'b0) begin
        errors++;
        $display("FAIL axi port: a response is valid during the control-port reset (b %b r %b) at %0t",
                 bvalid, rvalid, $time);
      end
    end
    if (aresetn === 1'b1 && checks_on) begin
      if ($isunknown({awready, wready, arready, bvalid, rvalid})) begin
        errors++;
        $display("FAIL axi port: unknown handshake output at %0t", $time);
      end
      if (awvalid && awready === 1'b1)
        writes_open++;
      if (arvalid && arready)
        reads_open++;
      if (bvalid === 1'b1 && bready) begin
        write_responses++;
        if (writes_open == 0) begin
          errors++;
          $display("FAIL axi port: write response with no write outstanding at %0t", $time);
        end else begin
          writes_open--;
        end
        if ($isunknown(bresp)) begin
          errors++;
          $display("FAIL axi port: unknown write response at %0t", $time);
        end
      end
      if (rvalid === 1'b1 && rready) begin
        read_responses++;
        if (reads_open == 0) begin
          errors++;
          $display("FAIL axi port: read response with no read outstanding at %0t", $time);
        end else begin
          reads_open--;
        end
        if ($isunknown({rresp, rdata})) begin
          errors++;
          $display("FAIL axi port: unknown read data or response at %0t", $time);
        end
      end
    end
  end

endmodule
