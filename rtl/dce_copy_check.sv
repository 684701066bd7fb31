// =============================================================================
// dce_copy_check.sv
// Command checks and sequence records of the copy engine
// =============================================================================

module dce_copy_check
  import dce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Command queue head
  input  logic                 cmd_valid,
  output logic                 cmd_ready,
  input  logic [1:0]           cmd_kind,
  input  logic                 cmd_stream,
  input  logic [DEST_BITS-1:0] cmd_dest,
  input  logic [16:0]          cmd_decomp_len,
  input  logic                 cmd_hist_reset,
  input  logic [16:0]          cmd_lit_len,
  input  logic [16:0]          cmd_match_len,
  input  logic [12:0]          cmd_offset,
  input  logic [3:0]           cmd_error,

  // Two oldest records, entry 0 first
  output logic [1:0]           rec_valid,
  output logic [1:0]           rec_end,
  output logic [1:0]           rec_first,
  output logic [1:0]           rec_stream,
  output logic [16:0]          rec_lit        [2],
  output logic [16:0]          rec_skip       [2],
  output logic [16:0]          rec_match      [2],
  output logic [3:0]           rec_lit_short  [2],
  output logic [3:0]           rec_match_short[2],
  output logic [12:0]          rec_offset     [2],
  output logic [3:0]           rec_error      [2],
  output logic [1:0]           rec_empty,
  input  logic [1:0]           rec_pop,

  // Destination and length of the chunk at the output
  output logic [DEST_BITS-1:0] head_dest,
  output logic [16:0]          head_decomp_len,
  input  logic                 head_pop,

  output logic                 busy
);

  // ---------------------------------------------------------------------------
  // Chunk and stream state
  // ---------------------------------------------------------------------------

  logic                 chunk_open;
  logic                 start_pending;
  logic                 chunk_stream;
  logic [16:0]          chunk_len;
  logic [16:0]          chunk_room;
  logic [3:0]           chunk_error;
  logic [12:0]          valid_hist [2];

  localparam int DEPTH = 4;

  logic [2:0]           count;
  logic [2:0]           chunks;
  logic                 take;

  // A START pushes no record but needs a free chunk entry
  assign cmd_ready = (cmd_kind == KIND_START) ? (chunks != 3'd4) : (count != 3'd4);
  assign take      = cmd_valid & cmd_ready;

  // ---------------------------------------------------------------------------
  // Sequence check
  // ---------------------------------------------------------------------------

  logic [12:0] hist_now;
  logic [17:0] hist_after_lit;
  logic [18:0] hist_after_seq;
  logic        lit_over;
  logic        offset_bad;
  logic        match_over;
  logic [16:0] room_after_lit;

  logic [16:0] seq_lit;
  logic [16:0] seq_skip;
  logic [16:0] seq_match;
  logic [3:0]  seq_error;
  logic [16:0] seq_room;
  logic [12:0] seq_hist;

  assign hist_now       = valid_hist[chunk_stream];
  assign hist_after_lit = {5'd0, hist_now} + {1'b0, cmd_lit_len};
  assign hist_after_seq = {1'b0, hist_after_lit} + {2'd0, cmd_match_len};
  assign lit_over       = (cmd_lit_len > chunk_room);
  assign room_after_lit = chunk_room - cmd_lit_len;
  assign offset_bad     = (cmd_match_len != 17'd0) & ({5'd0, cmd_offset} > hist_after_lit);
  assign match_over     = (cmd_match_len > room_after_lit);

  always_comb begin
    seq_lit   = cmd_lit_len;
    seq_skip  = 17'd0;
    seq_match = cmd_match_len;
    seq_error = ERR_NONE;
    seq_room  = room_after_lit - cmd_match_len;
    seq_hist  = (hist_after_seq > 19'd4096) ? 13'd4096 : hist_after_seq[12:0];

    if (chunk_error != ERR_NONE) begin
      seq_lit   = 17'd0;
      seq_skip  = cmd_lit_len;
      seq_match = 17'd0;
      seq_error = chunk_error;
      seq_room  = chunk_room;
    end else if (lit_over) begin
      seq_lit   = chunk_room;
      seq_skip  = cmd_lit_len - chunk_room;
      seq_match = 17'd0;
      seq_error = ERR_OUT_LONG;
      seq_room  = 17'd0;
    end else if (offset_bad) begin
      seq_match = 17'd0;
      seq_error = ERR_OFFSET_HIST;
      seq_room  = room_after_lit;
    end else if (match_over) begin
      seq_match = room_after_lit;
      seq_error = ERR_OUT_LONG;
      seq_room  = 17'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // End code
  // ---------------------------------------------------------------------------

  logic [3:0] end_code;
  logic       end_offset_bad;

  // An END carries an offset only for a match that the body's end cut off.
  // Its offset was read before the cut, so code 9 goes ahead of the parser's
  // code.
  assign end_offset_bad = cmd_offset > hist_now;

  always_comb begin
    if (chunk_error != ERR_NONE) begin
      end_code = chunk_error;
    end else if (end_offset_bad) begin
      end_code = ERR_OFFSET_HIST;
    end else if (cmd_error != ERR_NONE) begin
      end_code = cmd_error;
    end else if (chunk_room != 17'd0) begin
      end_code = ERR_OUT_SHORT;
    end else begin
      end_code = ERR_NONE;
    end
  end

  // ---------------------------------------------------------------------------
  // New record
  // ---------------------------------------------------------------------------

  logic        push;
  logic        push_end;
  logic [16:0] push_lit;
  logic [16:0] push_skip;
  logic [16:0] push_match;
  logic [3:0]  push_error;
  logic        push_empty;

  function automatic logic [3:0] short_len(input logic [16:0] value);
    short_len = (value > 17'd15) ? 4'd15 : value[3:0];
  endfunction

  assign push       = take & (cmd_kind == KIND_SEQ | cmd_kind == KIND_END);
  assign push_end   = (cmd_kind == KIND_END);
  assign push_lit   = push_end ? 17'd0 : seq_lit;
  assign push_skip  = push_end ? 17'd0 : seq_skip;
  assign push_match = push_end ? 17'd0 : seq_match;
  assign push_error = push_end ? end_code : ERR_NONE;
  assign push_empty = (chunk_room == chunk_len);

  // ---------------------------------------------------------------------------
  // Record queue
  // ---------------------------------------------------------------------------

  logic        q_end         [DEPTH];
  logic        q_first       [DEPTH];
  logic        q_stream      [DEPTH];
  logic [16:0] q_lit         [DEPTH];
  logic [16:0] q_skip        [DEPTH];
  logic [16:0] q_match       [DEPTH];
  logic [3:0]  q_lit_short   [DEPTH];
  logic [3:0]  q_match_short [DEPTH];
  logic [12:0] q_offset      [DEPTH];
  logic [3:0]  q_error       [DEPTH];
  logic        q_empty       [DEPTH];

  logic [2:0] remain;
  logic [2:0] count_next;

  assign remain     = count - {1'b0, rec_pop};
  assign count_next = remain + {2'd0, push};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count     <= 3'd0;
      rec_valid <= 2'b00;
    end else begin
      count     <= count_next;
      rec_valid <= {count_next > 3'd1, count_next != 3'd0};
    end
  end

  // Entries move up by the number popped and the new record lands behind them
  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (push && 3'(k) == remain) begin
        q_end[k]         <= push_end;
        q_first[k]       <= start_pending;
        q_stream[k]      <= chunk_stream;
        q_lit[k]         <= push_lit;
        q_skip[k]        <= push_skip;
        q_match[k]       <= push_match;
        q_lit_short[k]   <= short_len(push_lit);
        q_match_short[k] <= short_len(push_match);
        q_offset[k]      <= cmd_offset;
        q_error[k]       <= push_error;
        q_empty[k]       <= push_empty;
      end else if (rec_pop != 2'd0 && k + int'(rec_pop) < DEPTH) begin
        q_end[k]         <= q_end[k + int'(rec_pop)];
        q_first[k]       <= q_first[k + int'(rec_pop)];
        q_stream[k]      <= q_stream[k + int'(rec_pop)];
        q_lit[k]         <= q_lit[k + int'(rec_pop)];
        q_skip[k]        <= q_skip[k + int'(rec_pop)];
        q_match[k]       <= q_match[k + int'(rec_pop)];
        q_lit_short[k]   <= q_lit_short[k + int'(rec_pop)];
        q_match_short[k] <= q_match_short[k + int'(rec_pop)];
        q_offset[k]      <= q_offset[k + int'(rec_pop)];
        q_error[k]       <= q_error[k + int'(rec_pop)];
        q_empty[k]       <= q_empty[k + int'(rec_pop)];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      rec_end[k]         = q_end[k];
      rec_first[k]       = q_first[k];
      rec_stream[k]      = q_stream[k];
      rec_lit[k]         = q_lit[k];
      rec_skip[k]        = q_skip[k];
      rec_match[k]       = q_match[k];
      rec_lit_short[k]   = q_lit_short[k];
      rec_match_short[k] = q_match_short[k];
      rec_offset[k]      = q_offset[k];
      rec_error[k]       = q_error[k];
      rec_empty[k]       = q_empty[k];
    end
  end

  // ---------------------------------------------------------------------------
  // Chunk destinations
  // ---------------------------------------------------------------------------

  // One entry per chunk from its START until its end leaves the engine
  logic [DEST_BITS-1:0] chunk_dest_ring [4];
  logic [16:0]          chunk_len_ring  [4];
  logic [1:0]           chunk_write;
  logic [1:0]           chunk_read;
  logic                 chunk_push;

  assign chunk_push = take & (cmd_kind == KIND_START);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunks      <= 3'd0;
      chunk_write <= 2'd0;
      chunk_read  <= 2'd0;
    end else begin
      chunks      <= chunks + {2'd0, chunk_push} - {2'd0, head_pop};
      chunk_write <= chunk_write + {1'b0, chunk_push};
      chunk_read  <= chunk_read + {1'b0, head_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_push) begin
      chunk_dest_ring[chunk_write] <= cmd_dest;
      chunk_len_ring[chunk_write]  <= cmd_decomp_len;
    end
  end

  assign head_dest       = chunk_dest_ring[chunk_read];
  assign head_decomp_len = chunk_len_ring[chunk_read];

  // ---------------------------------------------------------------------------
  // Chunk state update
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_open    <= 1'b0;
      start_pending <= 1'b0;
      chunk_stream  <= 1'b0;
      chunk_len     <= 17'd0;
      chunk_room    <= 17'd0;
      chunk_error   <= ERR_NONE;
      valid_hist[0] <= 13'd0;
      valid_hist[1] <= 13'd0;
    end else if (take) begin
      case (cmd_kind)
        KIND_START: begin
          chunk_open    <= 1'b1;
          start_pending <= 1'b1;
          chunk_stream  <= cmd_stream;
          chunk_len     <= cmd_decomp_len;
          chunk_room    <= cmd_decomp_len;
          chunk_error   <= ERR_NONE;
          if (cmd_hist_reset) begin
            valid_hist[cmd_stream] <= 13'd0;
          end
        end
        KIND_SEQ: begin
          start_pending              <= 1'b0;
          chunk_room                 <= seq_room;
          chunk_error                <= seq_error;
          valid_hist[chunk_stream]   <= seq_hist;
        end
        KIND_END: begin
          chunk_open    <= 1'b0;
          start_pending <= 1'b0;
          if (end_code != ERR_NONE) begin
            valid_hist[chunk_stream] <= 13'd0;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign busy = chunk_open | (count != 3'd0) | (chunks != 3'd0);

endmodule
