// ============================================================================
// spc_tb_monitor.sv  East stream checker, latency and line capture
// ============================================================================

module spc_tb_monitor
  import spc_pkg::*;
(
  input  logic        sample,
  input  logic        rst_n,
  input  logic        out_valid,
  input  logic        out_header,
  input  logic [63:0] out_data,
  input  longint      cycle
);

  // --------------------------------------------------------------------------
  // Sizes and limits
  // --------------------------------------------------------------------------
  localparam int MAX_BEATS       = 1 << 16;
  localparam int MAX_LINES       = MAX_BEATS / (BEATS + 1);
  localparam int MAX_CAPTURE     = 64;
  localparam int MAX_REPORTED    = 8;
  localparam int LATENCY_BOUND   = 274;
  localparam int LATENCY_NOMINAL = 247 + CORDIC_ITERATIONS;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  int     errors          = 0;
  bit     checks_on       = 0;
  bit     compare_on      = 0;
  int     expected_count  = 0;
  int     latency_count   = 0;
  longint stream_start    = 0;

  logic [67:0] expected [MAX_BEATS + 1];
  logic [31:0] latency_origin [MAX_LINES + 1];

  int     beats           = 0;
  int     lines           = 0;
  int     mismatches      = 0;
  int     framing_faults  = 0;
  bit     in_line         = 0;
  int     pixel_count     = 0;
  longint max_latency     = -1;
  longint max_line_cycles = -1;
  longint last_header     = -1;
  logic [9:0] last_group  = '0;

  logic [63:0] captured_header [MAX_CAPTURE];
  logic [63:0] captured_pixels [MAX_CAPTURE][BEATS];

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------
  // Every entry is preset to ones, which no well-formed line can hold, so a
  // short or unreadable file shows as a leftover preset.
  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic load(input string directory);
    string path;
    path = {directory, "/expected.hex"};
    if (!file_exists(path)) begin
      errors++;
      $display("FAIL case file missing: %s", path);
      return;
    end
    foreach (expected[i])
      expected[i] = '1;
    $readmemh(path, expected);
    expected_count = int'(expected[0]);
    if (expected[0] === '1 || expected_count > MAX_BEATS) begin
      errors++;
      $display("FAIL %s: bad beat count", path);
      expected_count = 0;
    end
    for (int i = 1; i <= expected_count; i++) begin
      if ($isunknown(expected[i]) || expected[i][67:65] != 3'b000) begin
        errors++;
        $display("FAIL %s: line %0d unreadable", path, i);
        break;
      end
    end

    path = {directory, "/latency.hex"};
    if (!file_exists(path)) begin
      errors++;
      $display("FAIL case file missing: %s", path);
      return;
    end
    foreach (latency_origin[i])
      latency_origin[i] = '1;
    $readmemh(path, latency_origin);
    latency_count = int'(latency_origin[0]);
    if (latency_origin[0] === '1 || latency_count > MAX_LINES) begin
      errors++;
      $display("FAIL %s: bad line count", path);
      latency_count = 0;
    end
    for (int i = 1; i <= latency_count; i++) begin
      if ($isunknown(latency_origin[i]) || latency_origin[i] === '1) begin
        errors++;
        $display("FAIL %s: line %0d unreadable", path, i);
        break;
      end
    end
    if (latency_count * (BEATS + 1) != expected_count) begin
      errors++;
      $display("FAIL case: %0d expected beats do not make %0d lines", expected_count, latency_count);
    end
    compare_on = 1;
  endtask

  // --------------------------------------------------------------------------
  // Beat checks
  // --------------------------------------------------------------------------
  // Values are sampled a quarter cycle before the rising edge that closes
  // the cycle, away from any event of the design.
  always @(posedge sample) begin
    longint now;
    longint latency;
    now = cycle;

    if (checks_on) begin
      if (rst_n === 1'b0 && out_valid !== 1'b0) begin
        errors++;
        $display("FAIL east stream: out_valid %b during the core reset at cycle %0d", out_valid, now);
      end else if ($isunknown(out_valid)) begin
        errors++;
        $display("FAIL east stream: out_valid unknown at cycle %0d", now);
      end

      // Framing
      if (in_line && pixel_count < BEATS && !(out_valid === 1'b1 && out_header === 1'b0)) begin
        framing_faults++;
        errors++;
        if (framing_faults <= MAX_REPORTED)
          $display("FAIL east stream: line %0d has %s after %0d pixel beats at cycle %0d",
                   lines - 1, out_valid === 1'b1 ? "a header" : "a gap", pixel_count, now);
        in_line = 0;
      end

      if (out_valid === 1'b1) begin
        if ($isunknown({out_header, out_data})) begin
          errors++;
          $display("FAIL east stream: unknown header flag or data at cycle %0d", now);
        end

        // Compare with the case
        if (compare_on) begin
          if (beats >= expected_count) begin
            mismatches++;
            errors++;
            if (mismatches <= MAX_REPORTED)
              $display("FAIL east stream: beat %0d at cycle %0d is beyond the %0d expected (header %b data %016h)",
                       beats, now, expected_count, out_header, out_data);
          end else if ({out_header, out_data} !== expected[beats + 1][64:0]) begin
            mismatches++;
            errors++;
            if (mismatches <= MAX_REPORTED)
              $display("FAIL east stream: beat %0d (line %0d, beat %0d of the line) at cycle %0d: expected header %b data %016h, got header %b data %016h",
                       beats, beats / (BEATS + 1), beats % (BEATS + 1), now,
                       expected[beats + 1][64], expected[beats + 1][63:0], out_header, out_data);
          end
        end

        if (out_header === 1'b1) begin
          // Header
          if (last_header >= 0 && out_data[11:2] == last_group && now - last_header > max_line_cycles)
            max_line_cycles = now - last_header;
          last_header = now;
          last_group = out_data[11:2];
          if (lines < MAX_CAPTURE)
            captured_header[lines] = out_data;
          in_line = 1;
          pixel_count = 0;
          lines++;
        end else if (!in_line) begin
          framing_faults++;
          errors++;
          if (framing_faults <= MAX_REPORTED)
            $display("FAIL east stream: pixel beat outside a line at cycle %0d", now);
        end else begin
          // Pixel beat
          if (pixel_count == 0) begin
            if (compare_on && lines <= latency_count) begin
              latency = now - (stream_start + longint'(latency_origin[lines]));
              if (max_latency < 0 || latency > max_latency)
                max_latency = latency;
              if (latency > LATENCY_BOUND || latency < 0) begin
                errors++;
                $display("FAIL latency: line %0d leaves %0d cycles after its final pass, bound %0d",
                         lines - 1, latency, LATENCY_BOUND);
              end else if (latency != LATENCY_NOMINAL) begin
                errors++;
                $display("FAIL latency: line %0d leaves %0d cycles after its final pass, the specification gives %0d",
                         lines - 1, latency, LATENCY_NOMINAL);
              end
            end
          end
          if (lines <= MAX_CAPTURE)
            captured_pixels[lines - 1][pixel_count] = out_data;
          pixel_count++;
          if (pixel_count == BEATS)
            in_line = 0;
        end
        beats++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // End of run
  // --------------------------------------------------------------------------
  task automatic finish_checks();
    if (in_line) begin
      errors++;
      $display("FAIL east stream: line %0d unfinished (%0d pixel beats)", lines - 1, pixel_count);
    end
    if (compare_on && beats < expected_count) begin
      errors++;
      $display("FAIL east stream: %0d beats received, %0d expected", beats, expected_count);
    end
    if (mismatches > MAX_REPORTED)
      $display("FAIL east stream: %0d mismatching beats in all", mismatches);
  endtask

endmodule
