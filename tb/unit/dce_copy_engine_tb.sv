// =============================================================================
// dce_copy_engine_tb.sv
// Unit testbench of the copy engine with a byte-level reference
// =============================================================================

`timescale 1ns / 1ps

module dce_copy_engine_tb;

  import dce_pkg::*;

  localparam int R = RECENT_BYTES;

  localparam int KIND_START = 0;
  localparam int KIND_SEQ   = 1;
  localparam int KIND_END   = 2;

  // ---------------------------------------------------------------------------
  // Clock, reset and unit
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n;

  always #0.5 clk = ~clk;

  logic                 cmd_valid;
  logic                 cmd_ready;
  logic [1:0]           cmd_kind;
  logic                 cmd_stream;
  logic [DEST_BITS-1:0] cmd_dest;
  logic [16:0]          cmd_decomp_len;
  logic                 cmd_hist_reset;
  logic [16:0]          cmd_lit_len;
  logic [16:0]          cmd_match_len;
  logic [12:0]          cmd_offset;
  logic [3:0]           cmd_error;
  logic [4:0]           lit_count;
  logic [16*8-1:0]      lit_data;
  logic [3:0]           lit_pop;
  logic                 out_valid;
  logic                 out_ready;
  logic [63:0]          out_data;
  logic [3:0]           out_bytes;
  logic                 out_first;
  logic                 out_stream;
  logic [DEST_BITS-1:0] out_dest;
  logic [16:0]          out_decomp_len;
  logic                 end_valid;
  logic                 end_stream;
  logic [3:0]           end_error;
  logic [DEST_BITS-1:0] end_dest;
  logic                 end_empty;
  logic                 idle;

  dce_copy_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_kind       (cmd_kind),
    .cmd_stream     (cmd_stream),
    .cmd_dest       (cmd_dest),
    .cmd_decomp_len (cmd_decomp_len),
    .cmd_hist_reset (cmd_hist_reset),
    .cmd_lit_len    (cmd_lit_len),
    .cmd_match_len  (cmd_match_len),
    .cmd_offset     (cmd_offset),
    .cmd_error      (cmd_error),
    .lit_count      (lit_count),
    .lit_data       (lit_data),
    .lit_pop        (lit_pop),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_bytes      (out_bytes),
    .out_first      (out_first),
    .out_stream     (out_stream),
    .out_dest       (out_dest),
    .out_decomp_len (out_decomp_len),
    .end_valid      (end_valid),
    .end_stream     (end_stream),
    .end_error      (end_error),
    .end_dest       (end_dest),
    .end_empty      (end_empty),
    .idle           (idle)
  );

  // ---------------------------------------------------------------------------
  // Command and literal queues
  // ---------------------------------------------------------------------------

  int          q_kind   [$];
  int          q_stream [$];
  longint      q_dest   [$];
  int          q_len    [$];
  int          q_reset  [$];
  int          q_lit    [$];
  int          q_match  [$];
  int          q_offset [$];
  int          q_error  [$];
  logic [7:0]  lit_queue[$];

  // Traffic shaping, in percent
  int cmd_gap_pct   = 0;
  int lit_short_pct = 0;
  int ready_low_pct = 0;
  int lit_shown     = 0;

  task automatic push_cmd(int kind, int stream, longint dest, int len, int reset,
                          int lit, int match, int offset, int error);
    q_kind.push_back(kind);
    q_stream.push_back(stream);
    q_dest.push_back(dest);
    q_len.push_back(len);
    q_reset.push_back(reset);
    q_lit.push_back(lit);
    q_match.push_back(match);
    q_offset.push_back(offset);
    q_error.push_back(error);
  endtask

  // Inputs change on the falling edge
  always @(negedge clk) begin
    int shown;
    cmd_valid = (q_kind.size() != 0) && ($urandom_range(99) >= cmd_gap_pct);
    if (q_kind.size() != 0) begin
      cmd_kind       = 2'(q_kind[0]);
      cmd_stream     = 1'(q_stream[0]);
      cmd_dest       = DEST_BITS'(q_dest[0]);
      cmd_decomp_len = 17'(q_len[0]);
      cmd_hist_reset = 1'(q_reset[0]);
      cmd_lit_len    = 17'(q_lit[0]);
      cmd_match_len  = 17'(q_match[0]);
      cmd_offset     = 13'(q_offset[0]);
      cmd_error      = 4'(q_error[0]);
    end
    // A slow queue may hold back new bytes, but never hides a byte shown
    shown = (lit_queue.size() < 16) ? lit_queue.size() : 16;
    if (lit_short_pct != 0 && $urandom_range(99) < lit_short_pct) begin
      shown = $urandom_range(shown, lit_shown);
    end
    lit_shown = shown;
    lit_count = 5'(shown);
    lit_data  = '0;
    for (int i = 0; i < 16; i++) begin
      if (i < lit_queue.size()) begin
        lit_data[8*i +: 8] = lit_queue[i];
      end
    end
    out_ready = ($urandom_range(99) >= ready_low_pct);
  end

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (cmd_valid && cmd_ready) begin
        void'(q_kind.pop_front());
        void'(q_stream.pop_front());
        void'(q_dest.pop_front());
        void'(q_len.pop_front());
        void'(q_reset.pop_front());
        void'(q_lit.pop_front());
        void'(q_match.pop_front());
        void'(q_offset.pop_front());
        void'(q_error.pop_front());
      end
      if (int'(lit_pop) > int'(lit_count)) begin
        $error("lit_pop %0d above lit_count %0d", lit_pop, lit_count);
      end
      for (int i = 0; i < int'(lit_pop); i++) begin
        void'(lit_queue.pop_front());
      end
      lit_shown = lit_shown - int'(lit_pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Reference model
  // ---------------------------------------------------------------------------

  // Output of each stream since reset (trimmed) and its valid history
  logic [7:0] stream_out [2][$];
  int         valid_hist [2];

  // Expected chunks in command order
  int         exp_stream [$];
  longint     exp_dest   [$];
  int         exp_len    [$];
  int         exp_error  [$];
  int         exp_count  [$];
  logic [7:0] exp_bytes  [$];

  // Sequences of the chunk being built
  int         seq_lit   [$];
  int         seq_match [$];
  int         seq_offset[$];
  logic [7:0] seq_bytes [$];

  int chunks_sent = 0;

  task automatic model_reset();
    for (int s = 0; s < 2; s++) begin
      stream_out[s].delete();
      valid_hist[s] = 0;
    end
  endtask

  task automatic add_seq(int lit, int match, int offset);
    seq_lit.push_back(lit);
    seq_match.push_back(match);
    seq_offset.push_back(offset);
    for (int i = 0; i < lit; i++) begin
      seq_bytes.push_back(8'($urandom));
    end
  endtask

  function automatic int seq_total();
    int total;
    total = 0;
    foreach (seq_lit[k]) begin
      total += seq_lit[k] + seq_match[k];
    end
    return total;
  endfunction

  // Emits one chunk of the built sequences. A length below 0 takes the total.
  task automatic emit_chunk(int stream, int len, int reset, int parser_error);
    logic [7:0] out [$];
    int         error;
    int         lit_at;
    longint     dest;
    int         start_len;

    if (len < 0) begin
      len = seq_total();
    end
    dest = longint'($urandom) & 64'h00FF_FFFF;
    push_cmd(KIND_START, stream, dest, len, reset, 0, 0, 0, 0);
    if (reset != 0) begin
      valid_hist[stream] = 0;
    end

    start_len = stream_out[stream].size();
    error     = 0;
    lit_at    = 0;
    foreach (seq_lit[k]) begin
      int room;
      push_cmd(KIND_SEQ, stream, 0, 0, 0, seq_lit[k], seq_match[k], seq_offset[k], 0);
      for (int i = 0; i < seq_lit[k]; i++) begin
        lit_queue.push_back(seq_bytes[lit_at + i]);
      end
      if (error == 0) begin
        room = len - out.size();
        if (seq_lit[k] > room) begin
          for (int i = 0; i < room; i++) begin
            out.push_back(seq_bytes[lit_at + i]);
          end
          error = 12;
        end else begin
          for (int i = 0; i < seq_lit[k]; i++) begin
            out.push_back(seq_bytes[lit_at + i]);
          end
          if (seq_match[k] != 0) begin
            int hist;
            hist = valid_hist[stream] + out.size();
            if (hist > 4096) begin
              hist = 4096;
            end
            if (seq_offset[k] > hist) begin
              error = 9;
            end else begin
              room = len - out.size();
              for (int i = 0; i < seq_match[k] && i < room; i++) begin
                int back;
                back = seq_offset[k] - out.size();
                if (back > 0) begin
                  out.push_back(stream_out[stream][stream_out[stream].size() - back]);
                end else begin
                  out.push_back(out[out.size() - seq_offset[k]]);
                end
              end
              if (seq_match[k] > room) begin
                error = 12;
              end
            end
          end
        end
      end
      lit_at += seq_lit[k];
    end
    if (error == 0) begin
      if (parser_error != 0) begin
        error = parser_error;
      end else if (out.size() < len) begin
        error = 13;
      end
    end
    push_cmd(KIND_END, stream, 0, 0, 0, 0, 0, 0, parser_error);

    exp_stream.push_back(stream);
    exp_dest.push_back(dest);
    exp_len.push_back(len);
    exp_error.push_back(error);
    exp_count.push_back(out.size());
    foreach (out[i]) begin
      exp_bytes.push_back(out[i]);
      stream_out[stream].push_back(out[i]);
    end
    while (stream_out[stream].size() > 8192) begin
      void'(stream_out[stream].pop_front());
    end
    if (error != 0) begin
      valid_hist[stream] = 0;
    end else begin
      valid_hist[stream] += out.size();
      if (valid_hist[stream] > 4096) begin
        valid_hist[stream] = 4096;
      end
    end
    if (start_len < 0) begin
      $error("model");
    end

    seq_lit.delete();
    seq_match.delete();
    seq_offset.delete();
    seq_bytes.delete();
    chunks_sent++;
  endtask

  // ---------------------------------------------------------------------------
  // Output check
  // ---------------------------------------------------------------------------

  int chunks_done   = 0;
  int errors        = 0;
  int words_seen    = 0;
  int chunk_bytes   = 0;
  int chunk_words   = 0;

  always @(posedge clk) begin
    if (rst_n && out_valid && out_ready) begin
      int expect_bytes;
      words_seen++;
      if (exp_count.size() == 0) begin
        $error("word with no chunk expected");
        errors++;
      end else begin
        expect_bytes = exp_count[0] - chunk_bytes;
        if (expect_bytes > 8) begin
          expect_bytes = 8;
        end
        if (int'(out_bytes) != expect_bytes) begin
          $error("chunk %0d word %0d: out_bytes %0d, expected %0d", chunks_done, chunk_words, out_bytes, expect_bytes);
          errors++;
        end
        if (out_first != (chunk_words == 0)) begin
          $error("chunk %0d word %0d: out_first %0d", chunks_done, chunk_words, out_first);
          errors++;
        end
        if (out_first && (out_stream != 1'(exp_stream[0]) || out_dest != DEST_BITS'(exp_dest[0])
                          || int'(out_decomp_len) != exp_len[0])) begin
          $error("chunk %0d: first word stream, destination or length wrong", chunks_done);
          errors++;
        end
        for (int i = 0; i < expect_bytes && i < int'(out_bytes); i++) begin
          if (out_data[8*i +: 8] != exp_bytes[i]) begin
            $error("chunk %0d word %0d byte %0d: 0x%02h, expected 0x%02h (cycle %0d)",
                   chunks_done, chunk_words, i, out_data[8*i +: 8], exp_bytes[i], cycle);
            errors++;
          end
        end
        for (int i = 0; i < expect_bytes; i++) begin
          void'(exp_bytes.pop_front());
        end
        chunk_bytes += expect_bytes;
        chunk_words++;
      end
    end

    if (rst_n && end_valid) begin
      if (exp_count.size() == 0) begin
        $error("end with no chunk expected");
        errors++;
      end else begin
        if (chunk_bytes != exp_count[0]) begin
          $error("chunk %0d: end after %0d bytes, expected %0d", chunks_done, chunk_bytes, exp_count[0]);
          errors++;
        end
        if (int'(end_error) != exp_error[0] || end_stream != 1'(exp_stream[0])
            || end_dest != DEST_BITS'(exp_dest[0]) || end_empty != (exp_count[0] == 0)) begin
          $error("chunk %0d: end error %0d stream %0d empty %0d, expected %0d %0d %0d",
                 chunks_done, end_error, end_stream, end_empty, exp_error[0], exp_stream[0],
                 exp_count[0] == 0);
          errors++;
        end
        void'(exp_stream.pop_front());
        void'(exp_dest.pop_front());
        void'(exp_len.pop_front());
        void'(exp_error.pop_front());
        void'(exp_count.pop_front());
        chunks_done++;
        chunk_bytes = 0;
        chunk_words = 0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // History read check and stall counters
  // ---------------------------------------------------------------------------

  // A read must never hit a word whose write is still queued
  int read_stalls  = 0;
  int plan_stalls  = 0;
  int forced_writes = 0;
  int end_passes    = 0;
  int plan_no_record  = 0;
  int plan_no_literal = 0;

  always @(posedge clk) begin
    if (rst_n && dut.advance) begin
      for (int m = 0; m < 4; m++) begin
        if (dut.u_history.read_macro[m]) begin
          if (dut.u_history.write_valid && dut.u_history.write_macro == 2'(m)
              && dut.u_history.write_addr == dut.u_history.read_addr[m]) begin
            $error("stale read: macro %0d address %0d while its word waits to be written", m,
                   dut.u_history.read_addr[m]);
            errors++;
          end
          for (int a = 0; a < dut.u_history.DEPTH; a++) begin
            if (dut.u_history.queue_valid[a] && dut.u_history.queue_macro[a] == 2'(m)
                && dut.u_history.queue_addr[a] == dut.u_history.read_addr[m]) begin
              $error("stale read: macro %0d address %0d while its word is queued", m,
                     dut.u_history.read_addr[m]);
              errors++;
            end
          end
        end
      end
      if (dut.sel_valid && !dut.sel_done) begin
        read_stalls++;
      end
      if (dut.u_history.forced) begin
        forced_writes++;
      end
      if (dut.pass_valid && dut.pass_ready && !dut.pass_final) begin
        plan_stalls++;
      end
      if (dut.pass_valid && dut.pass_ready && dut.pass_stop == 4'd0) begin
        end_passes++;
      end
      if ((!dut.pass_valid || dut.pass_ready) && !dut.u_plan.fire) begin
        if (!dut.u_plan.work) begin
          plan_no_record++;
        end else if (!dut.u_plan.lit_ok) begin
          plan_no_literal++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Traffic generators
  // ---------------------------------------------------------------------------

  function automatic int pick_offset(int stream, int lit_so_far, int low, int high);
    int hist;
    hist = valid_hist[stream] + lit_so_far;
    if (hist > 4096) begin
      hist = 4096;
    end
    if (hist < low) begin
      return 0;
    end
    if (high > hist) begin
      high = hist;
    end
    return $urandom_range(high, low);
  endfunction

  // Random chunk: nseq sequences with literals and matches in the given ranges
  task automatic random_chunk(int stream, int nseq, int lit_low, int lit_high,
                              int match_low, int match_high, int off_low, int off_high);
    int bytes;
    bytes = 0;
    for (int k = 0; k < nseq; k++) begin
      int lit;
      int match;
      int offset;
      lit    = $urandom_range(lit_high, lit_low);
      match  = $urandom_range(match_high, match_low);
      offset = pick_offset(stream, bytes + lit, off_low, off_high);
      if (offset == 0) begin
        offset = pick_offset(stream, bytes + lit, 1, off_high);
      end
      if (offset == 0) begin
        match = 0;
      end
      add_seq(lit, match, offset);
      bytes += lit + match;
    end
    add_seq($urandom_range(8), 0, 0);
    emit_chunk(stream, -1, 0, 0);
  endtask

  // Literal-only chunks that move a stream to a byte position
  task automatic fill_stream(int stream, int bytes);
    while (bytes > 0) begin
      int n;
      n = (bytes > 1024) ? 1024 : bytes;
      add_seq(n, 0, 0);
      emit_chunk(stream, -1, 0, 0);
      bytes -= n;
    end
  endtask

  // Chunk shaped like the top-level workload: literal runs mostly 0 to 15,
  // matches 4 to 64, half of them at offsets above 64
  task automatic shaped_chunk(int stream, int target);
    int bytes;
    bytes = 0;
    while (bytes < target) begin
      int pick;
      int lit;
      int match;
      int offset;
      pick = $urandom_range(93);
      if (pick < 30) begin
        lit = 0;
      end else if (pick < 90) begin
        lit = $urandom_range(15, 1);
      end else begin
        lit = $urandom_range(120, 16);
      end
      match = ($urandom_range(84) < 80) ? $urandom_range(32, 4) : $urandom_range(64, 33);
      pick  = $urandom_range(99);
      if (pick < 10) begin
        offset = pick_offset(stream, bytes + lit, 1, 7);
      end else if (pick < 50) begin
        offset = pick_offset(stream, bytes + lit, 8, 64);
      end else begin
        offset = pick_offset(stream, bytes + lit, 65, 4096);
      end
      if (offset == 0) begin
        offset = pick_offset(stream, bytes + lit, 1, 4096);
      end
      if (offset == 0) begin
        match = 0;
      end
      add_seq(lit, match, offset);
      bytes += lit + match;
    end
    add_seq($urandom_range(15), 0, 0);
    emit_chunk(stream, -1, 0, 0);
  endtask

  int last_read_stalls   = 0;
  int last_forced_writes = 0;

  task automatic wait_done(string name);
    int limit;
    limit = 0;
    while ((chunks_done != chunks_sent || !idle || q_kind.size() != 0) && limit < 2000000) begin
      @(posedge clk);
      limit++;
    end
    if (limit >= 2000000) begin
      $error("%s: timeout with %0d of %0d chunks", name, chunks_done, chunks_sent);
      errors++;
    end
    if (lit_queue.size() != 0) begin
      $error("%s: %0d literal bytes left", name, lit_queue.size());
      errors++;
    end
    $display("TEST %-36s chunks %5d  read stalls %5d  forced writes %5d  errors %0d", name,
             chunks_done, read_stalls - last_read_stalls, forced_writes - last_forced_writes, errors);
    last_read_stalls   = read_stalls;
    last_forced_writes = forced_writes;
  endtask

  task automatic do_reset();
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    model_reset();
    q_kind.delete();
    q_stream.delete();
    q_dest.delete();
    q_len.delete();
    q_reset.delete();
    q_lit.delete();
    q_match.delete();
    q_offset.delete();
    q_error.delete();
    lit_queue.delete();
    lit_shown = 0;
    exp_stream.delete();
    exp_dest.delete();
    exp_len.delete();
    exp_error.delete();
    exp_count.delete();
    exp_bytes.delete();
    chunks_sent = 0;
    chunks_done = 0;
    chunk_bytes = 0;
    chunk_words = 0;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  task automatic test_short_offsets();
    for (int s = 0; s < 2; s++) begin
      for (int d = 1; d <= 8; d++) begin
        for (int lead = 0; lead < 8; lead++) begin
          add_seq(d + lead, 4 + $urandom_range(20), d);
          add_seq($urandom_range(3), 4 + $urandom_range(12), d);
          add_seq(0, 4 + $urandom_range(12), $urandom_range(d, 1));
          add_seq(2, 0, 0);
          emit_chunk(s, -1, 0, 0);
        end
      end
    end
    wait_done("short offsets 1..8");
  endtask

  task automatic test_depth_offsets();
    for (int s = 0; s < 2; s++) begin
      fill_stream(s, 200);
    end
    for (int d = R - 1; d <= R + 8; d++) begin
      for (int lead = 0; lead < 8; lead++) begin
        for (int s = 0; s < 2; s++) begin
          // After a long literal run
          add_seq(64 + lead, 4 + $urandom_range(28), d);
          // After history reads
          add_seq(0, 16, 300 + $urandom_range(200));
          add_seq(0, 4 + $urandom_range(28), d);
          add_seq($urandom_range(2), 12, d);
          add_seq(1, 0, 0);
          emit_chunk(s, -1, 0, 0);
        end
      end
    end
    wait_done("offsets R-1..R+8");
  endtask

  task automatic test_far_offsets();
    fill_stream(0, 4200);
    for (int k = 0; k < 40; k++) begin
      add_seq($urandom_range(3), 4 + $urandom_range(28), 4096);
      add_seq(0, 4 + $urandom_range(28), 4096 - $urandom_range(8));
      add_seq(0, 8, 4089 + $urandom_range(7));
      add_seq(1, 0, 0);
      emit_chunk(0, -1, 0, 0);
    end
    wait_done("offset 4096");
  endtask

  // A queued write must win its macro before its deadline
  task automatic test_write_deadline();
    fill_stream(0, 8000);
    add_seq(8, 0, 0);
    for (int w = 1001; w <= 1006; w++) begin
      int back;
      back = 8 + ((w - 8) % 4);
      add_seq(0, 8, 8 * back);
    end
    add_seq(0, 8, 56);
    add_seq(0, 16, 56);
    add_seq(4, 0, 0);
    emit_chunk(0, -1, 0, 0);
    wait_done("write deadline");
  endtask

  // The same pattern with the stream one byte short of word alignment, where
  // the last read comes in the first cycle that the bound allows
  task automatic test_write_deadline_unaligned();
    int pos;
    fill_stream(0, 7999);
    add_seq(8, 0, 0);
    for (int k = 1; k < R / 8; k++) begin
      int source;
      pos    = 7999 + 8 * k;
      source = (pos - R - 8) / 8;
      while (source % 4 != 3) begin
        source--;
      end
      add_seq(0, 8, pos - 8 * source);
    end
    add_seq(0, 8, R + 1);
    add_seq(0, 8, R + 2);
    add_seq(3, 0, 0);
    emit_chunk(0, -1, 0, 0);
    wait_done("write deadline, unaligned");
  endtask

  // One word needs two words of one macro
  task automatic test_macro_conflict();
    fill_stream(0, 8000);
    add_seq(0, 12, 1600);
    add_seq(0, 12, 8012 - 5608);
    add_seq(8, 0, 0);
    emit_chunk(0, -1, 0, 0);
    wait_done("two reads in one macro");
  endtask

  task automatic test_chunk_ends();
    for (int len = 1; len <= 40; len++) begin
      for (int s = 0; s < 2; s++) begin
        int lit;
        lit = (len < 8) ? len : $urandom_range(len, 1);
        if (lit < len && valid_hist[s] + lit >= 1) begin
          add_seq(lit, len - lit, pick_offset(s, lit, 1, 64));
        end else begin
          add_seq(len, 0, 0);
        end
        emit_chunk(s, -1, 0, 0);
      end
    end
    // Linked chunks that open with short and register offsets
    for (int k = 0; k < 200; k++) begin
      int s;
      s = k % 2;
      add_seq(0, 4 + $urandom_range(20), pick_offset(s, 0, 1, 64));
      add_seq($urandom_range(9), 0, 0);
      emit_chunk(s, -1, 0, 0);
    end
    wait_done("chunk ends and alternation");
  endtask

  task automatic test_history_reset();
    fill_stream(0, 500);
    fill_stream(1, 500);
    add_seq(5, 8, 4);
    add_seq(0, 8, 100);
    emit_chunk(0, -1, 1, 0);
    add_seq(2, 8, 300);
    emit_chunk(1, -1, 1, 0);
    add_seq(3, 8, 11);
    add_seq(0, 6, 20);
    emit_chunk(0, -1, 0, 0);
    wait_done("history reset");
  endtask

  task automatic test_errors();
    fill_stream(0, 300);
    fill_stream(1, 300);
    // 9: offset beyond valid history, the literals are written
    add_seq(4, 8, 3);
    add_seq(3, 8, 2000);
    add_seq(5, 4, 1);
    emit_chunk(0, -1, 0, 0);
    // History is now 0, so even offset 1 fails after no literal
    add_seq(0, 4, 1);
    emit_chunk(0, 4, 0, 0);
    // 12 in literals, with literals to skip and discarded sequences
    add_seq(10, 6, 3);
    add_seq(30, 5, 2);
    add_seq(20, 0, 0);
    emit_chunk(1, 33, 0, 0);
    // 12 in a match
    add_seq(3, 4, 3);
    add_seq(2, 40, 5);
    add_seq(9, 0, 0);
    emit_chunk(1, 30, 0, 0);
    // 13
    add_seq(6, 0, 0);
    emit_chunk(0, 20, 0, 0);
    // Parser codes pass through
    add_seq(6, 5, 3);
    emit_chunk(0, 11, 0, 8);
    add_seq(6, 0, 0);
    emit_chunk(1, 6, 0, 10);
    add_seq(2, 4, 1);
    emit_chunk(0, 6, 0, 11);
    // Own code wins over the parser's
    add_seq(2, 40, 1);
    emit_chunk(1, 10, 0, 10);
    // Empty chunks
    emit_chunk(0, 5, 0, 0);
    add_seq(0, 5, 4000);
    emit_chunk(1, 5, 0, 0);
    emit_chunk(1, 7, 0, 10);
    // Error exactly at a word boundary, then a good chunk
    add_seq(16, 0, 0);
    emit_chunk(0, 16, 0, 10);
    add_seq(8, 8, 8);
    emit_chunk(0, -1, 0, 0);
    for (int k = 0; k < 100; k++) begin
      int s;
      s = $urandom_range(1);
      random_chunk(s, $urandom_range(6), 0, 12, 4, 20, 1, 300);
      if ($urandom_range(3) == 0) begin
        add_seq($urandom_range(20), 4 + $urandom_range(10), 1 + $urandom_range(600));
        emit_chunk(s, $urandom_range(40, 1), 0, ($urandom_range(2) == 0) ? 10 : 0);
      end
    end
    wait_done("errors 9, 12, 13 and parser codes");
  endtask

  task automatic test_random(string name, int chunks, int lit_high, int match_low,
                             int match_high, int off_low, int off_high);
    for (int k = 0; k < chunks; k++) begin
      int s;
      s = ($urandom_range(3) == 0) ? 1 - (k % 2) : (k % 2);
      if ($urandom_range(30) == 0) begin
        add_seq($urandom_range(20), 4 + $urandom_range(20), 1 + $urandom_range(30));
        emit_chunk(s, -1, 1, 0);
      end else begin
        random_chunk(s, $urandom_range(40, 1), 0, lit_high, match_low, match_high, off_low, off_high);
      end
    end
    wait_done(name);
  endtask

  // Sustained traffic, stall count over the whole run. Shape 0 is
  // history-heavy, shape 1 follows the top-level workload.
  task automatic measure(string name, int chunks, int off_low, int shape);
    int start_cycle;
    int start_words;
    int start_reads;
    int start_forced;
    int start_plan;
    int start_end;
    int start_record;
    int start_literal;
    int cycles;
    int words;
    fill_stream(0, 4200);
    fill_stream(1, 4200);
    wait_done("measure fill");
    for (int k = 0; k < chunks; k++) begin
      if (shape == 0) begin
        random_chunk(k % 2, 60, 0, 8, 4, 32, off_low, 4096);
      end else begin
        shaped_chunk(k % 2, 64 * $urandom_range(64, 8));
      end
    end
    start_cycle  = cycle;
    start_words  = words_seen;
    start_reads  = read_stalls;
    start_forced = forced_writes;
    start_plan   = plan_stalls;
    start_end     = end_passes;
    start_record  = plan_no_record;
    start_literal = plan_no_literal;
    wait_done(name);
    cycles = cycle - start_cycle;
    words  = words_seen - start_words;
    $display("STALLS %s: %0d words in %0d cycles, %0d cycles without a word (%0.2f%%)", name,
             words, cycles, cycles - words, 100.0 * (cycles - words) / cycles);
    $display("STALLS %s: %0d read stalls, %0d words built in two passes, %0d forced writes", name,
             read_stalls - start_reads, plan_stalls - start_plan, forced_writes - start_forced);
    $display("STALLS %s: %0d chunk ends without bytes, planner waits %0d for a record and %0d for literals",
             name, end_passes - start_end, plan_no_record - start_record, plan_no_literal - start_literal);
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    cmd_valid = 1'b0;
    out_ready = 1'b1;
    lit_count = 5'd0;
    lit_data  = '0;
    $display("RECENT_BYTES %0d", R);

    do_reset();
    test_short_offsets();
    test_depth_offsets();
    test_far_offsets();
    test_chunk_ends();
    test_history_reset();
    test_errors();

    do_reset();
    test_write_deadline();
    do_reset();
    test_write_deadline_unaligned();
    do_reset();
    test_macro_conflict();

    do_reset();
    test_random("random, near offsets", 200, 12, 4, 24, 1, 80);
    test_random("random, all offsets", 200, 12, 4, 40, 1, 4096);

    cmd_gap_pct   = 30;
    lit_short_pct = 20;
    ready_low_pct = 30;
    test_random("random with back-pressure", 200, 12, 4, 40, 1, 4096);
    test_errors();
    cmd_gap_pct   = 0;
    lit_short_pct = 0;
    ready_low_pct = 0;

    do_reset();
    measure("history-heavy", 60, 41, 0);
    do_reset();
    measure("workload-shaped", 40, 1, 1);

    if (errors == 0) begin
      $display("PASS dce_copy_engine_tb");
    end else begin
      $error("FAIL dce_copy_engine_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
