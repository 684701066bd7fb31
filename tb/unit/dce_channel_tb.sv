// =============================================================================
// dce_channel_tb.sv
// Smoke test of one channel partition with hand-built chunks
// =============================================================================

`timescale 1ns / 1ps

module dce_channel_tb;

  import dce_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic clk_core;
  logic clk_pcie;
  logic clk_fab;
  logic reset_request_n;
  logic rst_core_n;
  logic rst_pcie_n;
  logic rst_fab_n;

  initial begin
    clk_core = 1'b0;
    forever #0.5 clk_core = ~clk_core;
  end

  initial begin
    clk_pcie = 1'b0;
    #0.37;
    forever #1.0 clk_pcie = ~clk_pcie;
  end

  initial begin
    clk_fab = 1'b0;
    #1.11;
    forever #2.0 clk_fab = ~clk_fab;
  end

  dce_reset_sync u_core_reset (
    .clk         (clk_core),
    .async_rst_n (reset_request_n),
    .sync_rst_n  (rst_core_n)
  );

  dce_reset_sync u_pcie_reset (
    .clk         (clk_pcie),
    .async_rst_n (reset_request_n),
    .sync_rst_n  (rst_pcie_n)
  );

  dce_reset_sync u_fab_reset (
    .clk         (clk_fab),
    .async_rst_n (reset_request_n),
    .sync_rst_n  (rst_fab_n)
  );

  // ---------------------------------------------------------------------------
  // Unit under test
  // ---------------------------------------------------------------------------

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

  dce_channel u_channel (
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

  // ---------------------------------------------------------------------------
  // Chunk building and reference decode
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [DEST_BITS-1:0]   addr;
    logic [LINE_BITS-1:0]   data;
    logic [LINE_BYTES-1:0]  strb;
    logic [M_USER_BITS-1:0] user;
  } line_t;

  logic [7:0]  body       [0:4095];
  int          body_length;
  logic [7:0]  history    [2][0:65535];
  int          history_length [2];
  logic [7:0]  output_bytes [0:65535];

  logic [7:0]  stream_bytes [2][0:65535];
  int          stream_length [2];
  line_t       expected   [2][$];
  int          chunks     [2];
  int          failures   [2];
  logic [31:0] last_crc   [2];
  logic [3:0]  last_code  [2];
  int          errors;
  int          lines_checked;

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

  // One sequence: literals from the given seed, then a match unless last.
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
      put_byte(8'(seed * 7 + i * 13 + (i >> 3)));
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

  // Decodes the body into output_bytes and returns the byte count written
  // before the first error, with the error code.
  task automatic decode(input int stream, input int length, output int written, output logic [3:0] code);
    int position;
    int literals;
    int match_length;
    int offset;
    int extension;
    position = 0;
    written  = 0;
    code     = 4'd0;
    while (position < body_length) begin
      literals     = body[position] >> 4;
      match_length = (body[position] & 15) + 4;
      position++;
      if (literals == 15) begin
        do begin
          if (position >= body_length) begin
            code = 4'd10;
            break;
          end
          extension = body[position];
          position++;
          literals += extension;
        end while (extension == 255);
        if (code != 4'd0) begin
          break;
        end
      end
      for (int i = 0; i < literals; i++) begin
        if (position >= body_length) begin
          code = 4'd10;
          break;
        end
        output_bytes[written] = body[position];
        history[stream][history_length[stream]] = body[position];
        history_length[stream]++;
        written++;
        position++;
      end
      if (code != 4'd0 || position >= body_length) begin
        break;
      end
      if (position + 2 > body_length) begin
        code = 4'd10;
        break;
      end
      offset = body[position] | (body[position + 1] << 8);
      position += 2;

      // Offset before the extension bytes, so a bad offset hides a cut length
      if (offset == 0 || offset > 4096) begin
        code = 4'd8;
        break;
      end
      if (offset > history_length[stream]) begin
        code = 4'd9;
        break;
      end

      if (match_length == 19) begin
        do begin
          if (position >= body_length) begin
            code = 4'd10;
            break;
          end
          extension = body[position];
          position++;
          match_length += extension;
        end while (extension == 255);
        if (code != 4'd0) begin
          break;
        end
      end
      for (int i = 0; i < match_length; i++) begin
        output_bytes[written] = history[stream][history_length[stream] - offset];
        history[stream][history_length[stream]] = output_bytes[written];
        history_length[stream]++;
        written++;
      end
    end
    if (code == 4'd0 && written != length) begin
      code = (written > length) ? 4'd12 : 4'd13;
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
    logic [31:0] chunk_crc;
    logic [63:0] address;
    if (history_reset) begin
      history_length[stream] = 0;
    end
    address = {dest, 6'b0};
    for (int i = 0; i < 32; i++) begin
      header[i] = 8'h00;
    end
    {header[3], header[2], header[1], header[0]}     = CHUNK_MAGIC;
    header[4]                                         = {7'b0, history_reset};
    {header[11], header[10], header[9], header[8]}    = 32'(body_length);
    {header[15], header[14], header[13], header[12]}  = 32'(length);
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
    if (code != 4'd0) begin
      history_length[stream] = 0;
      failures[stream]++;
    end
    chunk_crc  = (written == 0) ? 32'h0 : reference_crc(written);
    line_count = (written + 63) / 64;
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
        line.user = {code != 4'd0, 1'b1, chunk_crc};
      end
      expected[stream].push_back(line);
    end
    if ((written < length) && (written % 64 == 0)) begin
      line.addr = dest;
      line.data = '0;
      line.strb = '0;
      line.user = {1'b1, 1'b1, chunk_crc};
      expected[stream].push_back(line);
    end
    chunks[stream]++;
    last_crc[stream]  = chunk_crc;
    last_code[stream] = code;
    body_length = 0;
  endtask

  // A one-line chunk whose magic is wrong. It stops the stream, counts as a
  // finished and failed chunk, and writes nothing.
  task automatic add_bad_header(input int stream);
    int start;
    start = stream_length[stream];
    for (int i = 0; i < 64; i++) begin
      stream_bytes[stream][start + i] = 8'h00;
    end
    {stream_bytes[stream][start + 3], stream_bytes[stream][start + 2],
     stream_bytes[stream][start + 1], stream_bytes[stream][start]} = CHUNK_MAGIC ^ 32'h1;
    stream_bytes[stream][start + 8]  = 8'd16;
    stream_bytes[stream][start + 12] = 8'd16;
    stream_length[stream] = start + 64;
    chunks[stream]++;
    failures[stream]++;
  endtask

  // ---------------------------------------------------------------------------
  // Dispatch model
  // ---------------------------------------------------------------------------

  // A stream's next line goes only when the channel's buffer for it is free,
  // and its quarters follow the rotation of channel 0.
  int   lines_sent [2];
  int   quarter_step;
  int   line_stream;
  logic sending;
  int   cycle;
  int   candidate;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      in_valid     <= 1'b0;
      sending      <= 1'b0;
      quarter_step <= 0;
      cycle        <= 0;
    end else begin
      cycle <= cycle + 1;
      if (sending) begin
        in_valid   <= 1'b1;
        in_stream  <= 1'(line_stream);
        in_quarter <= 2'((cycle + 1) % 4);
        for (int b = 0; b < 16; b++) begin
          in_data[8*b +: 8] <= stream_bytes[line_stream][64 * lines_sent[line_stream] + 16 * ((cycle + 1) % 4) + b];
        end
        quarter_step <= quarter_step + 1;
        if (quarter_step == 3) begin
          sending                 <= 1'b0;
          lines_sent[line_stream] <= lines_sent[line_stream] + 1;
        end
      end else begin
        in_valid <= 1'b0;
        for (int j = 0; j < 2; j++) begin
          candidate = (line_stream + 1 + j) % 2;
          if (64 * lines_sent[candidate] < stream_length[candidate]
              && 2'(lines_sent[candidate]) == in_taken[2*candidate +: 2]) begin
            sending      <= 1'b1;
            line_stream  <= candidate;
            quarter_step <= 0;
            break;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Egress checks
  // ---------------------------------------------------------------------------

  always @(posedge clk_pcie) begin
    if (!rst_pcie_n) begin
      eg_ready <= 1'b0;
    end else begin
      eg_ready <= ($urandom % 4 != 0);
    end
  end

  always @(posedge clk_pcie) begin
    line_t line;
    if (rst_pcie_n && eg_valid && eg_ready) begin
      if (expected[eg_stream].size() == 0) begin
        $error("stream %0d: line at %h with nothing expected", eg_stream, eg_addr);
        errors++;
      end else begin
        line = expected[eg_stream].pop_front();
        if (eg_addr !== line.addr || eg_strb !== line.strb || eg_user !== line.user
            || ((eg_data ^ line.data) & strobe_bits(line.strb)) != '0) begin
          $error("stream %0d line: got addr %h strb %h user %h, expected addr %h strb %h user %h",
                 eg_stream, eg_addr, eg_strb, eg_user, line.addr, line.strb, line.user);
          for (int b = 0; b < 64; b++) begin
            if (line.strb[b] && eg_data[8*b +: 8] !== line.data[8*b +: 8]) begin
              $display("  first wrong byte %0d: got %h, expected %h", b, eg_data[8*b +: 8], line.data[8*b +: 8]);
              break;
            end
          end
          errors++;
        end
        lines_checked++;
      end
    end
  end

  function automatic logic [LINE_BITS-1:0] strobe_bits(input logic [LINE_BYTES-1:0] strb);
    for (int b = 0; b < LINE_BYTES; b++) begin
      strobe_bits[8*b +: 8] = {8{strb[b]}};
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Register handshake (fab end)
  // ---------------------------------------------------------------------------

  task automatic register_access(input bit write, input int stream, input int index,
                                 input logic [31:0] wdata, output logic [31:0] rdata);
    logic ack_before;
    @(posedge clk_fab);
    ack_before = hs_ack;
    hs_write   <= write;
    hs_stream  <= 1'(stream);
    hs_index   <= 2'(index);
    hs_wdata   <= wdata;
    @(posedge clk_fab);
    hs_req <= ~hs_req;
    while (hs_ack == ack_before) begin
      @(posedge clk_fab);
    end
    repeat (2) @(posedge clk_fab);
    rdata = hs_rdata;
  endtask

  task automatic check_register(input int stream, input int index, input logic [31:0] expected_value,
                                input string name);
    logic [31:0] value;
    register_access(1'b0, stream, index, 32'h0, value);
    if (value !== expected_value) begin
      $error("stream %0d %s: read %h, expected %h", stream, name, value, expected_value);
      errors++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Test
  // ---------------------------------------------------------------------------

  initial begin
    logic [31:0] value;
    int          resume;
    errors          = 0;
    lines_checked   = 0;
    body_length     = 0;
    hs_req          = 1'b0;
    hs_write        = 1'b0;
    hs_stream       = 1'b0;
    hs_index        = 2'd0;
    hs_wdata        = 32'h0;
    line_stream     = 1;
    for (int s = 0; s < 2; s++) begin
      history_length[s] = 0;
      stream_length[s]  = 0;
      chunks[s]         = 0;
      failures[s]       = 0;
      last_crc[s]       = 32'h0;
      lines_sent[s]     = 0;
    end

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

    reset_request_n = 1'b0;
    #20;
    reset_request_n = 1'b1;

    fork
      begin
        wait (expected[0].size() == 0 && expected[1].size() == 0);
        repeat (50) @(posedge clk_core);
      end
      begin
        #20us;
        $error("timeout: %0d and %0d lines still expected", expected[0].size(), expected[1].size());
        errors++;
      end
    join_any
    disable fork;

    for (int s = 0; s < 2; s++) begin
      check_register(s, 3, {16'(failures[s]), 16'(chunks[s])}, "STREAM_COUNT");
      check_register(s, 2, last_crc[s], "STREAM_CRC");
    end
    check_register(1, 1, {6'b0, 10'(stream_length[1] / 64), 8'b0, 4'd8, 4'b0}, "STREAM_STATUS");
    if (!ch_idle) begin
      $error("channel not idle at the end");
      errors++;
    end

    // Stream 0: a long chunk that ends short of D, then a bad header that
    // stops the stream while that chunk is still being written. The restart
    // comes before the long chunk ends, and its code 13 must not replace the
    // header's code 1.
    put_sequence(8, 60000, 8, 1'b0, 12);
    put_sequence(4, 0, 0, 1'b1, 13);
    add_chunk(0, 65536, 58'h4000, 1'b1);
    resume = stream_length[0] / 64 + 1;
    add_bad_header(0);
    put_sequence(20, 0, 0, 1'b1, 14);
    add_chunk(0, 20, 58'h5000, 1'b1);

    value = 32'h0;
    while (value[0] == 1'b0) begin
      register_access(1'b0, 0, 1, 32'h0, value);
    end
    if (expected[0].size() < 2) begin
      $error("the long chunk ended before the restart, so the case was not reached");
      errors++;
    end
    register_access(1'b1, 0, 0, {6'b0, 10'(resume), 15'b0, 1'b1}, value);

    fork
      begin
        wait (expected[0].size() == 0);
        repeat (50) @(posedge clk_core);
      end
      begin
        #40us;
        $error("timeout after the restart: %0d lines still expected", expected[0].size());
        errors++;
      end
    join_any
    disable fork;

    check_register(0, 3, {16'(failures[0]), 16'(chunks[0])}, "STREAM_COUNT after the restart");
    check_register(0, 2, last_crc[0], "STREAM_CRC after the restart");
    check_register(0, 1, {6'b0, 10'(stream_length[0] / 64), 8'b0, ERR_MAGIC, 4'b0}, "STREAM_STATUS after the restart");

    // One literal or ten, a match nibble of 15 and a body that ends before
    // the match length does. A bad offset gives its own code and a good one
    // gives code 10, since the offset is judged before the extension bytes.
    for (int shape = 0; shape < 3; shape++) begin
      int          literals;
      int          extensions;
      int          offsets [5];
      logic [3:0]  codes [5];
      int          stream;
      int          compressed;
      int          destination;
      literals   = (shape == 2) ? 10 : 1;
      extensions = (shape == 0) ? 0 : 1;
      offsets    = '{(shape == 0) ? 424 : 1448, 0, 4097, literals, literals + 1};
      codes      = '{ERR_OFFSET_HIST, ERR_OFFSET_RANGE, ERR_OFFSET_RANGE, ERR_OVERRUN, ERR_OFFSET_HIST};
      for (int pick = 0; pick < 5; pick++) begin
        stream = (5 * shape + pick) % 2;
        put_byte(8'((literals << 4) | 15));
        for (int i = 0; i < literals; i++) begin
          put_byte(8'("a" + i));
        end
        put_byte(8'(offsets[pick]));
        put_byte(8'(offsets[pick] >> 8));
        repeat (extensions) put_byte(8'hFF);
        compressed  = body_length;
        destination = 'h8000 + 16 * (5 * shape + pick);
        add_chunk(stream, 900, DEST_BITS'(destination), 1'b1);
        if (last_code[stream] != codes[pick]) begin
          $error("bench model gives code %0d for C = %0d, L = %0d, offset %0d, the interface %0d",
                 last_code[stream], compressed, literals, offsets[pick], codes[pick]);
          errors++;
        end

        fork
          begin
            wait (expected[stream].size() == 0);
            repeat (50) @(posedge clk_core);
          end
          begin
            #5us;
            $error("timeout on C = %0d, L = %0d, offset %0d: %0d lines still expected",
                   compressed, literals, offsets[pick], expected[stream].size());
            errors++;
          end
        join_any
        disable fork;

        register_access(1'b0, stream, 1, 32'h0, value);
        if (value !== {6'b0, 10'(stream_length[stream] / 64), 8'b0, codes[pick], 4'b0}) begin
          $error("stream %0d, C = %0d, L = %0d, offset %0d: STREAM_STATUS %h with ERROR %0d, expected ERROR %0d",
                 stream, compressed, literals, offsets[pick], value, value[7:4], codes[pick]);
          errors++;
        end
        check_register(stream, 2, last_crc[stream], $sformatf("STREAM_CRC at offset %0d", offsets[pick]));
        check_register(stream, 3, {16'(failures[stream]), 16'(chunks[stream])},
                       $sformatf("STREAM_COUNT at offset %0d", offsets[pick]));
      end
    end

    $display("CHANNEL: %0d lines checked, chunks %0d and %0d", lines_checked, chunks[0], chunks[1]);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
