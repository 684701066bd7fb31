// =============================================================================
// dce_channel_rate_tb.sv
// Copy rate of one channel on random sequences
// =============================================================================

`timescale 1ns / 1ps

module dce_channel_rate_tb;

  import dce_pkg::*;

  // ===========================================================================
  // Limits
  // ===========================================================================

  localparam int RESET_CYCLES     = 40;
  localparam int STREAM_BYTES_MAX = 262144;
  localparam int HISTORY_MASK     = 8191;
  localparam int PREFILL_BYTES    = 4096;
  localparam int CHUNK_LINES_MIN  = 32;
  localparam int CHUNK_LINES_MAX  = 256;
  localparam int STALL_CYCLES     = 4000;
  localparam int ERROR_PRINT_MAX  = 20;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic clk_core;
  logic clk_pcie;
  logic reset_request_n;
  logic rst_core_n;
  logic rst_pcie_n;

  initial begin
    clk_core = 1'b0;
    forever #0.5 clk_core = ~clk_core;
  end

  // Phase chosen so that no edge meets a clk_core edge
  initial begin
    clk_pcie = 1'b0;
    #0.37;
    forever #1.0 clk_pcie = ~clk_pcie;
  end

  always @(posedge clk_core) begin
    rst_core_n <= reset_request_n;
  end

  always @(posedge clk_pcie) begin
    rst_pcie_n <= reset_request_n;
  end

  // ===========================================================================
  // Unit under test
  // ===========================================================================

  logic                    in_valid;
  logic                    in_stream;
  logic [1:0]              in_quarter;
  logic [QUARTER_BITS-1:0] in_data;
  logic [3:0]              in_taken;
  logic                    ch_idle;
  logic                    hs_ack;
  logic [31:0]             hs_rdata;
  logic                    eg_valid;
  logic                    eg_ready;
  logic                    eg_stream;
  logic [DEST_BITS-1:0]    eg_addr;
  logic [LINE_BITS-1:0]    eg_data;
  logic [LINE_BYTES-1:0]   eg_strb;
  logic [M_USER_BITS-1:0]  eg_user;
  logic [3:0]              scan_out;

  dce_channel dut (
    .clk_core      (clk_core),
    .clk_pcie      (clk_pcie),
    .rst_core_n    (rst_core_n),
    .rst_core_hs_n (rst_core_n),
    .rst_pcie_n    (rst_pcie_n),
    .in_valid      (in_valid),
    .in_stream     (in_stream),
    .in_quarter    (in_quarter),
    .in_data       (in_data),
    .in_taken      (in_taken),
    .ch_idle       (ch_idle),
    .hs_req        (1'b0),
    .hs_write      (1'b0),
    .hs_stream     (1'b0),
    .hs_index      (2'd0),
    .hs_wdata      (32'h0),
    .hs_ack        (hs_ack),
    .hs_rdata      (hs_rdata),
    .eg_valid      (eg_valid),
    .eg_ready      (eg_ready),
    .eg_stream     (eg_stream),
    .eg_addr       (eg_addr),
    .eg_data       (eg_data),
    .eg_strb       (eg_strb),
    .eg_user       (eg_user),
    .scan_en       (1'b0),
    .scan_in       (4'h0),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Verdict
  // ===========================================================================

  int error_count;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= ERROR_PRINT_MAX) begin
      $display("BENCH ERROR %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // The verdict is printed ahead of $error, which ends a Verilator run.
  task automatic finish_run();
    $display("BENCH SUMMARY errors=%0d time=%0.1f ns", error_count, $realtime);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", error_count);
    end
    $finish;
  endtask

  // ===========================================================================
  // Workload settings
  // ===========================================================================

  int    seed;
  string shape;
  int    offset_min;
  int    offset_max;
  int    target_bytes;
  int    target_matches;
  int    stream_count;

  // ===========================================================================
  // Chunks and reference decode
  // ===========================================================================

  typedef struct {
    logic [DEST_BITS-1:0]   addr;
    logic [LINE_BITS-1:0]   data;
    logic [LINE_BYTES-1:0]  strb;
    logic [M_USER_BITS-1:0] user;
    bit                     measured;
  } line_t;

  logic [7:0]           body [0:MAX_COMP_LEN-1];
  int                   body_length;
  logic [7:0]           stream_bytes [2][0:STREAM_BYTES_MAX-1];
  int                   stream_length [2];
  logic [7:0]           history [2][0:HISTORY_MASK];
  int                   history_length [2];
  logic [DEST_BITS-1:0] next_dest [2];
  line_t                expected [2][$];
  int                   chunk_count [2];
  int                   prefill_lines;
  int                   prefill_stream_lines [2];
  int                   measured_lines;
  longint               measured_bytes;
  logic [31:0]          crc_table [0:255];

  function automatic void build_crc_table();
    logic [31:0] value;
    for (int n = 0; n < 256; n++) begin
      value = 32'(n);
      for (int b = 0; b < 8; b++) begin
        value = value[0] ? ((value >> 1) ^ 32'h82F6_3B78) : (value >> 1);
      end
      crc_table[n] = value;
    end
  endfunction

  function automatic logic [31:0] crc_step(input logic [31:0] state, input logic [7:0] value);
    return (state >> 8) ^ crc_table[state[7:0] ^ value];
  endfunction

  task automatic put_byte(input logic [7:0] value);
    if (body_length >= MAX_COMP_LEN) begin
      $fatal(1, "body longer than %0d bytes", MAX_COMP_LEN);
    end
    body[body_length] = value;
    body_length++;
  endtask

  task automatic put_extension(input int rest);
    while (rest >= 255) begin
      put_byte(8'd255);
      rest -= 255;
    end
    put_byte(8'(rest));
  endtask

  // One sequence with random literals, and a match unless it is the last
  task automatic put_sequence(input int literals, input int match_length, input int offset, input bit last);
    int lit_nibble;
    int match_nibble;
    lit_nibble   = (literals >= 15) ? 15 : literals;
    match_nibble = last ? 0 : ((match_length - 4 >= 15) ? 15 : match_length - 4);
    put_byte(8'((lit_nibble << 4) | match_nibble));
    if (literals >= 15) begin
      put_extension(literals - 15);
    end
    for (int i = 0; i < literals; i++) begin
      put_byte(8'($urandom_range(255)));
    end
    if (!last) begin
      put_byte(8'(offset));
      put_byte(8'(offset >> 8));
      if (match_length - 4 >= 15) begin
        put_extension(match_length - 4 - 15);
      end
    end
  endtask

  // Decodes the body apart from the generator and queues the egress lines
  // that the channel must write, with the CRC on the last one.
  task automatic decode_chunk(input int stream, input int length, input bit measured);
    int          position;
    int          literals;
    int          match_length;
    int          offset;
    int          extension;
    int          written;
    logic [7:0]  value;
    logic [31:0] crc_state;
    line_t       line;

    position  = 0;
    written   = 0;
    crc_state = 32'hFFFF_FFFF;
    line.addr = next_dest[stream];
    line.data = '0;
    line.strb = '0;
    line.user = '0;
    line.measured = measured;
    while (position < body_length) begin
      literals     = int'(body[position][7:4]);
      match_length = int'(body[position][3:0]) + 4;
      position++;
      if (literals == 15) begin
        do begin
          extension = int'(body[position]);
          position++;
          literals += extension;
        end while (extension == 255);
      end
      for (int i = 0; i <= literals + match_length; i++) begin
        if (i == literals) begin
          if (position >= body_length) begin
            break;
          end
          offset = int'({body[position + 1], body[position]});
          position += 2;
          if (match_length == 19) begin
            do begin
              extension = int'(body[position]);
              position++;
              match_length += extension;
            end while (extension == 255);
          end
          if (offset == 0 || offset > MAX_OFFSET || offset > history_length[stream]) begin
            $fatal(1, "generator gave offset %0d with %0d bytes of history", offset, history_length[stream]);
          end
          continue;
        end
        if (i < literals) begin
          value = body[position];
          position++;
        end else begin
          value = history[stream][(history_length[stream] - offset) & HISTORY_MASK];
        end
        history[stream][history_length[stream] & HISTORY_MASK] = value;
        history_length[stream]++;
        crc_state = crc_step(crc_state, value);
        line.data[8 * (written % 64) +: 8] = value;
        line.strb[written % 64] = 1'b1;
        written++;
        if (written % 64 == 0 && written < length) begin
          expected[stream].push_back(line);
          line.addr = line.addr + 1;
          line.data = '0;
          line.strb = '0;
        end
      end
    end
    if (written != length) begin
      $fatal(1, "generator gave %0d output bytes for a chunk of %0d", written, length);
    end
    line.user = {1'b0, 1'b1, crc_state ^ 32'hFFFF_FFFF};
    expected[stream].push_back(line);
    next_dest[stream] = line.addr + 1;
    if (measured) begin
      measured_lines += (length + 63) / 64;
      measured_bytes += longint'(length);
    end else begin
      prefill_lines += (length + 63) / 64;
    end
  endtask

  // Wraps the body in a header and appends the chunk's lines to the stream
  task automatic add_chunk(input int stream, input int length, input bit history_reset, input bit measured);
    logic [7:0]  header [0:31];
    logic [63:0] address;
    int          start;

    if (history_reset) begin
      history_length[stream] = 0;
    end
    address = {next_dest[stream], 6'b0};
    for (int i = 0; i < 32; i++) begin
      header[i] = 8'h00;
    end
    {header[3], header[2], header[1], header[0]}    = CHUNK_MAGIC;
    header[4]                                        = {7'b0, history_reset};
    {header[11], header[10], header[9], header[8]}   = 32'(body_length);
    {header[15], header[14], header[13], header[12]} = 32'(length);
    for (int i = 0; i < 8; i++) begin
      header[16 + i] = address[8*i +: 8];
    end

    start = stream_length[stream];
    if (start + 64 * ((32 + body_length + 63) / 64) > STREAM_BYTES_MAX) begin
      $fatal(1, "stream %0d longer than %0d bytes", stream, STREAM_BYTES_MAX);
    end
    for (int i = 0; i < 32; i++) begin
      stream_bytes[stream][start + i] = header[i];
    end
    for (int i = 0; i < body_length; i++) begin
      stream_bytes[stream][start + 32 + i] = body[i];
    end
    stream_length[stream] = start + 64 * ((32 + body_length + 63) / 64);
    for (int i = start + 32 + body_length; i < stream_length[stream]; i++) begin
      stream_bytes[stream][i] = 8'hA5;
    end

    decode_chunk(stream, length, measured);
    chunk_count[stream]++;
    body_length = 0;
  endtask

  // ===========================================================================
  // Workload shapes
  // ===========================================================================

  function automatic int draw_offset();
    return int'($urandom_range(offset_max, offset_min));
  endfunction

  // One literal in 40% of sequences and a match of 8 to 18 bytes. The tail
  // is split into matches of 8 to 18 with no literal, so that the chunk ends
  // on a whole line with the same shape, then an empty last sequence.
  task automatic add_mixed_chunk(input int stream, input int length);
    int remaining;
    int literals;
    int match_length;
    remaining = length;
    while (remaining >= 27) begin
      literals     = ($urandom_range(99) < 40) ? 1 : 0;
      match_length = int'($urandom_range(18, 8));
      put_sequence(literals, match_length, draw_offset(), 1'b0);
      remaining -= literals + match_length;
    end
    if (remaining >= 19) begin
      put_sequence(0, remaining - 8, draw_offset(), 1'b0);
      remaining = 8;
    end
    put_sequence(0, remaining, draw_offset(), 1'b0);
    put_sequence(0, 0, 0, 1'b1);
    add_chunk(stream, length, 1'b0, 1'b1);
  endtask

  task automatic add_exact8_chunk(input int stream, input int match_count);
    for (int k = 0; k < match_count; k++) begin
      put_sequence(0, 8, draw_offset(), 1'b0);
    end
    put_sequence(0, 0, 0, 1'b1);
    add_chunk(stream, 8 * match_count, 1'b0, 1'b1);
  endtask

  // History of 4 KiB in literals, then chunks of 2 to 16 KiB of the shape
  task automatic build_stream(input int stream);
    int produced;
    int length;
    int match_count;

    put_sequence(PREFILL_BYTES, 0, 0, 1'b1);
    add_chunk(stream, PREFILL_BYTES, 1'b1, 1'b0);
    prefill_stream_lines[stream] = stream_length[stream] / 64;

    produced = 0;
    if (shape == "mixed") begin
      while (produced < target_bytes) begin
        length = 64 * int'($urandom_range(CHUNK_LINES_MAX, CHUNK_LINES_MIN));
        add_mixed_chunk(stream, length);
        produced += length;
      end
    end else begin
      while (produced < target_matches) begin
        match_count = 8 * int'($urandom_range(CHUNK_LINES_MAX, CHUNK_LINES_MIN));
        if (match_count > target_matches - produced) begin
          match_count = target_matches - produced;
        end
        add_exact8_chunk(stream, match_count);
        produced += match_count;
      end
    end
  endtask

  // ===========================================================================
  // Dispatch model
  // ===========================================================================

  // A stream is ready while the channel holds at most one of its lines
  // untaken and lines are released, and ready streams take turns. The
  // chunks of the measured shape are released once the history chunks have
  // left, so the window sees the shape alone.
  int release_lines [2];
  int sent_lines [2];
  bit line_active;
  int line_stream;
  int line_number;
  int line_step;
  int line_start;
  int last_stream;
  int core_cycle;

  function automatic bit stream_ready(input int stream);
    logic [1:0] taken;
    taken = in_taken[2*stream +: 2];
    return (sent_lines[stream] < release_lines[stream])
        && (2'(sent_lines[stream] - int'(taken)) <= 2'd1);
  endfunction

  always @(posedge clk_core) begin
    int quarter;
    int candidate;
    core_cycle++;
    if (!rst_core_n) begin
      in_valid    <= 1'b0;
      line_active = 1'b0;
    end else begin
      in_valid <= 1'b0;
      if (!line_active) begin
        for (int j = 1; j <= 2; j++) begin
          candidate = (last_stream + j) % 2;
          if (!line_active && stream_ready(candidate)) begin
            line_active = 1'b1;
            line_stream = candidate;
            line_number = sent_lines[candidate];
            line_step   = 0;
            line_start  = core_cycle % 4;
            last_stream = candidate;
          end
        end
      end
      if (line_active) begin
        quarter = (line_start + line_step) % 4;
        in_valid   <= 1'b1;
        in_stream  <= 1'(line_stream);
        in_quarter <= 2'(quarter);
        for (int b = 0; b < 16; b++) begin
          in_data[8*b +: 8] <= stream_bytes[line_stream][64 * line_number + 16 * quarter + b];
        end
        if (line_step == 0) begin
          sent_lines[line_stream]++;
        end
        line_step++;
        if (line_step == 4) begin
          line_active = 1'b0;
        end
      end
    end
  end

  // ===========================================================================
  // Egress check and rate samples
  // ===========================================================================

  int prefill_taken;
  int measured_taken;
  int last_take_cycle;
  int take_cycle [$];

  always @(posedge clk_pcie) begin
    if (!rst_pcie_n) begin
      eg_ready <= 1'b0;
    end else begin
      eg_ready <= 1'b1;
    end
  end

  function automatic logic [LINE_BITS-1:0] strobe_bits(input logic [LINE_BYTES-1:0] strb);
    for (int b = 0; b < LINE_BYTES; b++) begin
      strobe_bits[8*b +: 8] = {8{strb[b]}};
    end
  endfunction

  always @(posedge clk_pcie) begin
    line_t line;
    if (rst_pcie_n && eg_valid && eg_ready) begin
      last_take_cycle = core_cycle;
      if (expected[eg_stream].size() == 0) begin
        fail($sformatf("stream %0d: line at %h with nothing expected", eg_stream, eg_addr));
      end else begin
        line = expected[eg_stream].pop_front();
        if (eg_addr !== line.addr || eg_strb !== line.strb || eg_user !== line.user
            || ((eg_data ^ line.data) & strobe_bits(line.strb)) != '0) begin
          fail($sformatf("stream %0d line: got addr %h strb %h user %h, expected addr %h strb %h user %h",
                         eg_stream, eg_addr, eg_strb, eg_user, line.addr, line.strb, line.user));
          for (int b = 0; b < LINE_BYTES; b++) begin
            if (line.strb[b] && eg_data[8*b +: 8] !== line.data[8*b +: 8]) begin
              $display("  first wrong byte %0d: got %h, expected %h", b, eg_data[8*b +: 8],
                       line.data[8*b +: 8]);
              break;
            end
          end
        end
        if (line.measured) begin
          measured_taken++;
          take_cycle.push_back(core_cycle);
        end else begin
          prefill_taken++;
        end
      end
    end
  end

  // ===========================================================================
  // Main
  // ===========================================================================

  task automatic wait_lines(input int count, input string when, inout bit hung);
    while (!hung && prefill_taken + measured_taken < count) begin
      @(posedge clk_core);
      if (core_cycle - last_take_cycle > STALL_CYCLES) begin
        fail($sformatf("watchdog: no egress line for %0d cycles %s, %0d and %0d lines still expected",
                       STALL_CYCLES, when, expected[0].size(), expected[1].size()));
        hung = 1'b1;
      end
    end
  endtask

  initial begin
    logic [31:0] digest;
    int          window_lines;
    int          window_cycles;
    bit          hung;

    error_count     = 0;
    core_cycle      = 0;
    last_take_cycle = 0;
    prefill_taken   = 0;
    measured_taken  = 0;
    prefill_lines   = 0;
    measured_lines  = 0;
    measured_bytes  = 0;
    body_length     = 0;
    line_active     = 1'b0;
    last_stream     = 1;
    hung            = 1'b0;
    reset_request_n = 1'b0;
    rst_core_n      = 1'b0;
    rst_pcie_n      = 1'b0;
    in_valid        = 1'b0;
    in_stream       = 1'b0;
    in_quarter      = 2'd0;
    in_data         = '0;
    eg_ready        = 1'b0;
    for (int s = 0; s < 2; s++) begin
      stream_length[s]  = 0;
      history_length[s] = 0;
      chunk_count[s]    = 0;
      sent_lines[s]     = 0;
      release_lines[s]  = 0;
      next_dest[s]      = DEST_BITS'(s + 1) << 16;
    end
    build_crc_table();

    // Settings
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("shape=%s", shape)) begin
      shape = "mixed";
    end
    if (shape != "mixed" && shape != "exact8") begin
      $fatal(1, "unknown shape %s", shape);
    end
    if (!$value$plusargs("offset_min=%d", offset_min)) begin
      offset_min = (shape == "mixed") ? 57 : 80;
    end
    if (!$value$plusargs("offset_max=%d", offset_max)) begin
      offset_max = (shape == "mixed") ? 120 : 512;
    end
    if (offset_min < 1 || offset_max > MAX_OFFSET || offset_min > offset_max) begin
      $fatal(1, "offsets %0d to %0d out of range", offset_min, offset_max);
    end
    if (!$value$plusargs("bytes=%d", target_bytes)) begin
      target_bytes = 65536;
    end
    if (!$value$plusargs("matches=%d", target_matches)) begin
      target_matches = 4096;
    end
    if (!$value$plusargs("streams=%d", stream_count)) begin
      stream_count = 2;
    end
    if (stream_count < 1 || stream_count > 2) begin
      $fatal(1, "streams must be 1 or 2");
    end

    // Workload from the seed
    void'($urandom(seed));
    for (int s = 0; s < stream_count; s++) begin
      build_stream(s);
    end
    digest = 32'hFFFF_FFFF;
    for (int s = 0; s < stream_count; s++) begin
      for (int i = 0; i < stream_length[s]; i++) begin
        digest = crc_step(digest, stream_bytes[s][i]);
      end
    end
    $display("BENCH WORKLOAD shape=%s seed=%0d offsets=%0d-%0d streams=%0d chunks=%0d+%0d output=%0d bytes input=%0d+%0d bytes digest=%h RECENT_BYTES=%0d",
             shape, seed, offset_min, offset_max, stream_count, chunk_count[0], chunk_count[1],
             measured_bytes, stream_length[0], stream_length[1], digest, RECENT_BYTES);

    // Reset
    repeat (RESET_CYCLES) @(posedge clk_core);
    reset_request_n = 1'b1;
    repeat (4) @(posedge clk_core);
    last_take_cycle = core_cycle;

    // History chunks, then the measured chunks
    for (int s = 0; s < stream_count; s++) begin
      release_lines[s] = prefill_stream_lines[s];
    end
    wait_lines(prefill_lines, "in the history chunks", hung);
    for (int s = 0; s < stream_count; s++) begin
      release_lines[s] = stream_length[s] / 64;
    end
    last_take_cycle = core_cycle;
    wait_lines(prefill_lines + measured_lines, "in the measured chunks", hung);

    // Nothing more may leave
    repeat (200) @(posedge clk_core);
    if (!hung && (expected[0].size() != 0 || expected[1].size() != 0)) begin
      fail($sformatf("%0d and %0d lines still expected", expected[0].size(), expected[1].size()));
    end

    // Rate from the end of the first measured line to the end of the last
    // but one, in clk_core cycles
    if (!hung && take_cycle.size() < 3) begin
      fail("fewer than 3 measured lines");
    end
    if (error_count == 0) begin
      window_lines  = take_cycle.size() - 2;
      window_cycles = take_cycle[take_cycle.size() - 2] - take_cycle[0];
      $display("BENCH WINDOW %0d lines in %0d cycles, %0d more than 8 a line", window_lines, window_cycles,
               window_cycles - 8 * window_lines);
      $display("RATE shape=%s seed=%0d offsets=%0d-%0d: %0.3f bytes a cycle", shape, seed, offset_min,
               offset_max, real'(64 * window_lines) / real'(window_cycles));
    end
    finish_run();
  end

endmodule
