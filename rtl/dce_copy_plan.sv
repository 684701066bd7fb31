// =============================================================================
// dce_copy_plan.sv
// Word planner: sequence records into byte segments
// =============================================================================

module dce_copy_plan
  import dce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 advance,

  // Records from the command check
  input  logic [1:0]           rec_valid,
  input  logic [1:0]           rec_end,
  input  logic [1:0]           rec_first,
  input  logic [1:0]           rec_stream,
  input  logic [16:0]          rec_lit        [2],
  input  logic [16:0]          rec_skip       [2],
  input  logic [16:0]          rec_match      [2],
  input  logic [3:0]           rec_lit_short  [2],
  input  logic [3:0]           rec_match_short[2],
  input  logic [12:0]          rec_offset     [2],
  input  logic [3:0]           rec_error      [2],
  input  logic [1:0]           rec_empty,
  output logic [1:0]           rec_pop,

  // Literal queue head
  input  logic [4:0]           lit_count,
  input  logic [16*8-1:0]      lit_data,
  output logic [3:0]           lit_pop,

  // Pass to the select stage
  output logic                 pass_valid,
  input  logic                 pass_ready,
  output logic                 pass_stream,
  output logic [11:0]          pass_pos,
  output logic [5:0]           pass_slot,
  output logic [3:0]           pass_fill,
  output logic [3:0]           pass_x_start,
  output logic [3:0]           pass_x_stop,
  output logic [3:0]           pass_y_start,
  output logic [3:0]           pass_stop,
  output logic [63:0]          pass_lit,
  output logic [12:0]          pass_x_offset,
  output logic [11:0]          pass_x_source,
  output logic                 pass_x_continue,
  output logic [12:0]          pass_y_offset,
  output logic [11:0]          pass_y_source,
  output logic                 pass_final,
  output logic                 pass_first,
  output logic                 pass_end,
  output logic [3:0]           pass_end_error,
  output logic                 pass_end_empty,

  output logic                 busy
);

  // ---------------------------------------------------------------------------
  // Current record and chunk
  // ---------------------------------------------------------------------------

  logic                 cur_valid;
  logic [16:0]          cur_lit;
  logic [16:0]          cur_skip;
  logic [16:0]          cur_match;
  logic [3:0]           cur_lit_short;
  logic [3:0]           cur_skip_short;
  logic [3:0]           cur_match_short;
  logic [12:0]          cur_offset;
  logic                 cur_started;

  logic                 chunk_active;
  logic                 chunk_stream;
  logic                 chunk_first_word;

  logic [2:0]           fill;
  logic [11:0]          stream_pos [2];
  logic [5:0]           stream_slot [2];

  function automatic logic [3:0] short_len(input logic [16:0] value);
    short_len = (value > 17'd15) ? 4'd15 : value[3:0];
  endfunction

  function automatic logic [3:0] min4(input logic [3:0] a, input logic [3:0] b);
    min4 = (a < b) ? a : b;
  endfunction

  // ---------------------------------------------------------------------------
  // Segments of this pass
  // ---------------------------------------------------------------------------

  logic        start_chunk;
  logic        word_stream;
  logic [11:0] word_pos;
  logic [5:0]  word_slot;
  logic [6:0]  next_slot;
  logic [3:0]  space;

  logic [3:0]  a_lit;
  logic        a_lit_fit;
  logic [3:0]  a_skip;
  logic        a_skip_fit;
  logic [3:0]  a_match;
  logic        a_match_fit;
  logic        a_done;
  logic        a_skipping;
  logic [3:0]  x_start;
  logic [3:0]  x_stop;

  logic        b_take;
  logic        b_is_end;
  logic [3:0]  b_space;
  logic [3:0]  b_lit;
  logic        b_lit_fit;
  logic [3:0]  b_match;
  logic        b_done;
  logic        c_take;
  logic [3:0]  y_start;
  logic [3:0]  stop;

  logic        chunk_end;
  logic        final_word;
  logic [3:0]  lit_need;
  logic        lit_ok;
  logic        work;
  logic        fire;
  logic        send;

  assign start_chunk = !chunk_active & rec_valid[0];
  assign word_stream = chunk_active ? chunk_stream : rec_stream[0];
  assign word_pos    = stream_pos[word_stream];
  assign word_slot   = stream_slot[word_stream];
  assign space       = 4'd8 - {1'b0, fill};

  // Rest of the current record
  assign a_lit       = cur_valid ? min4(cur_lit_short, space) : 4'd0;
  assign a_lit_fit   = !cur_valid | (cur_lit_short <= space);
  assign a_skipping  = cur_valid & a_lit_fit & (cur_skip != 17'd0);
  assign a_skip      = a_skipping ? min4(cur_skip_short, 4'd8 - a_lit) : 4'd0;
  assign a_skip_fit  = !a_skipping | (cur_skip_short <= 4'd8 - a_lit);
  assign a_match     = (cur_valid & a_lit_fit & !a_skipping) ? min4(cur_match_short, space - a_lit) : 4'd0;
  assign a_match_fit = a_skipping | (cur_match_short <= space - a_lit);
  assign a_done      = !cur_valid | (a_lit_fit & a_skip_fit & a_match_fit);
  assign x_start     = {1'b0, fill} + a_lit;
  assign x_stop      = x_start + a_match;

  // One new record a pass, none while literals are skipped
  assign b_take    = a_done & !a_skipping & rec_valid[0] & (chunk_active ? !rec_first[0] : 1'b1);
  assign b_is_end  = rec_end[0];
  assign b_space   = 4'd8 - x_stop;
  assign b_lit     = (b_take & !b_is_end) ? min4(rec_lit_short[0], b_space) : 4'd0;
  assign b_lit_fit = (rec_lit_short[0] <= b_space);
  assign b_match   = (b_take & !b_is_end & b_lit_fit & (rec_skip[0] == 17'd0))
                   ? min4(rec_match_short[0], b_space - b_lit) : 4'd0;
  assign b_done    = b_lit_fit & (rec_skip[0] == 17'd0) & (rec_match_short[0] <= b_space - b_lit);
  assign y_start   = x_stop + b_lit;
  assign stop      = y_start + b_match;

  // A chunk's END record may follow its last sequence in the same pass
  assign c_take     = b_take & !b_is_end & b_done & rec_valid[1] & rec_end[1];
  assign chunk_end  = (b_take & b_is_end) | c_take;
  assign final_word = (stop == 4'd8) | chunk_end;

  // Register slot of the next word, modulo RECENT_BYTES
  always_comb begin
    next_slot = {1'b0, word_slot} + {3'd0, stop};
    if (next_slot >= 7'(RECENT_BYTES)) begin
      next_slot = next_slot - 7'(RECENT_BYTES);
    end
  end

  // ---------------------------------------------------------------------------
  // Literals
  // ---------------------------------------------------------------------------

  // Literals are popped one cycle after use, from a register, because the
  // queue head needs its pop count early in the cycle. Bytes used in the last
  // cycle still stand at the head, so the view starts behind them.
  logic [4:0]  lit_avail;
  logic [7:0]  lit_view [8];

  assign lit_avail = lit_count - {1'b0, lit_pop};

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [3:0] at;
      at          = 4'(j) + lit_pop;
      lit_view[j] = lit_data[8*at +: 8];
    end
  end

  assign lit_need = a_lit + a_skip + b_lit;
  assign lit_ok   = ({1'b0, lit_need} <= lit_avail);
  assign work     = cur_valid | b_take;
  assign fire     = advance & work & lit_ok & (!pass_valid | pass_ready);
  assign send     = (stop != {1'b0, fill}) | chunk_end;

  assign rec_pop = fire ? ({1'b0, b_take} + {1'b0, c_take}) : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lit_pop <= 4'd0;
    end else begin
      lit_pop <= fire ? lit_need : 4'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Literal capture
  // ---------------------------------------------------------------------------

  logic [63:0] lit_bytes;

  always_comb begin
    lit_bytes = 64'd0;
    for (int i = 0; i < 8; i++) begin
      logic [3:0] index;
      index = 4'd0;
      if (4'(i) >= {1'b0, fill} && 4'(i) < x_start) begin
        index = 4'(i) - {1'b0, fill};
      end else begin
        index = 4'(i) - x_stop + a_lit;
      end
      lit_bytes[8*i +: 8] = lit_view[index[2:0]];
    end
  end

  // ---------------------------------------------------------------------------
  // Pass register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
    end else if (advance & (!pass_valid | pass_ready)) begin
      pass_valid <= fire & send;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      pass_stream     <= word_stream;
      pass_pos        <= word_pos;
      pass_slot       <= word_slot;
      pass_fill       <= {1'b0, fill};
      pass_x_start    <= x_start;
      pass_x_stop     <= x_stop;
      pass_y_start    <= y_start;
      pass_stop       <= stop;
      pass_lit        <= lit_bytes;
      pass_x_offset   <= cur_offset;
      pass_x_source   <= word_pos - cur_offset[11:0];
      pass_x_continue <= cur_started;
      pass_y_offset   <= rec_offset[0];
      pass_y_source   <= word_pos - rec_offset[0][11:0];
      pass_final      <= final_word;
      pass_first      <= start_chunk | chunk_first_word;
      pass_end        <= chunk_end;
      pass_end_error  <= c_take ? rec_error[1] : rec_error[0];
      pass_end_empty  <= c_take ? rec_empty[1] : rec_empty[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Record and chunk state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid        <= 1'b0;
      cur_lit          <= 17'd0;
      cur_skip         <= 17'd0;
      cur_match        <= 17'd0;
      cur_lit_short    <= 4'd0;
      cur_skip_short   <= 4'd0;
      cur_match_short  <= 4'd0;
      cur_offset       <= 13'd0;
      cur_started      <= 1'b0;
      chunk_active     <= 1'b0;
      chunk_stream     <= 1'b0;
      chunk_first_word <= 1'b0;
      fill             <= 3'd0;
      stream_pos[0]    <= 12'd0;
      stream_pos[1]    <= 12'd0;
      stream_slot[0]   <= 6'd0;
      stream_slot[1]   <= 6'd0;
    end else if (fire) begin
      if (b_take & !b_is_end & !b_done) begin
        cur_valid       <= 1'b1;
        cur_lit         <= rec_lit[0] - {13'd0, b_lit};
        cur_skip        <= rec_skip[0];
        cur_match       <= rec_match[0] - {13'd0, b_match};
        cur_lit_short   <= short_len(rec_lit[0] - {13'd0, b_lit});
        cur_skip_short  <= short_len(rec_skip[0]);
        cur_match_short <= short_len(rec_match[0] - {13'd0, b_match});
        cur_offset      <= rec_offset[0];
        cur_started     <= (b_match != 4'd0);
      end else if (a_done) begin
        cur_valid   <= 1'b0;
        cur_started <= 1'b0;
      end else begin
        cur_lit         <= cur_lit - {13'd0, a_lit};
        cur_skip        <= cur_skip - {13'd0, a_skip};
        cur_match       <= cur_match - {13'd0, a_match};
        cur_lit_short   <= short_len(cur_lit - {13'd0, a_lit});
        cur_skip_short  <= short_len(cur_skip - {13'd0, a_skip});
        cur_match_short <= short_len(cur_match - {13'd0, a_match});
        cur_started     <= cur_started | (a_match != 4'd0);
      end

      if (start_chunk) begin
        chunk_active     <= 1'b1;
        chunk_stream     <= rec_stream[0];
        chunk_first_word <= 1'b1;
      end
      if (chunk_end) begin
        chunk_active <= 1'b0;
      end
      if (final_word & (stop != 4'd0)) begin
        chunk_first_word <= 1'b0;
      end

      fill <= final_word ? 3'd0 : stop[2:0];
      if (final_word) begin
        stream_pos[word_stream]  <= word_pos + {8'd0, stop};
        stream_slot[word_stream] <= next_slot[5:0];
      end
    end
  end

  assign busy = cur_valid | chunk_active | (fill != 3'd0);

endmodule
