// =============================================================================
// dce_parser_tb.sv
// Unit testbench of the chunk and sequence parser
// =============================================================================

module dce_parser_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import dce_pkg::*;

  // ---------------------------------------------------------------------------
  // Events compared per stream
  // ---------------------------------------------------------------------------

  localparam logic [2:0] EV_START = 3'd0;
  localparam logic [2:0] EV_LIT   = 3'd1;
  localparam logic [2:0] EV_MATCH = 3'd2;
  localparam logic [2:0] EV_END   = 3'd3;
  localparam logic [2:0] EV_HDR   = 3'd4;

  localparam int LINE_KIND_HEADER = 0;
  localparam int LINE_KIND_BODY   = 1;
  localparam int LINE_KIND_SKIP   = 2;

  typedef struct packed {
    logic [2:0]  kind;
    logic [57:0] dest;
    logic [16:0] a;
    logic [16:0] b;
  } event_t;

  // ---------------------------------------------------------------------------
  // Clock, reset and parser
  // ---------------------------------------------------------------------------

  logic clk;
  logic rst_n;

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  logic [1:0]                 line_valid;
  logic [1:0][LINE_BITS-1:0]  line_data;
  logic [1:0]                 line_take;
  logic                       cmd_valid;
  logic                       cmd_ready;
  logic [1:0]                 cmd_kind;
  logic                       cmd_stream;
  logic [DEST_BITS-1:0]       cmd_dest;
  logic [16:0]                cmd_decomp_len;
  logic                       cmd_hist_reset;
  logic [16:0]                cmd_lit_len;
  logic [16:0]                cmd_match_len;
  logic [12:0]                cmd_offset;
  logic [3:0]                 cmd_error;
  logic [4:0]                 lit_count;
  logic [16*8-1:0]            lit_data;
  logic [3:0]                 lit_pop;
  logic                       hdr_error_valid;
  logic                       hdr_error_stream;
  logic [3:0]                 hdr_error_code;
  logic [1:0]                 restart;
  logic [PTR_BITS-1:0]        restart_line;
  logic [1:0]                 stopped;
  logic [1:0][PTR_BITS-1:0]   line_number;
  logic [1:0]                 busy;
  logic                       idle;

  dce_parser dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .line_valid       (line_valid),
    .line_data        (line_data),
    .line_take        (line_take),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_kind         (cmd_kind),
    .cmd_stream       (cmd_stream),
    .cmd_dest         (cmd_dest),
    .cmd_decomp_len   (cmd_decomp_len),
    .cmd_hist_reset   (cmd_hist_reset),
    .cmd_lit_len      (cmd_lit_len),
    .cmd_match_len    (cmd_match_len),
    .cmd_offset       (cmd_offset),
    .cmd_error        (cmd_error),
    .lit_count        (lit_count),
    .lit_data         (lit_data),
    .lit_pop          (lit_pop),
    .hdr_error_valid  (hdr_error_valid),
    .hdr_error_stream (hdr_error_stream),
    .hdr_error_code   (hdr_error_code),
    .restart          (restart),
    .restart_line     (restart_line),
    .stopped          (stopped),
    .line_number      (line_number),
    .busy             (busy),
    .idle             (idle)
  );

  // ---------------------------------------------------------------------------
  // Scenario data
  // ---------------------------------------------------------------------------

  logic [7:0] stream_bytes [2][$];
  int         line_kind    [2][$];
  int         line_chunk   [2][$];
  event_t     expected     [2][$];
  event_t     expected_hdr [2][$];
  int         restart_plan [2][$];
  int         chunk_count  [2];

  logic [7:0] body [$];
  event_t     scratch [$];

  int errors;
  int cycle;
  int passed;
  int failed;

  // Settings of the current run
  int  fill_cycles_min;
  int  fill_cycles_max;
  int  budget_min;
  int  budget_max;
  int  budget_cap;
  int  control_pop_percent;
  int  spurious_restart_percent;
  bit  fill_pipelined;

  // ---------------------------------------------------------------------------
  // Encoder
  // ---------------------------------------------------------------------------

  function automatic logic [7:0] random_byte();
    return 8'($urandom_range(0, 255));
  endfunction

  function automatic void put_extension(int extra);
    int left;
    left = extra;
    while (left >= 255) begin
      body.push_back(8'hFF);
      left -= 255;
    end
    body.push_back(8'(left));
  endfunction

  // One sequence; a last sequence carries literals only
  function automatic void put_sequence(int lits, int match, int offset, bit last);
    logic [3:0] lit_nibble;
    logic [3:0] match_nibble;
    lit_nibble   = lits >= 15 ? 4'd15 : 4'(lits);
    match_nibble = last ? 4'(match) : (match - 4 >= 15 ? 4'd15 : 4'(match - 4));
    body.push_back({lit_nibble, match_nibble});
    if (lits >= 15) begin
      put_extension(lits - 15);
    end
    for (int i = 0; i < lits; i++) begin
      body.push_back(random_byte());
    end
    if (!last) begin
      body.push_back(8'(offset));
      body.push_back(8'(offset >> 8));
      if (match - 4 >= 15) begin
        put_extension(match - 19);
      end
    end
  endfunction

  function automatic int random_offset();
    return $urandom_range(1, 4096);
  endfunction

  // Realistic mix: literal runs 0 to 15, matches 4 to 18, some longer
  function automatic void put_realistic(int sequences);
    int lits;
    int match;
    for (int i = 0; i < sequences; i++) begin
      lits  = $urandom_range(0, 15);
      match = $urandom_range(4, 18);
      if ($urandom_range(0, 19) == 0) begin
        lits = $urandom_range(16, 80);
      end
      if ($urandom_range(0, 19) == 0) begin
        match = $urandom_range(19, 300);
      end
      put_sequence(lits, match, random_offset(), 1'b0);
    end
    put_sequence($urandom_range(0, 20), 0, 0, 1'b1);
  endfunction

  // Every shape, long runs of 255 included
  function automatic void put_mixed(int sequences);
    int lits;
    int match;
    int shape;
    for (int i = 0; i < sequences; i++) begin
      shape = $urandom_range(0, 9);
      case (shape)
        0:       lits = 0;
        1:       lits = $urandom_range(13, 16);
        2:       lits = $urandom_range(15, 300);
        3:       lits = 15 + 255 * $urandom_range(1, 3) + $urandom_range(0, 254);
        default: lits = $urandom_range(0, 14);
      endcase
      shape = $urandom_range(0, 9);
      case (shape)
        0:       match = 18 + $urandom_range(0, 2);
        1:       match = $urandom_range(19, 600);
        2:       match = 19 + 255 * $urandom_range(1, 40) + $urandom_range(0, 254);
        default: match = $urandom_range(4, 18);
      endcase
      put_sequence(lits, match, random_offset(), 1'b0);
    end
    put_sequence($urandom_range(0, 40), $urandom_range(0, 15), 0, 1'b1);
  endfunction

  // Workload mix of the whole-engine cases: every match sequence yields at
  // least 8 output bytes
  function automatic void put_workload(int output_bytes);
    int lits;
    int match;
    int pick;
    int produced;
    produced = 0;
    while (produced < output_bytes) begin
      pick = $urandom_range(0, 93);
      if (pick < 30) begin
        lits = 0;
      end else if (pick < 90) begin
        lits = $urandom_range(1, 15);
      end else begin
        lits = $urandom_range(16, 120);
      end
      match = $urandom_range(0, 84) < 80 ? $urandom_range(4, 32) : $urandom_range(33, 64);
      if (match < 8 - lits) begin
        match = 8 - lits;
      end
      put_sequence(lits, match, random_offset(), 1'b0);
      produced += lits + match;
    end
    put_sequence($urandom_range(0, 15), 0, 0, 1'b1);
  endfunction

  // ---------------------------------------------------------------------------
  // Reference parser
  // ---------------------------------------------------------------------------

  function automatic event_t make_event(logic [2:0] kind, logic [57:0] dest, int a, int b);
    event_t e;
    e.kind = kind;
    e.dest = dest;
    e.a    = 17'(a);
    e.b    = 17'(b);
    return e;
  endfunction

  // Decodes body[0 .. comp-1] into scratch and returns the output length
  function automatic int reference_parse(int comp);
    int         p;
    int         lits;
    int         match;
    int         offset;
    int         out;
    logic [7:0] token;
    logic [7:0] x;
    p   = 0;
    out = 0;
    forever begin
      token = body[p];
      p++;
      lits = int'(token[7:4]);
      if (token[7:4] == 4'd15) begin
        do begin
          if (p >= comp) begin
            scratch.push_back(make_event(EV_END, '0, ERR_OVERRUN, 0));
            return out;
          end
          x = body[p];
          p++;
          lits += int'(x);
        end while (x == 8'hFF);
      end
      for (int i = 0; i < lits; i++) begin
        if (p >= comp) begin
          scratch.push_back(make_event(EV_END, '0, ERR_OVERRUN, 0));
          return out;
        end
        scratch.push_back(make_event(EV_LIT, '0, int'(body[p]), 0));
        p++;
        out++;
      end
      if (p == comp) begin
        scratch.push_back(make_event(EV_END, '0, ERR_NONE, 0));
        return out;
      end
      if (p + 1 == comp) begin
        scratch.push_back(make_event(EV_END, '0, ERR_OVERRUN, 0));
        return out;
      end
      offset = int'(body[p]) + 256 * int'(body[p+1]);
      p += 2;
      if (offset == 0 || offset > MAX_OFFSET) begin
        scratch.push_back(make_event(EV_END, '0, ERR_OFFSET_RANGE, 0));
        return out;
      end
      match = int'(token[3:0]) + 4;
      if (token[3:0] == 4'd15) begin
        do begin
          if (p >= comp) begin
            scratch.push_back(make_event(EV_END, '0, ERR_OVERRUN, 0));
            return out;
          end
          x = body[p];
          p++;
          match += int'(x);
        end while (x == 8'hFF);
      end
      scratch.push_back(make_event(EV_MATCH, '0, match > LEN_MAX ? LEN_MAX : match, offset));
      out += match;
      if (p == comp) begin
        scratch.push_back(make_event(EV_END, '0, ERR_LAST_MATCH, 0));
        return out;
      end
    end
  endfunction

  function automatic logic [3:0] header_code(logic [31:0] magic, longint comp, longint decomp, logic [63:0] dest);
    if (magic != CHUNK_MAGIC) begin
      return ERR_MAGIC;
    end
    if (comp < 1 || comp > MAX_COMP_LEN) begin
      return ERR_COMP_LEN;
    end
    if (decomp < 1 || decomp > MAX_DECOMP_LEN) begin
      return ERR_DECOMP_LEN;
    end
    if (dest[5:0] != 6'd0) begin
      return ERR_DEST_ALIGN;
    end
    return ERR_NONE;
  endfunction

  // ---------------------------------------------------------------------------
  // Chunk assembly
  // ---------------------------------------------------------------------------

  function automatic void put_field(int s, logic [63:0] value, int bytes);
    for (int i = 0; i < bytes; i++) begin
      stream_bytes[s].push_back(value[8*i +: 8]);
    end
  endfunction

  function automatic int line_total(int s);
    return stream_bytes[s].size() / LINE_BYTES;
  endfunction

  function automatic void pad_line(int s);
    while (stream_bytes[s].size() % LINE_BYTES != 0) begin
      stream_bytes[s].push_back(random_byte());
    end
  endfunction

  // Chunk of stream s from body[]: comp below the body size truncates it,
  // decomp < 0 takes the decoded size, and a bad header stops the stream
  // until restart at resume (a resume below 0 restarts at the next line)
  function automatic void add_chunk(int s, longint comp, longint decomp, logic [63:0] dest,
                                    logic [31:0] magic, bit hist);
    int          first_line;
    int          out;
    logic [3:0]  code;
    longint      decomp_field;
    longint      body_bytes;
    first_line = line_total(s);
    scratch.delete();
    out = 0;
    body_bytes = comp;
    if (comp >= 1 && comp <= MAX_COMP_LEN) begin
      while (body.size() < comp) begin
        body.push_back(random_byte());
      end
      out = reference_parse(int'(comp));
    end
    decomp_field = decomp < 0 ? (out < 1 ? 1 : (out > MAX_DECOMP_LEN ? MAX_DECOMP_LEN : out)) : decomp;
    code = header_code(magic, comp, decomp_field, dest);

    put_field(s, 64'(magic), 4);
    put_field(s, {48'd0, 15'($urandom_range(0, 32767)), hist}, 2);
    put_field(s, 64'($urandom_range(0, 65535)), 2);
    put_field(s, 64'(comp), 4);
    put_field(s, 64'(decomp_field), 4);
    put_field(s, dest, 8);
    put_field(s, {$urandom(), $urandom()}, 8);

    if (code == ERR_NONE) begin
      for (int i = 0; i < int'(body_bytes); i++) begin
        logic [7:0] value;
        value = body[i];
        stream_bytes[s].push_back(value);
      end
      pad_line(s);
      expected[s].push_back(make_event(EV_START, dest[63:6], int'(decomp_field), int'(hist)));
      foreach (scratch[i]) begin
        expected[s].push_back(scratch[i]);
      end
      for (int l = first_line; l < line_total(s); l++) begin
        line_kind[s].push_back(l == first_line ? LINE_KIND_HEADER : LINE_KIND_BODY);
        line_chunk[s].push_back(chunk_count[s]);
      end
    end else begin
      pad_line(s);
      expected_hdr[s].push_back(make_event(EV_HDR, 58'(first_line % 1024), int'(code), 0));
      line_kind[s].push_back(LINE_KIND_SKIP);
      line_chunk[s].push_back(-1);
    end
    chunk_count[s]++;
    body.delete();
  endfunction

  function automatic void add_good(int s, longint comp);
    add_chunk(s, comp, -1, {46'($urandom_range(0, 1 << 20)), 18'd0} | 64'($urandom_range(0, 4095) << 6),
              CHUNK_MAGIC, 1'($urandom_range(0, 1)));
  endfunction

  function automatic void add_junk(int s, int lines);
    for (int l = 0; l < lines; l++) begin
      for (int i = 0; i < LINE_BYTES; i++) begin
        stream_bytes[s].push_back(random_byte());
      end
      line_kind[s].push_back(LINE_KIND_SKIP);
      line_chunk[s].push_back(-1);
    end
  endfunction

  // Bad header, junk lines, a restart at the stopped line first when asked,
  // then a restart past the junk
  function automatic void add_bad(int s, longint comp, longint decomp, logic [63:0] dest,
                                  logic [31:0] magic, int junk, bit repeat_line);
    int stop_line;
    stop_line = line_total(s);
    body.delete();
    put_sequence(3, 0, 0, 1'b1);
    add_chunk(s, comp, decomp, dest, magic, 1'b0);
    if (repeat_line) begin
      restart_plan[s].push_back(stop_line);
      expected_hdr[s].push_back(expected_hdr[s][expected_hdr[s].size() - 1]);
    end
    add_junk(s, junk);
    restart_plan[s].push_back(line_total(s));
  endfunction

  // ---------------------------------------------------------------------------
  // Input buffer model
  // ---------------------------------------------------------------------------

  int next_line [2];
  int taken     [2];
  int open_chunk[2];
  int last_started;
  logic [1:0] busy_before;
  logic [1:0] skipping_before;
  logic [1:0] ready_before;
  int fill_stream;
  int fill_wait;
  int fill_due [2];
  int fill_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      line_valid  <= 2'b00;
      next_line   <= '{0, 0};
      taken       <= '{0, 0};
      open_chunk  <= '{-1, -1};
      last_started = -1;
      fill_stream  = -1;
      fill_wait    = 0;
      fill_due     = '{-1, -1};
      fill_last    = -4;
    end else begin
      logic [1:0] empty;
      for (int s = 0; s < 2; s++) begin
        if (line_take[s]) begin
          check_take(s);
          taken[s]      <= taken[s] + 1;
          line_valid[s] <= 1'b0;
          if (line_kind[s][next_line[s] - 1] == LINE_KIND_HEADER) begin
            open_chunk[s] <= line_chunk[s][next_line[s] - 1];
            check_alternation(s);
            last_started = s;
          end
        end
        empty[s] = !line_valid[s] || line_take[s];
      end
      busy_before     <= busy;
      skipping_before <= dut.skipping;
      ready_before    <= dut.line_ready;

      // A refill starts when the take reaches dispatch and overlaps with
      // the other stream's, and lines arrive at most one every 4 cycles
      if (fill_pipelined) begin
        for (int s = 0; s < 2; s++) begin
          if (fill_due[s] >= 0 && cycle >= fill_due[s]) begin
            for (int i = 0; i < LINE_BYTES; i++) begin
              line_data[s][8*i +: 8] <= stream_bytes[s][LINE_BYTES * next_line[s] + i];
            end
            line_valid[s] <= 1'b1;
            next_line[s]  <= next_line[s] + 1;
            fill_due[s]    = -1;
          end else if (fill_due[s] < 0 && empty[s] && next_line[s] < line_total(s)) begin
            fill_due[s] = cycle + $urandom_range(fill_cycles_min, fill_cycles_max);
            if (fill_due[s] < fill_last + 4) begin
              fill_due[s] = fill_last + 4;
            end
            fill_last = fill_due[s];
          end
        end
      end else begin
        // One line fills at a time, as a channel receives 16 bytes a cycle
        if (fill_stream >= 0) begin
          if (fill_wait > 1) begin
            fill_wait--;
          end else begin
            for (int i = 0; i < LINE_BYTES; i++) begin
              line_data[fill_stream][8*i +: 8] <= stream_bytes[fill_stream][LINE_BYTES * next_line[fill_stream] + i];
            end
            line_valid[fill_stream] <= 1'b1;
            next_line[fill_stream]  <= next_line[fill_stream] + 1;
            fill_stream = -1;
          end
        end else begin
          int first;
          first = $urandom_range(0, 1);
          for (int k = 0; k < 2; k++) begin
            int s;
            s = (first + k) % 2;
            if (fill_stream < 0 && empty[s] && next_line[s] < line_total(s)) begin
              fill_stream = s;
              fill_wait   = $urandom_range(fill_cycles_min, fill_cycles_max);
            end
          end
        end
      end
    end
  end

  // A take must hit a valid line of the chunk being parsed, a header only
  // once the stream's last chunk has ended, and lines outside chunks only
  // while the stream skips towards its restart line
  function automatic void check_take(int s);
    int line;
    line = next_line[s] - 1;
    if (!line_valid[s]) begin
      $error("stream %0d: take without a valid line", s);
      errors++;
      return;
    end
    case (line_kind[s][line])
      LINE_KIND_HEADER: begin
        if (busy_before[s]) begin
          $error("stream %0d: header line %0d taken while a chunk is open", s, line);
          errors++;
        end
      end
      LINE_KIND_BODY: begin
        if (line_chunk[s][line] != open_chunk[s]) begin
          $error("stream %0d: line %0d of chunk %0d taken in chunk %0d", s, line, line_chunk[s][line], open_chunk[s]);
          errors++;
        end
      end
      default: begin
        if (!skipping_before[s]) begin
          $error("stream %0d: line %0d outside any chunk taken while not skipping", s, line);
          errors++;
        end
      end
    endcase
  endfunction

  // With a header waiting on both streams, the stream of the last chunk
  // must not start again
  function automatic void check_alternation(int s);
    int other;
    other = 1 - s;
    if (last_started == s && ready_before[other] && !stopped[other] && !skipping_before[other]
        && line_kind[other][next_line[other] - 1] == LINE_KIND_HEADER) begin
      $error("stream %0d started twice while stream %0d had a header waiting", s, other);
      errors++;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Copy engine model
  // ---------------------------------------------------------------------------

  int         ce_budget;
  int         ce_lits_done;
  int         ce_match_done;
  int         ce_lit_take;
  int         ce_match_take;
  logic       ce_pop;
  logic       ce_control_ok;
  logic       ce_stream;
  int         ce_control_wait;

  longint     stat_cycles;
  longint     stat_out_bytes;
  longint     stat_lit_bytes;
  longint     stat_seqs;
  longint     stat_commands;
  longint     stat_starved;
  longint     stat_dry;
  bit         ce_in_chunk;
  longint     stat_first;
  longint     stat_last;
  longint     stat_pushed;
  longint     stat_room_stall;
  longint     stat_busy_cycles;
  longint     stat_short_pieces;
  longint     stat_words;
  longint     stat_split_words;

  // Commands of the open sequence: output, short pieces, last piece short
  int         piece_total;
  int         piece_short;
  bit         piece_last_short;

  // Output words of the open chunk and the records that each one touches
  int         word_fill;
  int         word_records;

  always @* begin
    int room;
    room          = 0;
    ce_lit_take   = 0;
    ce_match_take = 0;
    ce_pop        = 1'b0;
    if (cmd_valid && rst_n) begin
      if (cmd_kind == 2'd1) begin
        room        = ce_budget;
        ce_lit_take = int'(cmd_lit_len) - ce_lits_done;
        if (ce_lit_take > room) begin
          ce_lit_take = room;
        end
        if (ce_lit_take > 8) begin
          ce_lit_take = 8;
        end
        if (ce_lit_take > int'(lit_count)) begin
          ce_lit_take = int'(lit_count);
        end
        room = room - ce_lit_take;
        if (ce_lits_done + ce_lit_take == int'(cmd_lit_len)) begin
          ce_match_take = int'(cmd_match_len) - ce_match_done;
          if (ce_match_take > room) begin
            ce_match_take = room;
          end
          ce_pop = ce_match_done + ce_match_take == int'(cmd_match_len);
        end
      end else begin
        ce_pop = ce_control_ok;
      end
    end
    cmd_ready = ce_pop;
    lit_pop   = 4'(ce_lit_take);
  end

  // A sequence's commands run up to the one with its match, or up to END.
  // Pieces under 8 bytes of a sequence of 8 bytes or more are counted,
  // except the chunk's final literals just before END.
  function automatic void close_pieces(bit at_end);
    if (piece_total >= 8) begin
      stat_short_pieces += longint'(piece_short - int'(at_end && piece_last_short));
    end
    piece_total      = 0;
    piece_short      = 0;
    piece_last_short = 1'b0;
  endfunction

  // The copy engine fills a word from the continuing record and at most one
  // new record in one pass, so a word of three records or more costs two
  function automatic void count_words(int bytes);
    int left;
    int take;
    left = bytes;
    while (left > 0) begin
      word_records++;
      take = 8 - word_fill < left ? 8 - word_fill : left;
      word_fill += take;
      left      -= take;
      if (word_fill == 8) begin
        close_word();
      end
    end
  endfunction

  function automatic void close_word();
    if (word_fill > 0) begin
      stat_words++;
      if (word_records >= 3) begin
        stat_split_words++;
      end
    end
    word_fill    = 0;
    word_records = 0;
  endfunction

  function automatic void count_piece(int bytes, bit with_match);
    piece_total     += bytes;
    piece_last_short = bytes < 8;
    if (bytes < 8) begin
      piece_short++;
    end
    if (with_match) begin
      close_pieces(1'b0);
    end
  endfunction

  function automatic void check_event(int s, event_t got);
    event_t want;
    if (expected[s].size() == 0) begin
      $error("stream %0d: unexpected event kind %0d a %0d b %0d", s, got.kind, got.a, got.b);
      errors++;
      return;
    end
    want = expected[s].pop_front();
    if (want != got) begin
      $error("stream %0d: event kind %0d dest %0h a %0d b %0d, expected kind %0d dest %0h a %0d b %0d",
             s, got.kind, got.dest, got.a, got.b, want.kind, want.dest, want.a, want.b);
      errors++;
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      ce_budget       <= 0;
      ce_lits_done    <= 0;
      ce_match_done   <= 0;
      ce_control_ok   <= 1'b0;
      ce_stream       = 1'b0;
      ce_control_wait = 0;
      ce_in_chunk     = 1'b0;
      piece_total      = 0;
      piece_short      = 0;
      piece_last_short = 1'b0;
      word_fill        = 0;
      word_records     = 0;
    end else begin
      int budget;
      int lits_done;
      int match_done;
      cycle++;
      // Parser cycles that moved a sequence on, and the tokens among them
      if (dut.state != dut.ST_HEAD && dut.state != dut.ST_END && dut.state != dut.ST_DISCARD) begin
        if (dut.state_next != dut.state || dut.remaining_next != dut.remaining) begin
          stat_busy_cycles++;
          if (dut.state == dut.ST_TOKEN) begin
            stat_pushed++;
          end
        end else begin
          stat_room_stall++;
        end
      end
      lits_done  = ce_lits_done + ce_lit_take;
      match_done = ce_match_done + ce_match_take;
      if (cmd_valid && cmd_kind == 2'd1) begin
        if (cmd_stream != ce_stream) begin
          $error("sequence of stream %0d inside a chunk of stream %0d", cmd_stream, ce_stream);
          errors++;
        end
        if (cmd_lit_len > 17'd16 || (cmd_lit_len == 17'd0 && cmd_match_len == 17'd0)) begin
          $error("sequence with %0d literals and match %0d", cmd_lit_len, cmd_match_len);
          errors++;
        end
        if (cmd_match_len != 17'd0 && (cmd_match_len < 17'd4 || cmd_offset == 13'd0 || cmd_offset > 13'd4096)) begin
          $error("match %0d at offset %0d", cmd_match_len, cmd_offset);
          errors++;
        end
        if (int'(lit_count) < int'(cmd_lit_len) - ce_lits_done) begin
          $error("sequence at the head before its literals: %0d of %0d", lit_count, int'(cmd_lit_len) - ce_lits_done);
          errors++;
        end
      end

      // Output bytes of this cycle
      for (int i = 0; i < ce_lit_take; i++) begin
        check_event(int'(ce_stream), make_event(EV_LIT, '0, int'(lit_data[8*i +: 8]), 0));
      end
      stat_out_bytes += longint'(ce_lit_take + ce_match_take);
      stat_lit_bytes += longint'(ce_lit_take);
      if (!cmd_valid && stat_first >= 0) begin
        stat_starved++;
      end
      if (!cmd_valid && ce_in_chunk) begin
        stat_dry++;
      end
      if (ce_pop) begin
        stat_commands++;
        case (cmd_kind)
          2'd0: begin
            ce_stream        = cmd_stream;
            ce_in_chunk      = 1'b1;
            piece_total      = 0;
            piece_short      = 0;
            piece_last_short = 1'b0;
            word_fill        = 0;
            word_records     = 0;
            check_event(int'(cmd_stream), make_event(EV_START, cmd_dest, int'(cmd_decomp_len), int'(cmd_hist_reset)));
            if (stat_first < 0) begin
              stat_first = longint'(cycle);
            end
          end
          2'd1: begin
            stat_seqs++;
            if (cmd_match_len != 17'd0) begin
              check_event(int'(ce_stream), make_event(EV_MATCH, '0, int'(cmd_match_len), int'(cmd_offset)));
            end
            count_piece(int'(cmd_lit_len) + int'(cmd_match_len), cmd_match_len != 17'd0);
            count_words(int'(cmd_lit_len) + int'(cmd_match_len));
            lits_done  = 0;
            match_done = 0;
          end
          2'd2: begin
            if (cmd_stream != ce_stream) begin
              $error("end of stream %0d inside a chunk of stream %0d", cmd_stream, ce_stream);
              errors++;
            end
            check_event(int'(cmd_stream), make_event(EV_END, '0, int'(cmd_error), 0));
            stat_last = longint'(cycle);
            ce_in_chunk = 1'b0;
            close_pieces(1'b1);
            close_word();
          end
          default: begin
            $error("command kind %0d", cmd_kind);
            errors++;
          end
        endcase
      end

      // Budget of output bytes for the next cycle
      budget = ce_budget - ce_lit_take - ce_match_take + $urandom_range(budget_min, budget_max);
      if (budget > budget_cap) begin
        budget = budget_cap;
      end
      ce_budget     <= budget;
      ce_lits_done  <= lits_done;
      ce_match_done <= match_done;
      if (ce_control_wait > 0) begin
        ce_control_wait--;
      end else if ($urandom_range(1, 100) > control_pop_percent) begin
        ce_control_wait = $urandom_range(1, 6);
      end
      ce_control_ok <= ce_control_wait == 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Header errors and restarts
  // ---------------------------------------------------------------------------

  int restart_wait [2];
  int restart_to   [2];

  function automatic void check_header_event(int s, event_t got);
    event_t want;
    if (expected_hdr[s].size() == 0) begin
      $error("stream %0d: unexpected header error %0d at line %0d", s, got.a, got.dest);
      errors++;
      return;
    end
    want = expected_hdr[s].pop_front();
    if (want != got) begin
      $error("stream %0d: header error %0d at line %0d, expected %0d at line %0d", s, got.a, got.dest, want.a, want.dest);
      errors++;
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      restart      <= 2'b00;
      restart_line <= '0;
      restart_wait  = '{-1, -1};
      restart_to    = '{0, 0};
    end else begin
      logic [1:0] pulse;
      pulse = 2'b00;

      if (hdr_error_valid) begin
        int s;
        s = int'(hdr_error_stream);
        check_header_event(s, make_event(EV_HDR, 58'(line_number[s]), int'(hdr_error_code), 0));
        if (!stopped[s]) begin
          $error("stream %0d: header error without a stop", s);
          errors++;
        end
        if (restart_plan[s].size() == 0) begin
          $error("stream %0d: stop with no restart planned", s);
          errors++;
        end else begin
          restart_to[s]   = restart_plan[s].pop_front();
          restart_wait[s] = $urandom_range(1, 20);
        end
      end

      for (int s = 0; s < 2; s++) begin
        if (restart_wait[s] > 0) begin
          restart_wait[s]--;
        end else if (restart_wait[s] == 0 && pulse == 2'b00) begin
          pulse[s]        = 1'b1;
          restart_line   <= PTR_BITS'(restart_to[s]);
          restart_wait[s] = -1;
        end
      end

      // A restart to a stream that is not stopped must have no effect
      if (pulse == 2'b00 && $urandom_range(1, 100) <= spurious_restart_percent) begin
        int s;
        s = $urandom_range(0, 1);
        if (!stopped[s] && !dut.head_fail && restart_wait[s] < 0) begin
          pulse[s]      = 1'b1;
          restart_line <= PTR_BITS'($urandom_range(0, 1023));
        end
      end
      restart <= pulse;
    end
  end

  // ---------------------------------------------------------------------------
  // Line numbers
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < 2; s++) begin
        if (int'(line_number[s]) != (taken[s] + int'(line_take[s])) % 1024) begin
          $error("stream %0d: line number %0d after %0d takes", s, line_number[s], taken[s]);
          errors++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  task automatic clear_scenario();
    for (int s = 0; s < 2; s++) begin
      stream_bytes[s].delete();
      line_kind[s].delete();
      line_chunk[s].delete();
      expected[s].delete();
      expected_hdr[s].delete();
      restart_plan[s].delete();
      chunk_count[s] = 0;
    end
    body.delete();
  endtask

  task automatic run(string name, int limit);
    int start_errors;
    int start_cycle;
    int wait_cycles;
    start_errors = errors;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    stat_out_bytes = 0;
    stat_lit_bytes = 0;
    stat_seqs      = 0;
    stat_commands  = 0;
    stat_starved   = 0;
    stat_dry       = 0;
    stat_first     = -1;
    stat_last      = 0;
    stat_pushed    = 0;
    stat_room_stall  = 0;
    stat_busy_cycles = 0;
    stat_short_pieces = 0;
    stat_words        = 0;
    stat_split_words  = 0;
    rst_n = 1'b1;
    start_cycle = cycle;
    wait_cycles = 0;
    while ((expected[0].size() != 0 || expected[1].size() != 0
            || expected_hdr[0].size() != 0 || expected_hdr[1].size() != 0
            || taken[0] != line_total(0) || taken[1] != line_total(1))
           && cycle - start_cycle < limit) begin
      @(posedge clk);
    end
    repeat (8) @(posedge clk);
    if (cycle - start_cycle >= limit) begin
      $error("%s: timeout with %0d and %0d events left, %0d of %0d and %0d of %0d lines taken",
             name, expected[0].size(), expected[1].size(), taken[0], line_total(0), taken[1], line_total(1));
      errors++;
    end
    if (!idle) begin
      $error("%s: parser not idle at the end", name);
      errors++;
    end
    if (stat_short_pieces != 0) begin
      $error("%s: %0d pieces under 8 bytes inside a chunk, of sequences of 8 bytes or more", name, stat_short_pieces);
      errors++;
    end
    stat_cycles = stat_last - stat_first + 1;
    $display("%s: %s  cycles %0d  lines %0d+%0d  errors %0d", name,
             errors == start_errors ? "PASS" : "FAIL", cycle - start_cycle,
             line_total(0), line_total(1), errors - start_errors);
    if (errors == start_errors) begin
      passed++;
    end else begin
      failed++;
    end
  endtask

  task automatic set_stress();
    fill_cycles_min          = 1;
    fill_cycles_max          = 10;
    budget_min               = 0;
    budget_max               = 12;
    budget_cap               = 16;
    control_pop_percent      = 70;
    spurious_restart_percent = 2;
    fill_pipelined           = 1'b0;
  endtask

  task automatic set_full_rate();
    fill_cycles_min          = 4;
    fill_cycles_max          = 4;
    budget_min               = 8;
    budget_max               = 8;
    budget_cap               = 16;
    control_pop_percent      = 100;
    spurious_restart_percent = 0;
    fill_pipelined           = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Scenarios
  // ---------------------------------------------------------------------------

  // Rich body: literal extension, match extension with a long 255 run,
  // a short sequence and a literal-only last sequence
  task automatic put_rich_body();
    put_sequence(40, 19 + 255 * 18 + 7, random_offset(), 1'b0);
    put_sequence(3, 6, random_offset(), 1'b0);
    put_sequence(15, 4, random_offset(), 1'b0);
    put_sequence(0, 23, random_offset(), 1'b0);
    put_sequence(5, 0, 0, 1'b1);
  endtask

  task automatic scenario_header_errors();
    clear_scenario();
    set_stress();
    body.delete(); put_realistic(4); add_good(0, body.size());
    add_bad(0, 20, 40, 64'h1000, 32'h4443_5A35, 2, 1'b1);
    body.delete(); put_realistic(3); add_good(0, body.size());
    add_bad(0, 0, 40, 64'h1000, CHUNK_MAGIC, 0, 1'b0);
    add_bad(0, 65537, 40, 64'h1000, CHUNK_MAGIC, 1, 1'b0);
    add_bad(0, 64'hFFFF_FFFF, 40, 64'h1000, CHUNK_MAGIC, 3, 1'b0);
    body.delete(); put_realistic(2); add_good(0, body.size());
    add_bad(0, 20, 0, 64'h1000, CHUNK_MAGIC, 0, 1'b1);
    add_bad(0, 20, 65537, 64'h1000, CHUNK_MAGIC, 2, 1'b0);
    add_bad(0, 20, 40, 64'h1001, CHUNK_MAGIC, 0, 1'b0);
    add_bad(0, 20, 40, 64'h8000_0000_0000_0020, CHUNK_MAGIC, 1, 1'b0);
    add_bad(0, 0, 0, 64'h3, 32'h0, 0, 1'b0);
    add_bad(0, 0, 0, 64'h3, CHUNK_MAGIC, 0, 1'b0);
    body.delete(); put_realistic(5); add_good(0, body.size());
    for (int i = 0; i < 6; i++) begin
      body.delete(); put_realistic(6); add_good(1, body.size());
    end
    add_bad(1, 20, 40, 64'h40, 32'h4443_5A34 ^ (32'd1 << $urandom_range(0, 31)), 0, 1'b0);
    body.delete(); put_realistic(6); add_good(1, body.size());
    run("header errors", 40000);
  endtask

  // Every truncation of a rich body, so each byte class meets the end of C
  task automatic scenario_truncation();
    logic [7:0] rich [$];
    clear_scenario();
    set_stress();
    put_rich_body();
    rich = body;
    for (int c = 1; c <= rich.size(); c++) begin
      body = rich;
      add_good(c % 2, c);
    end
    run("truncation at every byte", 400000);
  endtask

  task automatic scenario_offsets();
    int bad_values [5];
    clear_scenario();
    set_stress();
    bad_values = '{0, 4097, 65535, 8192, 4352};
    for (int v = 0; v < 5; v++) begin
      for (int shape = 0; shape < 6; shape++) begin
        body.delete();
        case (shape)
          0: put_sequence(0, 8, bad_values[v], 1'b0);
          1: put_sequence(13, 8, bad_values[v], 1'b0);
          2: put_sequence(14, 30, bad_values[v], 1'b0);
          3: put_sequence(70, 5, bad_values[v], 1'b0);
          4: put_sequence(2, 900, bad_values[v], 1'b0);
          default: begin
            put_sequence(5, 8, random_offset(), 1'b0);
            put_sequence(4, 12, bad_values[v], 1'b0);
          end
        endcase
        if (v % 2 == 0) begin
          put_realistic(30);
        end
        add_good(shape % 2, body.size());
      end
    end
    // Offsets at the range limits are good
    body.delete();
    put_sequence(3, 10, 4096, 1'b0);
    put_sequence(0, 4, 1, 1'b0);
    put_sequence(1, 0, 0, 1'b1);
    add_good(0, body.size());
    run("offset errors", 200000);
  endtask

  // Chunks that end one byte before, at and after a line boundary
  task automatic scenario_boundaries();
    clear_scenario();
    set_stress();
    for (int lines = 1; lines <= 5; lines++) begin
      for (int delta = -1; delta <= 1; delta++) begin
        for (int s = 0; s < 2; s++) begin
          int comp;
          comp = LINE_BYTES * lines - HEADER_BYTES + delta;
          body.delete();
          put_realistic(comp / 12);
          while (body.size() > comp) begin
            body.pop_back();
          end
          add_good(s, comp);
        end
      end
    end
    // Smallest bodies
    body.delete(); body.push_back(8'h00); add_good(0, 1);
    body.delete(); body.push_back(8'h10); body.push_back(8'hAB); add_good(1, 2);
    body.delete(); body.push_back(8'h0F); add_good(0, 1);
    body.delete(); body.push_back(8'hF0); add_good(1, 1);
    body.delete(); body.push_back(8'hF0); body.push_back(8'h00); add_good(0, 2);
    run("line boundaries", 200000);
  endtask

  task automatic scenario_mixed(string name, int chunks, int max_sequences);
    clear_scenario();
    set_stress();
    for (int i = 0; i < chunks; i++) begin
      int s;
      s = $urandom_range(0, 1);
      body.delete();
      if ($urandom_range(0, 1) == 0) begin
        put_mixed($urandom_range(0, max_sequences));
      end else begin
        put_realistic($urandom_range(0, max_sequences));
      end
      case ($urandom_range(0, 9))
        0: add_good(s, $urandom_range(1, body.size()));
        1: add_bad(s, body.size(), -1, 64'h40, 32'h1234_5678, $urandom_range(0, 3), 1'($urandom_range(0, 1)));
        2: begin
          body.delete();
          put_sequence($urandom_range(0, 30), $urandom_range(4, 40), $urandom_range(0, 1) ? 0 : 5000, 1'b0);
          put_realistic($urandom_range(0, max_sequences));
          add_good(s, body.size());
        end
        default: add_good(s, body.size());
      endcase
    end
    run(name, 2000000);
  endtask

  // Largest chunk, match saturation and line numbers past 1024
  task automatic scenario_long();
    clear_scenario();
    set_stress();
    body.delete();
    put_sequence(2, 19 + 255 * 600, 100, 1'b0);
    put_sequence(7, 0, 0, 1'b1);
    add_good(0, body.size());
    body.delete();
    while (body.size() < MAX_COMP_LEN - 200) begin
      put_sequence($urandom_range(0, 15), $urandom_range(4, 18), random_offset(), 1'b0);
    end
    put_sequence(MAX_COMP_LEN - body.size() - 2, 0, 0, 1'b1);
    add_good(0, MAX_COMP_LEN);
    add_bad(0, 20, 40, 64'h1000, 32'h0, 5, 1'b0);
    for (int i = 0; i < 200; i++) begin
      body.delete();
      put_realistic($urandom_range(0, 3));
      add_good(1, body.size());
    end
    body.delete(); put_realistic(30); add_good(0, body.size());
    run("long chunk and line wrap", 2000000);
  endtask

  task automatic report_rates();
    real out_rate;
    real seq_rate;
    real lit_rate;
    out_rate = real'(stat_out_bytes) / real'(stat_cycles);
    seq_rate = real'(stat_seqs) / real'(stat_cycles);
    lit_rate = real'(stat_lit_bytes) / real'(stat_cycles);
    $display("  %0d cycles: %.3f output bytes, %.3f commands, %.3f sequences, %.3f literal bytes a cycle, %0d cycles without a command",
             stat_cycles, out_rate, real'(stat_commands) / real'(stat_cycles), seq_rate, lit_rate, stat_starved);
    $display("  parser: %0d sequences in %0d working cycles, %.3f cycles a sequence, %0d cycles waiting for room or input",
             stat_pushed, stat_busy_cycles, real'(stat_busy_cycles) / real'(stat_pushed), stat_room_stall);
    $display("  short pieces inside chunks: %0d, words from three records or more: %0d of %0d",
             stat_short_pieces, stat_split_words, stat_words);
    $display("  cycles inside a chunk without a command: %0d", stat_dry);
  endtask

  task automatic scenario_throughput(string name, bit realistic, int budget);
    clear_scenario();
    set_full_rate();
    budget_min = budget;
    budget_max = budget;
    budget_cap = budget > 16 ? budget : 16;
    for (int i = 0; i < 24; i++) begin
      body.delete();
      if (realistic) begin
        put_realistic(250);
      end else begin
        put_mixed(120);
      end
      add_good(i % 2, body.size());
    end
    run(name, 2000000);
    report_rates();
  endtask

  // Workload mix with lines that arrive 9 to 13 cycles after the take, as
  // from dispatch
  task automatic scenario_workload(string name, int budget, int cap, int chunks);
    clear_scenario();
    set_full_rate();
    fill_pipelined  = 1'b1;
    fill_cycles_min = 8;
    fill_cycles_max = 12;
    budget_min      = budget;
    budget_max      = budget;
    budget_cap      = cap;
    for (int i = 0; i < chunks; i++) begin
      body.delete();
      put_workload(64 * $urandom_range(8, 64));
      add_good(i % 2, body.size());
    end
    run(name, 2000000);
    report_rates();
  endtask

  // Workload mix from a fixed seed, so that every parser sees the same
  // chunks, against a consumer of 8 bytes a cycle
  task automatic scenario_starvation();
    void'($urandom(20261224));
    scenario_workload("starvation, workload", 8, 16, 64);
  endtask

  initial begin
    errors = 0;
    cycle  = 0;
    passed = 0;
    failed = 0;
    rst_n  = 1'b0;
    set_stress();
    line_data = '0;

    scenario_header_errors();
    scenario_truncation();
    scenario_offsets();
    scenario_boundaries();
    scenario_mixed("two streams, short chunks", 300, 6);
    scenario_mixed("two streams, long chunks", 60, 200);
    scenario_long();
    scenario_throughput("throughput, realistic", 1'b1, 8);
    scenario_throughput("throughput, all shapes", 1'b0, 8);
    scenario_throughput("parser rate, realistic", 1'b1, 64);
    scenario_workload("throughput, workload", 8, 16, 24);
    scenario_workload("parser rate, workload", 64, 64, 24);
    scenario_starvation();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("dce_parser_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
