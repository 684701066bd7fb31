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
  output logic [DEST_BITS-1:0] rec_dest       [2],
  output logic [16:0]          rec_decomp_len [2],
  output logic [16:0]          rec_lit        [2],
  output logic [16:0]          rec_skip       [2],
  output logic [16:0]          rec_match      [2],
  output logic [3:0]           rec_lit_short  [2],
  output logic [3:0]           rec_match_short[2],
  output logic [12:0]          rec_offset     [2],
  output logic [3:0]           rec_error      [2],
  output logic [1:0]           rec_empty,
  input  logic [1:0]           rec_pop,

  output logic                 busy
);

  // ---------------------------------------------------------------------------
  // Chunk and stream state
  // ---------------------------------------------------------------------------

  logic                 chunk_open;
  logic                 start_pending;
  logic                 chunk_stream;
  logic [DEST_BITS-1:0] chunk_dest;
  logic [16:0]          chunk_len;
  logic [16:0]          chunk_room;
  logic [3:0]           chunk_error;
  logic [12:0]          valid_hist [2];

  logic [1:0]           count;
  logic                 take;

  // A START pushes no record, so it is taken even with the queue full
  assign cmd_ready = (count < 2'd2) | (cmd_kind == KIND_START);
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

  always_comb begin
    if (chunk_error != ERR_NONE) begin
      end_code = chunk_error;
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

  logic [1:0] remain;

  assign remain = count - rec_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count     <= 2'd0;
      rec_valid <= 2'b00;
    end else begin
      count        <= remain + {1'b0, push};
      rec_valid[0] <= (remain != 2'd0) | push;
      rec_valid[1] <= (remain == 2'd2) | ((remain == 2'd1) & push);
    end
  end

  always_ff @(posedge clk) begin
    // Only entry 1 moves up, when one record leaves and two were held
    if (rec_pop == 2'd1 && count == 2'd2) begin
      rec_end[0]         <= rec_end[1];
      rec_first[0]       <= rec_first[1];
      rec_stream[0]      <= rec_stream[1];
      rec_dest[0]        <= rec_dest[1];
      rec_decomp_len[0]  <= rec_decomp_len[1];
      rec_lit[0]         <= rec_lit[1];
      rec_skip[0]        <= rec_skip[1];
      rec_match[0]       <= rec_match[1];
      rec_lit_short[0]   <= rec_lit_short[1];
      rec_match_short[0] <= rec_match_short[1];
      rec_offset[0]      <= rec_offset[1];
      rec_error[0]       <= rec_error[1];
      rec_empty[0]       <= rec_empty[1];
    end
    for (int k = 0; k < 2; k++) begin
      if (push && 2'(k) == remain) begin
        rec_end[k]         <= push_end;
        rec_first[k]       <= start_pending;
        rec_stream[k]      <= chunk_stream;
        rec_dest[k]        <= chunk_dest;
        rec_decomp_len[k]  <= chunk_len;
        rec_lit[k]         <= push_lit;
        rec_skip[k]        <= push_skip;
        rec_match[k]       <= push_match;
        rec_lit_short[k]   <= short_len(push_lit);
        rec_match_short[k] <= short_len(push_match);
        rec_offset[k]      <= cmd_offset;
        rec_error[k]       <= push_error;
        rec_empty[k]       <= push_empty;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Chunk state update
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_open    <= 1'b0;
      start_pending <= 1'b0;
      chunk_stream  <= 1'b0;
      chunk_dest    <= '0;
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
          chunk_dest    <= cmd_dest;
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

  assign busy = chunk_open | (count != 2'd0);

endmodule
