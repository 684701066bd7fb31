// =============================================================================
// dce_parser.sv
// Chunk header and LZ4 sequence parser of a channel's two streams
// =============================================================================

module dce_parser
  import dce_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Lines from the input buffer
  input  logic [1:0]              line_valid,
  input  logic [1:0][LINE_BITS-1:0] line_data,
  output logic [1:0]              line_take,

  // Command queue head, popped by the copy engine
  output logic                    cmd_valid,
  input  logic                    cmd_ready,
  output logic [1:0]              cmd_kind,
  output logic                    cmd_stream,
  output logic [DEST_BITS-1:0]    cmd_dest,
  output logic [16:0]             cmd_decomp_len,
  output logic                    cmd_hist_reset,
  output logic [16:0]             cmd_lit_len,
  output logic [16:0]             cmd_match_len,
  output logic [12:0]             cmd_offset,
  output logic [3:0]              cmd_error,

  // Literal queue head, popped by the copy engine
  output logic [4:0]              lit_count,
  output logic [16*8-1:0]         lit_data,
  input  logic [3:0]              lit_pop,

  // Header errors, restart and status
  output logic                    hdr_error_valid,
  output logic                    hdr_error_stream,
  output logic [3:0]              hdr_error_code,
  input  logic [1:0]              restart,
  input  logic [PTR_BITS-1:0]     restart_line,
  output logic [1:0]              stopped,
  output logic [1:0][PTR_BITS-1:0] line_number,
  output logic [1:0]              busy,

  output logic                    idle
);

  // ---------------------------------------------------------------------------
  // Sizes, command kinds and states
  // ---------------------------------------------------------------------------

  localparam int CMD_DEPTH  = 8;
  localparam int LIT_DEPTH  = 64;
  localparam int VIEW_BYTES = 17;
  localparam int ENTRY_BITS = 79;

  typedef enum logic [3:0] {
    ST_HEAD,
    ST_TOKEN,
    ST_LIT,
    ST_LEXT,
    ST_LSUM,
    ST_MEXT,
    ST_END,
    ST_DISCARD,
    ST_HELD
  } state_t;

  function automatic logic [16:0] saturate(input logic [17:0] value);
    return value[17] ? 17'(LEN_MAX) : value[16:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  state_t                   state;
  logic                     stream;
  logic [LINE_BITS-1:0]     cur_line;
  logic [5:0]               pos;
  logic [16:0]              remaining;
  logic [16:0]              lit_left;
  logic [3:0]               match_nibble;
  logic [15:0]              match_offset;
  logic [4:0]               held_lits;
  logic                     match_cut;
  logic [3:0]               end_code;

  logic [16:0]              ext_total;
  logic                     ext_pending;
  logic [4:0]               ext_count;
  logic [7:0]               ext_byte;

  logic [1:0][PTR_BITS-1:0] line_count;
  logic [1:0][PTR_BITS-1:0] resume_line;
  logic [1:0]               skipping;
  logic [1:0]               stopped_q;
  logic [1:0]               busy_q;

  logic                     stage_cmd_valid;
  logic                     stage_cmd_hold;
  logic                     stage_cmd_ext;
  logic [ENTRY_BITS-1:0]    stage_cmd_entry;
  logic                     queue_cmd_valid;
  logic [ENTRY_BITS-1:0]    queue_cmd_entry;
  logic [4:0]               stage_lit_count;
  logic [16*8-1:0]          stage_lit_data;
  logic                     offset_error;

  // ---------------------------------------------------------------------------
  // Queue room
  // ---------------------------------------------------------------------------

  // Room counts the entries and bytes held in the write stages, so a step
  // decided now always finds its space when it arrives.
  logic [3:0] cmd_queue_count;
  logic [6:0] lit_queue_count;
  logic [3:0] cmd_used;
  logic [6:0] lit_used;
  logic [6:0] lit_space;
  logic       cmd_room;

  assign cmd_used  = cmd_queue_count + 4'(stage_cmd_valid) + 4'(queue_cmd_valid);
  assign lit_used  = lit_queue_count + 7'(stage_lit_count);
  assign lit_space = 7'(LIT_DEPTH) - lit_used;
  assign cmd_room  = cmd_used < 4'(CMD_DEPTH);

  // ---------------------------------------------------------------------------
  // Chunk start
  // ---------------------------------------------------------------------------

  logic [1:0]           line_ready;
  logic [LINE_BITS-1:0] head_line;
  logic [1:0]           head_ready;
  logic                 head_any;
  logic                 head_pick;
  logic [3:0]           head_code;
  logic                 head_hist;
  logic [16:0]          head_comp_len;
  logic [16:0]          head_decomp_len;
  logic [DEST_BITS-1:0] head_dest;

  // line_take leaves a register to keep it off the step logic. The line was
  // copied one cycle before the pulse, so its stream's line_valid is ignored
  // while the pulse is out.
  assign line_ready = line_valid & ~line_take;

  assign head_ready = line_ready & ~stopped_q & ~skipping;
  assign head_any   = head_ready != 2'b00;
  assign head_pick  = head_ready == 2'b11 ? !stream : head_ready[1];

  // Both lines are checked, and the pick selects the results
  logic [1:0][3:0]           line_code;
  logic [1:0]                line_hist;
  logic [1:0][16:0]          line_comp_len;
  logic [1:0][16:0]          line_decomp_len;
  logic [1:0][DEST_BITS-1:0] line_dest;

  dce_parser_header u_header0 (
    .line       (line_data[0]),
    .error_code (line_code[0]),
    .hist_reset (line_hist[0]),
    .comp_len   (line_comp_len[0]),
    .decomp_len (line_decomp_len[0]),
    .dest       (line_dest[0])
  );

  dce_parser_header u_header1 (
    .line       (line_data[1]),
    .error_code (line_code[1]),
    .hist_reset (line_hist[1]),
    .comp_len   (line_comp_len[1]),
    .decomp_len (line_decomp_len[1]),
    .dest       (line_dest[1])
  );

  assign head_code       = line_code[head_pick];
  assign head_hist       = line_hist[head_pick];
  assign head_comp_len   = line_comp_len[head_pick];
  assign head_decomp_len = line_decomp_len[head_pick];
  assign head_dest       = line_dest[head_pick];
  assign head_line       = line_data[head_pick];

  // ---------------------------------------------------------------------------
  // Byte window
  // ---------------------------------------------------------------------------

  logic                         next_ready;
  logic [LINE_BITS-1:0]         stream_line;
  logic [2*LINE_BYTES-1:0][7:0] window;
  logic [VIEW_BYTES-1:0][7:0]   view;
  logic [7:0]                   token;
  logic [6:0]                   line_rest;
  logic                         end_in_line;
  logic                         window_open;
  logic [4:0]                   window_limit;

  assign stream_line = line_data[stream];
  assign next_ready  = line_ready[stream];
  assign window      = {stream_line, cur_line};
  assign token       = view[0];

  // Log shifter, one stage per bit of pos, widest shift first
  logic [VIEW_BYTES+31:0][7:0] shift_32;
  logic [VIEW_BYTES+15:0][7:0] shift_16;
  logic [VIEW_BYTES+7:0][7:0]  shift_8;
  logic [VIEW_BYTES+3:0][7:0]  shift_4;
  logic [VIEW_BYTES+1:0][7:0]  shift_2;

  always_comb begin
    for (int i = 0; i < VIEW_BYTES + 32; i++) begin
      shift_32[i] = pos[5] ? window[i+32] : window[i];
    end
    for (int i = 0; i < VIEW_BYTES + 16; i++) begin
      shift_16[i] = pos[4] ? shift_32[i+16] : shift_32[i];
    end
    for (int i = 0; i < VIEW_BYTES + 8; i++) begin
      shift_8[i] = pos[3] ? shift_16[i+8] : shift_16[i];
    end
    for (int i = 0; i < VIEW_BYTES + 4; i++) begin
      shift_4[i] = pos[2] ? shift_8[i+4] : shift_8[i];
    end
    for (int i = 0; i < VIEW_BYTES + 2; i++) begin
      shift_2[i] = pos[1] ? shift_4[i+2] : shift_4[i];
    end
    for (int i = 0; i < VIEW_BYTES; i++) begin
      view[i] = pos[0] ? shift_2[i+1] : shift_2[i];
    end
  end

  assign line_rest   = 7'd64 - 7'(pos);
  assign end_in_line = remaining <= 17'(line_rest);
  assign window_open = next_ready || end_in_line;

  // Without the next line a step stops one byte short of the line end, so
  // that it never has to take a line that has not arrived.
  always_comb begin
    if (window_open || line_rest > 7'd16) begin
      window_limit = 5'd16;
    end else begin
      window_limit = 5'(line_rest - 7'd1);
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence step
  // ---------------------------------------------------------------------------

  // A sequence step consumes the token (in ST_TOKEN), the literals, the
  // offset and, unless the body ends, nothing more. It is taken when its
  // literal count is at most 14 after a token or 15 in ST_LIT.
  logic        is_token;
  logic [4:0]  seq_lits;
  logic        seq_short;
  logic [3:0]  seq_nibble;
  logic [3:0]  seq_lead;
  logic        seq_ending;
  logic [4:0]  seq_avail;
  logic [5:0]  seq_sum;
  logic        seq_window_ok;
  logic        seq_space_ok;
  logic        seq_take;
  logic        seq_has_offset;
  logic        seq_match;
  logic        seq_cut;
  logic [4:0]  seq_push_lits;
  logic [3:0]  seq_end_code;
  logic [15:0][15:0] pair_value;
  logic [15:0] pair_bad;
  logic        offset_bad;
  logic [15:0] offset_value;

  assign is_token   = state == ST_TOKEN;
  assign seq_lits   = is_token ? {1'b0, token[7:4]} : lit_left[4:0];
  assign seq_short  = is_token ? token[7:4] <= 4'd14 : lit_left <= 17'd15;
  assign seq_nibble = is_token ? token[3:0] : match_nibble;
  assign seq_lead   = seq_lits[3:0] + 4'(is_token);
  assign seq_avail  = remaining[4:0] - 5'(is_token);

  // Position after a step for every literal count, selected like the bounds
  logic [15:0][5:0] token_pos;
  logic [15:0][5:0] lit_pos;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      token_pos[k] = pos + 6'(k + 3);
      lit_pos[k]   = pos + 6'(k + 2);
    end
  end

  assign seq_sum = is_token ? token_pos[token[7:4]] : lit_pos[lit_left[3:0]];

  // Body end, window and room for every literal count are found from
  // registers alone, and the count, which comes late from the token, only
  // selects among them
  logic [15:0] token_ends;
  logic [15:0] token_fits;
  logic [15:0] token_takes;
  logic [15:0] lit_ends;
  logic [15:0] lit_fits;
  logic [15:0] lit_takes;
  logic [15:0] lit_room;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      logic token_cross;
      logic lit_cross;
      token_cross    = 7'(pos) + 7'(k + 3) >= 7'd64;
      lit_cross      = 7'(pos) + 7'(k + 2) >= 7'd64;
      token_ends[k]  = remaining <= 17'(k + 3);
      lit_ends[k]    = remaining <= 17'(k + 2);
      token_fits[k]  = token_ends[k] ? window_open : (!token_cross || next_ready);
      lit_fits[k]    = lit_ends[k] ? window_open : (!lit_cross || next_ready);
      token_takes[k] = token_ends[k] ? !end_in_line : token_cross;
      lit_takes[k]   = lit_ends[k] ? !end_in_line : lit_cross;
      lit_room[k]    = lit_space >= 7'(k);
    end
  end

  assign seq_ending    = is_token ? token_ends[token[7:4]] : lit_ends[lit_left[3:0]];
  assign seq_window_ok = is_token ? token_fits[token[7:4]] : lit_fits[lit_left[3:0]];
  assign seq_take      = is_token ? token_takes[token[7:4]] : lit_takes[lit_left[3:0]];
  assign seq_space_ok  = cmd_room && (is_token ? lit_room[token[7:4]] : lit_room[lit_left[3:0]]);

  // Remaining bytes after the step, with the late literal count only in the
  // low five bits
  logic [16:0] seq_base;
  logic [11:0] seq_base_high_less;
  logic [5:0]  seq_rest_low;
  logic [16:0] seq_rest;

  assign seq_base           = remaining - 17'd2 - 17'(is_token);
  assign seq_base_high_less = seq_base[16:5] - 12'd1;
  assign seq_rest_low       = {1'b0, seq_base[4:0]} - {1'b0, seq_lits};
  assign seq_rest           = {seq_rest_low[5] ? seq_base_high_less : seq_base[16:5], seq_rest_low[4:0]};


  // Body end inside the step
  always_comb begin
    seq_has_offset = 1'b1;
    seq_cut        = 1'b0;
    seq_push_lits  = seq_lits;
    seq_end_code   = ERR_NONE;
    if (seq_ending) begin
      if (seq_avail < seq_lits) begin
        seq_has_offset = 1'b0;
        seq_push_lits  = seq_avail;
        seq_end_code   = ERR_OVERRUN;
      end else if (seq_avail == seq_lits) begin
        seq_has_offset = 1'b0;
        seq_end_code   = ERR_NONE;
      end else if (seq_avail == seq_lits + 5'd1) begin
        seq_has_offset = 1'b0;
        seq_end_code   = ERR_OVERRUN;
      end else if (seq_nibble == 4'd15) begin
        seq_cut        = 1'b1;
        seq_end_code   = ERR_OVERRUN;
      end else begin
        seq_end_code   = ERR_LAST_MATCH;
      end
    end
  end

  assign seq_match = seq_has_offset && seq_nibble != 4'd15;

  // Offset and its range for every byte pair, selected by the literal count.
  // A step that reads an offset has at most 15 bytes ahead of it, so the
  // select keeps four bits and never reaches past the end of the view.
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      pair_value[k] = {view[k+1], view[k]};
      pair_bad[k]   = pair_value[k] == 16'd0 || pair_value[k] > 16'(MAX_OFFSET);
    end
  end

  assign offset_bad   = pair_bad[seq_lead];
  assign offset_value = pair_value[seq_lead];

  // ---------------------------------------------------------------------------
  // Token-only, literal split and extension steps
  // ---------------------------------------------------------------------------

  logic       token_take;
  logic       token_window_ok;
  logic [4:0] split_bytes;
  logic       split_ending;
  logic [5:0] split_sum;
  logic       split_take;
  logic [4:0] ext_limit;
  logic       ext_found;
  logic [4:0] ext_consumed;
  logic [4:0] ext_run;
  logic [7:0] ext_last;
  logic [5:0] ext_sum;
  logic       ext_limit_take;
  logic       ext_take;
  logic [12:0] ext_increment;
  logic [16:0] ext_final;

  assign token_take      = pos == 6'd63 && remaining != 17'd1;
  assign token_window_ok = !token_take || next_ready;

  // A run of 15 to 269 literals has one extension byte, which the token step
  // reads too when the body goes on after it
  logic single_ok;
  logic single_take;

  assign single_take = pos >= 6'd62;
  assign single_ok   = token[7:4] == 4'd15 && view[1] != 8'hFF && remaining > 17'd2 && (!single_take || next_ready);

  // A split waits for room for all of its bytes rather than pushing fewer,
  // because a piece under 8 bytes would cost the copy engine a cycle
  logic [4:0]  split_lits;
  logic [4:0]  split_body;
  logic [4:0]  split_first;
  logic        split_room;
  logic        split_ok;
  logic [3:0]  tail_need;
  logic        split_full;
  logic [5:0]  lit_spare;

  // The copy engine builds a word from at most two records, so a piece
  // inside the body carries at least 8 literals and waits for the next line
  // rather than push fewer. It also leaves 4 - nibble literals to the match
  // when the match is under 8 bytes, so that the last piece has 8 bytes.
  // Before a match extension it leaves 8, so that the last piece goes out
  // at once instead of waiting in the queue for the match length.
  always_comb begin
    if (match_nibble == 4'd15) begin
      tail_need = 4'd8;
    end else if (match_nibble < 4'd4) begin
      tail_need = 4'd4 - match_nibble;
    end else begin
      tail_need = 4'd0;
    end
  end

  assign lit_spare = {1'b0, lit_left[4:0]} - 6'(tail_need);

  // A long run pushes 8 bytes when 16 have no room, which keeps the literal
  // queue full and the parser further ahead of the copy engine
  assign split_full = lit_space >= 7'd16;

  always_comb begin
    if (lit_left[16:5] != 12'd0 || (!lit_spare[5] && lit_spare[4])) begin
      split_lits = split_full ? 5'd16 : 5'd8;
    end else if (lit_spare[5]) begin
      split_lits = 5'd0;
    end else begin
      split_lits = lit_spare[4:0];
    end
  end

  assign split_body  = remaining < 17'd16 ? remaining[4:0] : 5'd16;
  assign split_first = split_lits < split_body ? split_lits : split_body;
  assign split_bytes = split_first < window_limit ? split_first : window_limit;
  assign split_room  = lit_space >= 7'(split_bytes);

  // Both tests read the terms of the minimum rather than its result, which
  // keeps them off the minimum's path
  assign split_ending = remaining <= 17'(split_lits) && remaining <= 17'(window_limit);
  assign split_ok     = (split_lits >= 5'd8 && remaining >= 17'd8 && window_limit >= 5'd8) || split_ending;

  // Line take after a step of c bytes, for every c, from registers alone
  logic [16:0] take_after;

  always_comb begin
    for (int c = 0; c <= 16; c++) begin
      logic [6:0] step_end;
      step_end      = 7'(pos) + 7'(c);
      take_after[c] = step_end > 7'd64 || (step_end == 7'd64 && remaining != 17'(c));
    end
  end

  // A step takes 16 bytes at most, so bit 4 of its length stands for 16
  // alone. Selecting on it keeps the read inside the 17 entries.
  logic [15:0] take_below;

  assign take_below   = take_after[15:0];
  assign split_sum    = pos + 6'(split_bytes);
  assign split_take   = split_bytes[4] ? take_after[16] : take_below[split_bytes[3:0]];

  assign ext_limit = remaining < 17'(window_limit) ? remaining[4:0] : window_limit;

  logic [15:0] ext_first;

  dce_parser_extension u_extension (
    .bytes     (view[15:0]),
    .limit     (ext_limit),
    .found     (ext_found),
    .first     (ext_first),
    .consumed  (ext_consumed),
    .run_count (ext_run),
    .last_byte (ext_last)
  );

  // The one-hot stop selects its take, so no add waits for the scan
  logic [5:0] ext_stop_pos;

  always_comb begin
    ext_stop_pos = 6'd0;
    for (int i = 0; i < 16; i++) begin
      if (ext_first[i]) begin
        ext_stop_pos = ext_stop_pos | (pos + 6'(i + 1));
      end
    end
  end

  assign ext_sum        = ext_found ? ext_stop_pos : pos + 6'(ext_limit);
  assign ext_limit_take = ext_limit[4] ? take_after[16] : take_below[ext_limit[3:0]];
  assign ext_take       = ext_found ? (ext_first & take_after[16:1]) != 16'd0 : ext_limit_take;

  // 255 * count + byte, added one cycle after the scan. The sum starts at
  // the nibble's 15 or 19, so the last add gives the length itself.
  assign ext_increment = {ext_count, ext_byte} - 13'(ext_count);
  assign ext_final     = saturate(18'(ext_total) + 18'(ext_pending ? ext_increment : 13'd0));

  // ---------------------------------------------------------------------------
  // Step control
  // ---------------------------------------------------------------------------

  state_t          state_next;
  logic [5:0]      pos_next;
  logic [16:0]     remaining_next;
  logic [16:0]     lit_left_next;
  logic [3:0]      match_nibble_next;
  logic [15:0]     match_offset_next;
  logic [4:0]      held_lits_next;
  logic            match_cut_next;
  logic [3:0]      end_code_next;
  logic            take_cur;
  logic            cmd_push;
  logic            cmd_hold;
  logic            cmd_ext;
  logic [1:0]      push_kind;
  logic [75:0]     push_payload;
  logic [4:0]      lit_push;
  logic            lit_after_token;
  logic            ext_step;
  logic            ext_clear;
  logic [16:0]     ext_base;
  logic            offset_check;
  logic            head_start;
  logic            head_fail;
  logic            chunk_close;

  always_comb begin
    state_next        = state;
    pos_next          = pos;
    remaining_next    = remaining;
    lit_left_next     = lit_left;
    match_nibble_next = match_nibble;
    match_offset_next = match_offset;
    held_lits_next    = held_lits;
    match_cut_next    = match_cut;
    end_code_next     = end_code;
    take_cur          = 1'b0;
    cmd_push          = 1'b0;
    cmd_hold          = 1'b0;
    cmd_ext           = 1'b0;
    push_kind         = KIND_SEQ;
    push_payload      = '0;
    lit_push          = 5'd0;
    lit_after_token   = 1'b0;
    ext_step          = 1'b0;
    ext_clear         = 1'b0;
    ext_base          = 17'd19;
    offset_check      = 1'b0;
    head_start        = 1'b0;
    head_fail         = 1'b0;
    chunk_close       = 1'b0;

    // The previous step read an offset out of range. Its sequence leaves
    // the write stage without the match, and the step decided since then
    // is dropped.
    if (offset_error) begin
      state_next     = ST_END;
      end_code_next  = ERR_OFFSET_RANGE;
      match_cut_next = 1'b0;
    end else begin
      case (state)

        // Header on the line at the head of the chosen stream
        ST_HEAD: begin
          if (head_any && head_code != ERR_NONE) begin
            head_fail = 1'b1;
          end else if (head_any && cmd_room) begin
            head_start     = 1'b1;
            cmd_push       = 1'b1;
            push_kind      = KIND_START;
            push_payload   = {head_hist, head_decomp_len, head_dest};
            pos_next       = 6'(HEADER_BYTES);
            remaining_next = head_comp_len;
            state_next     = ST_TOKEN;
          end
        end

        // Whole sequence, token only, or a split literal run
        ST_TOKEN,
        ST_LIT: begin
          if (seq_short && seq_window_ok) begin
            if (seq_space_ok) begin
              lit_push        = seq_push_lits;
              lit_after_token = is_token;
              cmd_push        = seq_push_lits != 5'd0 || seq_match;
              push_payload    = {29'd0, offset_value[12:0], seq_match ? 17'(seq_nibble) + 17'd4 : 17'd0, 12'd0, seq_push_lits};
              offset_check    = seq_has_offset;
              take_cur = seq_take;
              if (seq_nibble == 4'd15) begin
                match_offset_next = offset_value;
              end
              if (seq_ending) begin
                remaining_next = 17'd0;
                state_next     = ST_END;
                end_code_next  = seq_end_code;
                match_cut_next = seq_cut;
              end else begin
                remaining_next = seq_rest;
                pos_next       = seq_sum;
                if (seq_nibble == 4'd15) begin
                  cmd_hold       = seq_push_lits < 5'd8;
                  held_lits_next = seq_push_lits < 5'd8 ? seq_push_lits : 5'd0;
                  ext_clear      = 1'b1;
                  state_next     = ST_MEXT;
                end else begin
                  state_next     = ST_TOKEN;
                end
              end
            end
          end else if (is_token) begin
            if (single_ok) begin
              pos_next          = pos + 6'd2;
              take_cur          = single_take;
              remaining_next    = remaining - 17'd2;
              match_nibble_next = token[3:0];
              lit_left_next     = 17'd15 + 17'(view[1]);
              state_next        = ST_LIT;
            end else if (token_window_ok) begin
              pos_next          = pos + 6'd1;
              take_cur          = token_take;
              remaining_next    = remaining - 17'd1;
              match_nibble_next = token[3:0];
              lit_left_next     = 17'(token[7:4]);
              if (token[7:4] == 4'd15) begin
                ext_clear  = 1'b1;
                ext_base   = 17'd15;
                state_next = ST_LEXT;
              end else begin
                state_next = ST_LIT;
              end
            end
          end else if (cmd_room && split_room && split_ok) begin
            lit_push      = split_bytes;
            cmd_push      = split_bytes != 5'd0;
            push_payload  = {59'd0, 12'd0, split_bytes};
            lit_left_next = lit_left - 17'(split_bytes);
            take_cur      = split_take;
            if (split_ending) begin
              remaining_next = 17'd0;
              state_next     = ST_END;
              end_code_next  = remaining == lit_left ? ERR_NONE : ERR_OVERRUN;
            end else begin
              remaining_next = remaining - 17'(split_bytes);
              pos_next       = split_sum;
            end
          end
        end

        // Length extension bytes
        ST_LEXT: begin
          ext_step       = 1'b1;
          remaining_next = remaining - 17'(ext_consumed);
          pos_next       = ext_sum;
          take_cur       = ext_take;
          if (ext_found) begin
            state_next = ST_LSUM;
          end else if (remaining == 17'(ext_consumed)) begin
            state_next    = ST_END;
            end_code_next = ERR_OVERRUN;
          end
        end

        ST_LSUM: begin
          lit_left_next = ext_final;
          state_next    = ST_LIT;
        end

        // The step that finds the last extension byte sends the match, and
        // the write stage adds its length one cycle after the scan. Every
        // step waits for command room, which keeps the scan off the stall.
        ST_MEXT: begin
          if (cmd_room) begin
            ext_step       = 1'b1;
            remaining_next = remaining - 17'(ext_consumed);
            pos_next       = ext_sum;
            take_cur       = ext_take;
            if (ext_found) begin
              cmd_push      = 1'b1;
              cmd_ext       = 1'b1;
              push_payload  = {29'd0, match_offset[12:0], 17'd0, 12'd0, held_lits};
              end_code_next = ERR_LAST_MATCH;
              state_next    = remaining == 17'(ext_consumed) ? ST_END : ST_TOKEN;
            end else if (remaining == 17'(ext_consumed)) begin
              state_next     = held_lits != 5'd0 ? ST_HELD : ST_END;
              end_code_next  = ERR_OVERRUN;
              match_cut_next = 1'b1;
            end
          end
        end

        // Literals of a match whose extension ran past the body
        ST_HELD: begin
          if (cmd_room) begin
            cmd_push     = 1'b1;
            push_payload = {59'd0, 12'd0, held_lits};
            state_next   = ST_END;
          end
        end

        // A match cut off by the body's end after its offset sends the
        // offset with END, because the check stage must report code 9 for it
        // ahead of the parser's code 10
        ST_END: begin
          if (cmd_room) begin
            cmd_push       = 1'b1;
            push_kind      = KIND_END;
            push_payload   = {29'd0, match_cut ? match_offset[12:0] : 13'd0, 30'd0, end_code};
            chunk_close    = 1'b1;
            match_cut_next = 1'b0;
            state_next     = remaining == 17'd0 ? ST_HEAD : ST_DISCARD;
          end
        end

        // Rest of an errored body, a line at a time
        ST_DISCARD: begin
          if (end_in_line) begin
            remaining_next = 17'd0;
            state_next     = ST_HEAD;
          end else if (next_ready) begin
            take_cur       = 1'b1;
            remaining_next = remaining - 17'(line_rest);
            pos_next       = 6'd0;
          end
        end

        default: begin
          state_next = ST_HEAD;
        end

      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Parse state update
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= ST_HEAD;
      stream       <= 1'b0;
      cur_line     <= '0;
      pos          <= 6'd0;
      remaining    <= 17'd0;
      lit_left     <= 17'd0;
      match_nibble <= 4'd0;
      match_offset <= 16'd0;
      held_lits    <= 5'd0;
      match_cut    <= 1'b0;
      end_code     <= ERR_NONE;
    end else begin
      state        <= state_next;
      pos          <= pos_next;
      remaining    <= remaining_next;
      lit_left     <= lit_left_next;
      match_nibble <= match_nibble_next;
      match_offset <= match_offset_next;
      held_lits    <= held_lits_next;
      match_cut    <= match_cut_next;
      end_code     <= end_code_next;
      if (head_start) begin
        stream <= head_pick;
      end
      if (head_start) begin
        cur_line <= head_line;
      end else if (take_cur) begin
        cur_line <= stream_line;
      end
    end
  end

  // Extension sum
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ext_total   <= 17'd0;
      ext_pending <= 1'b0;
      ext_count   <= 5'd0;
      ext_byte    <= 8'd0;
    end else begin
      if (ext_clear) begin
        ext_total <= ext_base;
      end else begin
        ext_total <= ext_final;
      end
      ext_pending <= ext_step;
      ext_count   <= ext_run;
      ext_byte    <= ext_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Streams: line counts, stop, restart and busy
  // ---------------------------------------------------------------------------

  logic [1:0] skip_take;
  logic [1:0] at_resume;
  logic [1:0] take_next;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      at_resume[j]  = line_count[j] == resume_line[j];
      skip_take[j]  = skipping[j] && line_ready[j] && !at_resume[j];
      take_next[j]  = skip_take[j]
                   || (head_start && head_pick == 1'(j))
                   || (take_cur && stream == 1'(j));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_take   <= 2'b00;
      line_count  <= '0;
      resume_line <= '0;
      skipping    <= 2'b00;
      stopped_q   <= 2'b00;
      busy_q      <= 2'b00;
    end else begin
      line_take <= take_next;
      for (int j = 0; j < 2; j++) begin
        if (take_next[j]) begin
          line_count[j] <= line_count[j] + 1'b1;
        end
        if (restart[j] && stopped_q[j]) begin
          stopped_q[j]   <= 1'b0;
          skipping[j]    <= 1'b1;
          resume_line[j] <= restart_line;
        end else if (skipping[j] && at_resume[j]) begin
          skipping[j] <= 1'b0;
        end else if (head_fail && head_pick == 1'(j)) begin
          stopped_q[j] <= 1'b1;
        end
        if (head_start && head_pick == 1'(j)) begin
          busy_q[j] <= 1'b1;
        end else if (chunk_close && stream == 1'(j)) begin
          busy_q[j] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_error_valid  <= 1'b0;
      hdr_error_stream <= 1'b0;
      hdr_error_code   <= ERR_NONE;
    end else begin
      hdr_error_valid  <= head_fail;
      hdr_error_stream <= head_pick;
      hdr_error_code   <= head_code;
    end
  end

  assign stopped     = stopped_q;
  assign busy        = busy_q;
  assign line_number = line_count;

  // ---------------------------------------------------------------------------
  // Write stage
  // ---------------------------------------------------------------------------

  logic [VIEW_BYTES-2:0][7:0] lit_bytes;
  logic                       stage_cmd_push;
  logic [ENTRY_BITS-1:0]      stage_cmd_final;

  always_comb begin
    for (int i = 0; i < VIEW_BYTES - 1; i++) begin
      lit_bytes[i] = lit_after_token ? view[i+1] : view[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_cmd_valid <= 1'b0;
      stage_cmd_hold  <= 1'b0;
      stage_cmd_ext   <= 1'b0;
      stage_cmd_entry <= '0;
      stage_lit_count <= 5'd0;
      stage_lit_data  <= '0;
      offset_error    <= 1'b0;
    end else begin
      stage_cmd_valid <= cmd_push;
      stage_cmd_hold  <= cmd_hold;
      stage_cmd_ext   <= cmd_ext;
      stage_cmd_entry <= {push_payload, head_start ? head_pick : stream, push_kind};
      stage_lit_count <= lit_push;
      stage_lit_data  <= lit_bytes;
      offset_error    <= offset_check && offset_bad;
    end
  end

  // A sequence with a bad offset keeps its literals and loses its match
  always_comb begin
    stage_cmd_final = stage_cmd_entry;
    if (offset_error) begin
      stage_cmd_final[36:20] = 17'd0;
    end else if (stage_cmd_ext) begin
      stage_cmd_final[36:20] = ext_final;
    end
  end

  // A sequence with a match extension and fewer than 8 literals holds its
  // command for the match length, so that no record is under 8 bytes. Its
  // literals go to the literal queue at once, and with a bad offset they go
  // out alone.
  assign stage_cmd_push = stage_cmd_valid && (offset_error ? stage_lit_count != 5'd0 : !stage_cmd_hold);

  // A command waits one more cycle, because its literals reach the head of
  // the literal queue one cycle after their write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_cmd_valid <= 1'b0;
      queue_cmd_entry <= '0;
    end else begin
      queue_cmd_valid <= stage_cmd_push;
      queue_cmd_entry <= stage_cmd_final;
    end
  end

  // ---------------------------------------------------------------------------
  // Queues
  // ---------------------------------------------------------------------------

  logic [ENTRY_BITS-1:0] head_entry;
  logic [75:0]           head_payload;

  dce_command_queue #(
    .DEPTH (CMD_DEPTH),
    .WIDTH (ENTRY_BITS)
  ) u_command_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (queue_cmd_valid),
    .push_entry (queue_cmd_entry),
    .pop        (cmd_valid && cmd_ready),
    .head_valid (cmd_valid),
    .head_entry (head_entry),
    .count      (cmd_queue_count)
  );

  dce_literal_queue u_literal_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push_count (stage_lit_count),
    .push_data  (stage_lit_data),
    .pop_count  (lit_pop),
    .head_count (lit_count),
    .head_data  (lit_data),
    .count      (lit_queue_count)
  );

  // Fields of one kind share the payload bits of the others
  assign head_payload   = head_entry[78:3];
  assign cmd_kind       = head_entry[1:0];
  assign cmd_stream     = head_entry[2];
  assign cmd_dest       = head_payload[57:0];
  assign cmd_decomp_len = head_payload[74:58];
  assign cmd_hist_reset = head_payload[75];
  assign cmd_lit_len    = head_payload[16:0];
  assign cmd_match_len  = head_payload[33:17];
  assign cmd_offset     = head_payload[46:34];
  assign cmd_error      = head_payload[3:0];

  // ---------------------------------------------------------------------------
  // Idle
  // ---------------------------------------------------------------------------

  assign idle = state == ST_HEAD
             && !head_any
             && (skipping & (line_ready | at_resume)) == 2'b00
             && line_take == 2'b00
             && cmd_used == 4'd0
             && lit_used == 7'd0
             && !offset_error;

endmodule
