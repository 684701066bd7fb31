// =============================================================================
// dce_channel_ports_tb.sv
// Port rules of one channel partition
// =============================================================================

`timescale 1ns / 1ps

module dce_channel_ports_tb;

  import dce_pkg::*;

  // ===========================================================================
  // Limits
  // ===========================================================================

  // 32 ns at the pins, with room for the synchronisers of the top
  localparam int RESET_CYCLES       = 40;

  // ch_idle follows the FIFO read pointer through a two-stage synchroniser
  // and its own register, so a drained channel shows idle within a few
  // cycles. The bound leaves room for a header step and the history writes.
  localparam int IDLE_RISE_CYCLES   = 32;
  localparam int QUIET_CYCLES       = 64;

  // A stream register access takes at most 40 cycles of clk_fab
  localparam int ACK_WAIT_CYCLES    = 40;
  localparam int DRAIN_LIMIT_CYCLES = 40000;
  localparam int ERROR_PRINT_MAX    = 20;

  // Throughput window in lines of the copy chunk. The pointer crossing can
  // move the take of a line by one clk_pcie cycle, so each end of the
  // window has a slack of two core cycles.
  localparam int RATE_FIRST_LINE    = 32;
  localparam int RATE_LAST_LINE     = 992;
  localparam int RATE_SLACK_CYCLES  = 4;

  localparam int REG_CTRL           = 0;
  localparam int REG_STATUS         = 1;
  localparam int REG_CRC            = 2;
  localparam int REG_COUNT          = 3;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  real  core_period_ns;
  logic clk_core;
  logic clk_pcie;
  logic clk_fab;

  // Requests of the top's reset synchronisers: the window reset (core or
  // pcie reset) and the handshake reset (any reset)
  logic window_request_n;
  logic handshake_request_n;
  logic rst_core_n;
  logic rst_core_hs_n;
  logic rst_pcie_n;

  always @(posedge clk_core) begin
    rst_core_n    <= window_request_n;
    rst_core_hs_n <= window_request_n & handshake_request_n;
  end

  always @(posedge clk_pcie) begin
    rst_pcie_n <= window_request_n;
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
  logic                    hs_req;
  logic                    hs_write;
  logic                    hs_stream;
  logic [1:0]              hs_index;
  logic [31:0]             hs_wdata;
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
    .rst_core_hs_n (rst_core_hs_n),
    .rst_pcie_n    (rst_pcie_n),
    .in_valid      (in_valid),
    .in_stream     (in_stream),
    .in_quarter    (in_quarter),
    .in_data       (in_data),
    .in_taken      (in_taken),
    .ch_idle       (ch_idle),
    .hs_req        (hs_req),
    .hs_write      (hs_write),
    .hs_stream     (hs_stream),
    .hs_index      (hs_index),
    .hs_wdata      (hs_wdata),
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

  string test_name;
  int    error_count;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= ERROR_PRINT_MAX) begin
      $display("BENCH ERROR %0.3f ns: %s", $realtime, message);
    end
  endfunction

  task automatic finish_run();
    $display("BENCH SUMMARY test=%s errors=%0d time=%0.1f ns", test_name, error_count, $realtime);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ===========================================================================
  // Chunks and reference decode
  // ===========================================================================

  typedef struct {
    logic [DEST_BITS-1:0]   addr;
    logic [LINE_BITS-1:0]   data;
    logic [LINE_BYTES-1:0]  strb;
    logic [M_USER_BITS-1:0] user;
  } line_t;

  // A chunk counts as in flight from its first quarter until its last egress
  // line is taken. Chunks behind a header error wait for the restart.
  typedef struct {
    int first_line;
    int out_lines;
    bit stops;
  } chunk_t;

  logic [7:0]  body [0:65535];
  int          body_length;
  logic [7:0]  history [2][0:65535];
  int          history_length [2];
  logic [7:0]  output_bytes [0:65535];

  logic [7:0]  stream_bytes [2][0:65535];
  int          stream_length [2];
  line_t       expected [2][$];
  chunk_t      chunk_queue [2][$];
  int          sent_lines [2];
  bit          stopped [2];
  int          in_flight_lines;
  int          chunks [2];
  int          failures [2];
  logic [31:0] last_crc [2];
  logic [3:0]  last_code [2];
  int          lines_checked;

  function automatic logic [7:0] literal_byte(input int seed, input int index);
    logic [31:0] mixed;
    mixed = 32'(seed) * 32'h9E37_79B1 + 32'(index) * 32'h85EB_CA6B;
    mixed = mixed ^ (mixed >> 13);
    mixed = mixed * 32'hC2B2_AE35;
    return mixed[23:16];
  endfunction

  function automatic logic [31:0] reference_crc(input int length);
    logic [31:0] state;
    state = 32'hFFFF_FFFF;
    for (int i = 0; i < length; i++) begin
      for (int b = 0; b < 8; b++) begin
        if (state[0] ^ output_bytes[i][b]) begin
          state = (state >> 1) ^ 32'h82F6_3B78;
        end else begin
          state = state >> 1;
        end
      end
    end
    return state ^ 32'hFFFF_FFFF;
  endfunction

  task automatic put_byte(input logic [7:0] value);
    body[body_length] = value;
    body_length++;
  endtask

  // One sequence: literals drawn from the seed, then a match unless last
  task automatic put_sequence(input int literals, input int match_length, input int offset,
                              input bit last, input int seed);
    int lit_nibble;
    int match_nibble;
    int rest;
    lit_nibble   = (literals >= 15) ? 15 : literals;
    match_nibble = last ? 0 : ((match_length - 4 >= 15) ? 15 : match_length - 4);
    put_byte(8'((lit_nibble << 4) | match_nibble));
    if (literals >= 15) begin
      rest = literals - 15;
      while (rest >= 255) begin
        put_byte(8'd255);
        rest -= 255;
      end
      put_byte(8'(rest));
    end
    for (int i = 0; i < literals; i++) begin
      put_byte(literal_byte(seed, i));
    end
    if (!last) begin
      put_byte(8'(offset));
      put_byte(8'(offset >> 8));
      if (match_length - 4 >= 15) begin
        rest = match_length - 4 - 15;
        while (rest >= 255) begin
          put_byte(8'd255);
          rest -= 255;
        end
        put_byte(8'(rest));
      end
    end
  endtask

  // Decodes the body into output_bytes and gives the byte count written
  // before the first error, with the error code.
  task automatic decode(input int stream, input int length, output int written, output logic [3:0] code);
    int position;
    int literals;
    int match_length;
    int offset;
    int extension;
    position = 0;
    written  = 0;
    code     = ERR_NONE;
    while (position < body_length) begin
      literals     = body[position] >> 4;
      match_length = (body[position] & 15) + 4;
      position++;
      if (literals == 15) begin
        do begin
          extension = body[position];
          position++;
          literals += extension;
        end while (extension == 255);
      end
      for (int i = 0; i < literals; i++) begin
        output_bytes[written] = body[position];
        history[stream][16'(history_length[stream])] = body[position];
        history_length[stream]++;
        written++;
        position++;
      end
      if (position >= body_length) begin
        break;
      end
      offset = body[position] | (body[position + 1] << 8);
      position += 2;
      if (match_length == 19) begin
        do begin
          extension = body[position];
          position++;
          match_length += extension;
        end while (extension == 255);
      end
      if (offset == 0 || offset > MAX_OFFSET) begin
        code = ERR_OFFSET_RANGE;
        break;
      end
      if (offset > history_length[stream]) begin
        code = ERR_OFFSET_HIST;
        break;
      end
      for (int i = 0; i < match_length; i++) begin
        output_bytes[written] = history[stream][16'(history_length[stream] - offset)];
        history[stream][16'(history_length[stream])] = output_bytes[written];
        history_length[stream]++;
        written++;
      end
    end
    if (code == ERR_NONE && written != length) begin
      code = (written > length) ? ERR_OUT_LONG : ERR_OUT_SHORT;
    end
  endtask

  // Wraps the body in a header, appends the chunk's lines to the stream and
  // records the egress lines that the channel must write.
  task automatic add_chunk(input int stream, input int length, input logic [DEST_BITS-1:0] dest,
                           input bit history_reset);
    logic [7:0]  header [0:31];
    int          written;
    logic [3:0]  code;
    int          start;
    int          line_count;
    line_t       line;
    chunk_t      chunk;
    logic [31:0] chunk_crc;
    logic [63:0] address;
    if (history_reset) begin
      history_length[stream] = 0;
    end
    address = {dest, 6'b0};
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

    decode(stream, length, written, code);
    if (code != ERR_NONE) begin
      history_length[stream] = 0;
      failures[stream]++;
      last_code[stream] = code;
    end
    chunk_crc  = (written == 0) ? 32'h0 : reference_crc(written);
    line_count = (written + 63) / 64;
    chunk.first_line = start / 64;
    chunk.out_lines  = 0;
    chunk.stops      = 1'b0;
    for (int k = 0; k < line_count; k++) begin
      line.addr = dest + DEST_BITS'(k);
      line.data = '0;
      line.strb = '0;
      for (int b = 0; b < 64; b++) begin
        if (64 * k + b < written) begin
          line.data[8*b +: 8] = output_bytes[64 * k + b];
          line.strb[b]        = 1'b1;
        end
      end
      line.user = '0;
      if ((k == line_count - 1) && ((written == length) || (written % 64 != 0))) begin
        line.user = {code != ERR_NONE, 1'b1, chunk_crc};
      end
      expected[stream].push_back(line);
      chunk.out_lines++;
    end
    if ((written < length) && (written % 64 == 0)) begin
      line.addr = dest;
      line.data = '0;
      line.strb = '0;
      line.user = {1'b1, 1'b1, chunk_crc};
      expected[stream].push_back(line);
      chunk.out_lines++;
    end
    chunk_queue[stream].push_back(chunk);
    chunks[stream]++;
    last_crc[stream] = chunk_crc;
    body_length = 0;
  endtask

  // A one-line chunk whose magic is wrong. It stops the stream, counts as a
  // finished and failed chunk, and writes nothing.
  task automatic add_bad_header(input int stream);
    int     start;
    chunk_t chunk;
    start = stream_length[stream];
    for (int i = 0; i < 64; i++) begin
      stream_bytes[stream][start + i] = 8'h00;
    end
    {stream_bytes[stream][start + 3], stream_bytes[stream][start + 2],
     stream_bytes[stream][start + 1], stream_bytes[stream][start]} = CHUNK_MAGIC ^ 32'h1;
    stream_bytes[stream][start + 8]  = 8'd16;
    stream_bytes[stream][start + 12] = 8'd16;
    stream_length[stream] = start + 64;
    chunk.first_line = start / 64;
    chunk.out_lines  = 0;
    chunk.stops      = 1'b1;
    chunk_queue[stream].push_back(chunk);
    chunks[stream]++;
    failures[stream]++;
    last_code[stream] = ERR_MAGIC;
  endtask

  // Workload draws of their own, so that the copies do not depend on the
  // simulator's seed
  function automatic int draw(inout logic [31:0] state, input int low, input int high);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return low + int'(state % 32'(high - low + 1));
  endfunction

  // Copies from history at offsets of 80 to 512 bytes, two words beyond the
  // largest accepted recent-output depth, with at least 8 output bytes in
  // every sequence. The copy engine must turn these out at 8 bytes a cycle.
  task automatic add_copy_chunk(input int stream, input int length, input logic [DEST_BITS-1:0] dest,
                                input int seed);
    logic [31:0] state;
    int          written;
    int          literals;
    int          match_length;
    int          offset;
    state   = 32'h1234_5678 ^ 32'(seed);
    written = 0;
    while (length - written > 40) begin
      literals     = draw(state, 0, 1);
      match_length = draw(state, 8, 18);
      offset       = draw(state, 80, 512);
      put_sequence(literals, match_length, offset, 1'b0, seed + written);
      written += literals + match_length;
    end
    put_sequence(length - written, 0, 0, 1'b1, seed + written);
    add_chunk(stream, length, dest, 1'b0);
  endtask

  task automatic clear_streams();
    for (int s = 0; s < 2; s++) begin
      history_length[s] = 0;
      stream_length[s]  = 0;
      chunks[s]         = 0;
      failures[s]       = 0;
      last_crc[s]       = 32'h0;
      last_code[s]      = ERR_NONE;
      stopped[s]        = 1'b0;
      expected[s].delete();
      chunk_queue[s].delete();
    end
    body_length     = 0;
    in_flight_lines = 0;
  endtask

  // Chunks whose first line has been offered go into flight, up to a header
  // error, which stops the stream until software restarts it.
  function automatic void start_chunks(input int stream);
    chunk_t chunk;
    while (!stopped[stream] && chunk_queue[stream].size() != 0
           && chunk_queue[stream][0].first_line < sent_lines[stream]) begin
      chunk = chunk_queue[stream].pop_front();
      in_flight_lines += chunk.out_lines;
      if (chunk.stops) begin
        stopped[stream] = 1'b1;
      end
    end
  endfunction

  // ===========================================================================
  // Dispatch model
  // ===========================================================================

  // A stream is ready while the channel holds at most one of its lines
  // untaken, and ready streams take turns. Quarters rotate from the cycle
  // count as dispatch sends them, or from a random start with random gaps.
  bit   line_active;
  int   line_stream;
  int   line_number;
  int   line_step;
  int   line_start;
  int   gap_left;
  int   last_stream;
  int   gap_max;
  bit   rotate_random;
  int   core_cycle;

  function automatic bit stream_ready(input int stream);
    logic [1:0] taken;
    taken = in_taken[2*stream +: 2];
    return (64 * sent_lines[stream] < stream_length[stream])
        && (2'(sent_lines[stream] - int'(taken)) <= 2'd1);
  endfunction

  always @(posedge clk_core) begin
    int quarter;
    int candidate;
    if (!rst_core_n) begin
      in_valid    <= 1'b0;
      line_active = 1'b0;
      gap_left    = 0;
      for (int s = 0; s < 2; s++) begin
        sent_lines[s] = 0;
      end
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
            line_start  = rotate_random ? $urandom_range(3) : core_cycle % 4;
            last_stream = candidate;
          end
        end
      end
      if (line_active) begin
        if (gap_left > 0) begin
          gap_left--;
        end else begin
          quarter = (line_start + line_step) % 4;
          in_valid   <= 1'b1;
          in_stream  <= 1'(line_stream);
          in_quarter <= 2'(quarter);
          for (int b = 0; b < 16; b++) begin
            in_data[8*b +: 8] <= stream_bytes[line_stream][64 * line_number + 16 * quarter + b];
          end
          if (line_step == 0) begin
            sent_lines[line_stream]++;
            start_chunks(line_stream);
          end
          line_step++;
          if (line_step == 4) begin
            line_active = 1'b0;
          end
          gap_left = (gap_max > 0) ? $urandom_range(gap_max) : 0;
        end
      end
      core_cycle++;
    end
  end

  // ===========================================================================
  // Egress checks
  // ===========================================================================

  bit  egress_full_rate;
  real take_ns [$];

  always @(posedge clk_pcie) begin
    if (!rst_pcie_n) begin
      eg_ready <= 1'b0;
    end else begin
      eg_ready <= egress_full_rate || ($urandom_range(3) != 0);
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
              $display("  first wrong byte %0d: got %h, expected %h", b, eg_data[8*b +: 8], line.data[8*b +: 8]);
              break;
            end
          end
        end
        lines_checked++;
      end
      if (in_flight_lines == 0) begin
        fail($sformatf("stream %0d: line at %h before its chunk was offered", eg_stream, eg_addr));
      end else begin
        in_flight_lines--;
      end
      if (eg_stream == 1'b0) begin
        take_ns.push_back($realtime);
      end
    end
  end

  // ===========================================================================
  // ch_idle
  // ===========================================================================

  // ch_idle is registered: a quarter clears it at the next edge, and a line
  // partly received or an output line not yet taken clears it at the edge
  // after the state that they leave.
  int   landed_quarters;
  bit   quarter_busy;
  bit   state_busy;
  bit   state_busy_before;
  int   quiet_cycles;
  bit   idle_seen;
  int   idle_rise_max;
  int   low_cycles;
  bit   handshake_open;

  always @(posedge clk_core) begin
    bit busy;
    if (rst_core_n && rst_core_hs_n) begin
      // Low while a quarter, line or word is in flight
      if (quarter_busy && ch_idle) begin
        fail("ch_idle high in the cycle after a quarter was offered");
      end
      if (state_busy_before && ch_idle) begin
        fail($sformatf("ch_idle high with %0d quarters of a line received and %0d output lines in flight",
                       landed_quarters, in_flight_lines));
      end

      // High within the bound once drained, and while nothing is offered
      if (quiet_cycles >= IDLE_RISE_CYCLES && !ch_idle) begin
        if (low_cycles == 0) begin
          fail($sformatf("ch_idle still low %0d cycles after the channel drained", quiet_cycles));
        end
        low_cycles++;
      end
    end

    // Quarters that land at this edge
    if (!rst_core_n) begin
      landed_quarters = 0;
    end else if (in_valid) begin
      landed_quarters = (landed_quarters + 1) % 4;
    end

    busy = (landed_quarters != 0) || (in_flight_lines != 0);
    handshake_open = (hs_req != hs_ack);
    if (rst_core_n && rst_core_hs_n && !in_valid && !busy && !handshake_open) begin
      quiet_cycles++;
      if (ch_idle && !idle_seen) begin
        idle_seen = 1'b1;
        if (quiet_cycles > idle_rise_max) begin
          idle_rise_max = quiet_cycles;
        end
      end
    end else begin
      quiet_cycles = 0;
      low_cycles   = 0;
      idle_seen    = 1'b0;
    end
    quarter_busy      = in_valid;
    state_busy_before = state_busy;
    state_busy        = busy;
  end

  // Waits until ch_idle has risen and then holds it for the quiet window
  task automatic wait_quiet();
    int waited;
    waited = 0;
    while (quiet_cycles < QUIET_CYCLES && waited < 4 * QUIET_CYCLES) begin
      @(posedge clk_core);
      waited++;
    end
    if (quiet_cycles < QUIET_CYCLES) begin
      fail("the channel never went quiet");
    end
  endtask

  // ===========================================================================
  // Register handshake
  // ===========================================================================

  // After a handshake reset the acknowledge stays still until a request is
  // made, and each request toggles it exactly once.
  int   requests;
  int   acknowledges;
  logic acknowledge_before;
  logic handshake_reset_before;
  bit   restart_pending [2];

  always @(posedge clk_core) begin
    if (rst_core_hs_n && handshake_reset_before) begin
      if (hs_ack !== acknowledge_before) begin
        acknowledges++;
        if (acknowledges > requests) begin
          fail($sformatf("hs_ack toggled with no request (%0d acknowledges, %0d requests)",
                         acknowledges, requests));
        end
        for (int s = 0; s < 2; s++) begin
          if (restart_pending[s]) begin
            restart_pending[s] = 1'b0;
            stopped[s]         = 1'b0;
            start_chunks(s);
          end
        end
      end
    end else begin
      acknowledges = 0;
    end
    acknowledge_before     = hs_ack;
    handshake_reset_before = rst_core_hs_n;
  end

  task automatic register_access(input bit write, input int stream, input int index,
                                 input logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    @(posedge clk_fab);
    hs_write  <= write;
    hs_stream <= 1'(stream);
    hs_index  <= 2'(index);
    hs_wdata  <= wdata;
    @(posedge clk_fab);
    hs_req <= ~hs_req;
    requests++;
    @(posedge clk_fab);
    waited = 0;
    while (hs_ack !== hs_req && waited < ACK_WAIT_CYCLES) begin
      @(posedge clk_fab);
      waited++;
    end
    if (hs_ack !== hs_req) begin
      fail($sformatf("no acknowledge within %0d cycles of clk_fab", ACK_WAIT_CYCLES));
    end
    repeat (2) @(posedge clk_fab);
    rdata = hs_rdata;
    if (acknowledges != requests) begin
      fail($sformatf("%0d acknowledges for %0d requests", acknowledges, requests));
    end
  endtask

  task automatic check_register(input int stream, input int index, input logic [31:0] expected_value,
                                input string name);
    logic [31:0] value;
    register_access(1'b0, stream, index, 32'h0, value);
    if (value !== expected_value) begin
      fail($sformatf("stream %0d %s: read %h, expected %h", stream, name, value, expected_value));
    end
  endtask

  // A running stream that has parsed every line: not busy, not stopped
  function automatic logic [31:0] status_value(input int stream);
    return {6'b0, 10'(stream_length[stream] / 64), 8'b0, last_code[stream], 4'b0};
  endfunction

  task automatic check_stream_registers(input int stream, input string when);
    check_register(stream, REG_COUNT, {16'(failures[stream]), 16'(chunks[stream])}, {"STREAM_COUNT ", when});
    check_register(stream, REG_CRC, last_crc[stream], {"STREAM_CRC ", when});
    check_register(stream, REG_STATUS, status_value(stream), {"STREAM_STATUS ", when});
  endtask

  // Restart of a stopped stream at the line after its bad header
  task automatic restart_stream(input int stream, input int resume_line);
    logic [31:0] value;
    restart_pending[stream] = 1'b1;
    register_access(1'b1, stream, REG_CTRL, {6'b0, 10'(resume_line), 15'b0, 1'b1}, value);
  endtask

  task automatic wait_stopped(input int stream);
    logic [31:0] value;
    int          tries;
    value = 32'h0;
    tries = 0;
    while (value[0] == 1'b0 && tries < 100) begin
      register_access(1'b0, stream, REG_STATUS, 32'h0, value);
      tries++;
    end
    if (value[0] == 1'b0) begin
      fail($sformatf("stream %0d never showed STOPPED", stream));
    end
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  // The fab end of every handshake is reset with the core end, so hs_req
  // returns low. The core end, on the faster clock, is in reset first.
  task automatic apply_reset(input bit window);
    if (window) begin
      window_request_n <= 1'b0;
    end
    handshake_request_n <= 1'b0;
    repeat (2) @(posedge clk_core);
    @(posedge clk_fab);
    hs_req   <= 1'b0;
    requests = 0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    if (window) begin
      clear_streams();
    end
    window_request_n    <= 1'b1;
    handshake_request_n <= 1'b1;
    repeat (4) @(posedge clk_core);
  endtask

  task automatic wait_drained(input string when, input bit [1:0] streams = 2'b11);
    int waited;
    waited = 0;
    while (((streams[0] && expected[0].size() != 0) || (streams[1] && expected[1].size() != 0))
           && waited < DRAIN_LIMIT_CYCLES) begin
      @(posedge clk_core);
      waited++;
    end
    if ((streams[0] && expected[0].size() != 0) || (streams[1] && expected[1].size() != 0)) begin
      fail($sformatf("%s: %0d and %0d lines still expected", when, expected[0].size(), expected[1].size()));
    end
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  // Chunks of both streams, then a stream stopped with a second line waiting
  task automatic run_idle();
    int resume;
    apply_reset(1'b1);
    wait_quiet();

    // Stream 0: literals only, with a 255 run
    put_sequence(300, 0, 0, 1'b1, 1);
    add_chunk(0, 300, 58'h1000, 1'b1);

    // Stream 1: short matches at offsets 1, 3 and 8, and a long one
    put_sequence(8, 4, 1, 1'b0, 2);
    put_sequence(3, 21, 3, 1'b0, 3);
    put_sequence(0, 40, 8, 1'b0, 4);
    put_sequence(5, 300, 60, 1'b0, 5);
    put_sequence(7, 0, 0, 1'b1, 6);
    add_chunk(1, 8 + 4 + 3 + 21 + 40 + 5 + 300 + 7, 58'h2000, 1'b1);

    // Stream 0: linked to its first chunk, exactly two lines
    put_sequence(4, 100, 200, 1'b0, 7);
    put_sequence(24, 0, 0, 1'b1, 8);
    add_chunk(0, 128, 58'h1100, 1'b0);

    // Stream 1: offset 0 after five literals
    put_sequence(5, 4, 0, 1'b0, 9);
    put_sequence(3, 0, 0, 1'b1, 10);
    add_chunk(1, 40, 58'h2100, 1'b0);

    // Stream 0: a single byte
    put_sequence(1, 0, 0, 1'b1, 11);
    add_chunk(0, 1, 58'h1200, 1'b1);

    wait_drained("first chunks");
    wait_quiet();
    for (int s = 0; s < 2; s++) begin
      check_stream_registers(s, "after the first chunks");
    end
    wait_quiet();

    // Stream 1 stops at a bad header while its next line waits complete in
    // the second buffer. Nothing is in flight, so ch_idle must rise.
    resume = stream_length[1] / 64 + 1;
    add_bad_header(1);
    put_sequence(150, 0, 0, 1'b1, 12);
    add_chunk(1, 150, 58'h2200, 1'b1);
    put_sequence(20, 0, 0, 1'b1, 13);
    add_chunk(0, 20, 58'h1300, 1'b1);
    wait_drained("stream 0 beside the stopped stream", 2'b01);
    wait_stopped(1);
    wait_quiet();
    restart_stream(1, resume);
    wait_drained("after the restart");
    wait_quiet();
    check_stream_registers(0, "at the end");
    check_register(1, REG_COUNT, {16'(failures[1]), 16'(chunks[1])}, "STREAM_COUNT after the restart");
    check_register(1, REG_CRC, last_crc[1], "STREAM_CRC after the restart");
    check_register(1, REG_STATUS, status_value(1), "STREAM_STATUS after the restart");
    wait_quiet();
  endtask

  // Quarters from a random first quarter with gaps, lines of both streams,
  // and stream 1 stopped four times with its second line waiting
  task automatic run_quarters();
    int resume;
    rotate_random = 1'b1;
    gap_max       = 3;
    apply_reset(1'b1);
    wait_quiet();

    for (int round = 0; round < 4; round++) begin
      put_sequence(100 + 40 * round, 0, 0, 1'b1, 20 + round);
      add_chunk(0, 100 + 40 * round, 58'h1000 + 58'(16 * round), round == 0);
      put_sequence(12, 20, 9, 1'b0, 30 + round);
      put_sequence(70, 0, 0, 1'b1, 40 + round);
      add_chunk(1, 102, 58'h2000 + 58'(16 * round), round == 0);
      resume = stream_length[1] / 64 + 1;
      add_bad_header(1);
      put_sequence(90, 0, 0, 1'b1, 50 + round);
      add_chunk(1, 90, 58'h3000 + 58'(16 * round), 1'b1);
      put_sequence(60, 0, 0, 1'b1, 60 + round);
      add_chunk(0, 60, 58'h4000 + 58'(16 * round), 1'b0);
      wait_stopped(1);
      wait_drained("beside the stopped stream", 2'b01);
      wait_quiet();
      restart_stream(1, resume);
      wait_drained("after the restart");
      wait_quiet();
    end
    for (int s = 0; s < 2; s++) begin
      check_stream_registers(s, "at the end");
    end
    wait_quiet();
  endtask

  // Handshake resets alone, in traffic and with a request open, then all
  // resets together
  task automatic run_handshake();
    logic [31:0] value;
    apply_reset(1'b1);
    wait_quiet();
    for (int s = 0; s < 2; s++) begin
      check_register(s, REG_COUNT, 32'h0, "STREAM_COUNT after reset");
      check_register(s, REG_CRC, 32'h0, "STREAM_CRC after reset");
      check_register(s, REG_STATUS, 32'h0, "STREAM_STATUS after reset");
    end

    // Traffic through a handshake reset, which leaves the streams running
    for (int k = 0; k < 3; k++) begin
      put_sequence(200, 0, 0, 1'b1, 70 + k);
      add_chunk(0, 200, 58'h1000 + 58'(8 * k), k == 0);
      put_sequence(10, 40, 10, 1'b0, 80 + k);
      put_sequence(30, 0, 0, 1'b1, 90 + k);
      add_chunk(1, 80, 58'h2000 + 58'(8 * k), k == 0);
    end
    repeat (60) @(posedge clk_core);
    apply_reset(1'b0);
    repeat (QUIET_CYCLES) @(posedge clk_core);
    wait_drained("traffic through a handshake reset");
    wait_quiet();
    for (int s = 0; s < 2; s++) begin
      check_stream_registers(s, "after a handshake reset");
    end

    // A handshake reset in each cycle of an open request
    for (int delay = 0; delay < 8; delay++) begin
      @(posedge clk_fab);
      hs_write  <= 1'b0;
      hs_stream <= 1'(delay % 2);
      hs_index  <= 2'(REG_COUNT);
      @(posedge clk_fab);
      hs_req <= ~hs_req;
      requests++;
      repeat (delay) @(posedge clk_core);
      apply_reset(1'b0);
      repeat (QUIET_CYCLES) @(posedge clk_core);
      check_register(delay % 2, REG_COUNT, {16'(failures[delay % 2]), 16'(chunks[delay % 2])},
                     "STREAM_COUNT after a reset of an open request");
    end

    // Back-to-back requests, and a restart written to a running stream
    for (int k = 0; k < 4; k++) begin
      check_register(k % 2, REG_CRC, last_crc[k % 2], "STREAM_CRC, back to back");
    end
    register_access(1'b1, 0, REG_CTRL, 32'h0005_0001, value);
    wait_quiet();
    check_stream_registers(0, "after a restart of a running stream");

    // All resets together clear the streams
    apply_reset(1'b1);
    repeat (QUIET_CYCLES) @(posedge clk_core);
    for (int s = 0; s < 2; s++) begin
      check_register(s, REG_COUNT, 32'h0, "STREAM_COUNT after all resets");
      check_register(s, REG_CRC, 32'h0, "STREAM_CRC after all resets");
      check_register(s, REG_STATUS, 32'h0, "STREAM_STATUS after all resets");
    end
    put_sequence(64, 0, 0, 1'b1, 100);
    add_chunk(0, 64, 58'h1000, 1'b1);
    put_sequence(16, 48, 16, 1'b0, 101);
    put_sequence(8, 0, 0, 1'b1, 102);
    add_chunk(1, 72, 58'h2000, 1'b1);
    wait_drained("after all resets");
    wait_quiet();
    for (int s = 0; s < 2; s++) begin
      check_stream_registers(s, "after all resets");
    end
    wait_quiet();
  endtask

  // History copies at the full rate of 8 bytes a cycle
  task automatic run_throughput();
    int first;
    int last;
    int cycles;
    int allowed;
    egress_full_rate = 1'b1;
    apply_reset(1'b1);
    wait_quiet();

    put_sequence(MAX_OFFSET, 0, 0, 1'b1, 200);
    add_chunk(0, MAX_OFFSET, 58'h1000, 1'b1);
    add_copy_chunk(0, MAX_DECOMP_LEN, 58'h2000, 300);
    wait_drained("copies");

    first   = MAX_OFFSET / 64 + RATE_FIRST_LINE;
    last    = MAX_OFFSET / 64 + RATE_LAST_LINE;
    cycles  = int'((take_ns[last] - take_ns[first]) / core_period_ns);
    allowed = 8 * (last - first) + RATE_SLACK_CYCLES;
    $display("BENCH RATE %0d lines in %0d cycles, %0.3f bytes a cycle", last - first, cycles,
             real'(64 * (last - first)) / real'(cycles));
    if (cycles > allowed) begin
      fail($sformatf("copies took %0d cycles for %0d lines, more than %0d at 8 bytes a cycle",
                     cycles, last - first, allowed));
    end
    wait_quiet();
    check_stream_registers(0, "after the copies");
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    error_count            = 0;
    lines_checked          = 0;
    core_cycle             = 0;
    last_stream            = 1;
    gap_max                = 0;
    rotate_random          = 1'b0;
    egress_full_rate       = 1'b0;
    landed_quarters        = 0;
    quarter_busy           = 1'b0;
    state_busy             = 1'b0;
    state_busy_before      = 1'b0;
    quiet_cycles           = 0;
    idle_seen              = 1'b0;
    idle_rise_max          = 0;
    low_cycles             = 0;
    requests               = 0;
    acknowledges           = 0;
    acknowledge_before     = 1'b0;
    handshake_reset_before = 1'b0;
    line_active            = 1'b0;
    gap_left               = 0;
    for (int s = 0; s < 2; s++) begin
      sent_lines[s]      = 0;
      restart_pending[s] = 1'b0;
    end
    clear_streams();

    clk_core               = 1'b0;
    clk_pcie               = 1'b0;
    clk_fab                = 1'b0;
    window_request_n       = 1'b0;
    handshake_request_n    = 1'b0;
    rst_core_n             = 1'b0;
    rst_core_hs_n          = 1'b0;
    rst_pcie_n             = 1'b0;
    in_valid               = 1'b0;
    in_stream              = 1'b0;
    in_quarter             = 2'd0;
    in_data                = '0;
    eg_ready               = 1'b0;
    hs_req                 = 1'b0;
    hs_write               = 1'b0;
    hs_stream              = 1'b0;
    hs_index               = 2'd0;
    hs_wdata               = 32'h0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "idle";
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.0;
    end

    // Clocks at phases that never meet
    fork
      forever #(core_period_ns / 2.0) clk_core = ~clk_core;
      begin
        #(0.37 * core_period_ns);
        forever #(core_period_ns) clk_pcie = ~clk_pcie;
      end
      begin
        #(1.11 * core_period_ns);
        forever #(2.0 * core_period_ns) clk_fab = ~clk_fab;
      end
    join_none

    // Watchdog
    fork
      begin
        #(100000.0 * core_period_ns);
        fail("watchdog: the run did not end");
        finish_run();
      end
    join_none

    case (test_name)
      "idle":       run_idle();
      "quarters":   run_quarters();
      "handshake":  run_handshake();
      "throughput": run_throughput();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    $display("BENCH CHANNEL %0d lines checked, ch_idle rose %0d cycles after the channel drained at most",
             lines_checked, idle_rise_max);
    finish_run();
  end

endmodule
