// =============================================================================
// dce_copy_select.sv
// Byte source selects and history reads of each pass
// =============================================================================

module dce_copy_select
  import dce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 advance,

  // Pass from the planner
  input  logic                 pass_valid,
  output logic                 pass_ready,
  input  logic                 pass_stream,
  input  logic [11:0]          pass_pos,
  input  logic [5:0]           pass_slot,
  input  logic [3:0]           pass_fill,
  input  logic [3:0]           pass_x_start,
  input  logic [3:0]           pass_x_stop,
  input  logic [3:0]           pass_y_start,
  input  logic [3:0]           pass_stop,
  input  logic [63:0]          pass_lit,
  input  logic [12:0]          pass_x_offset,
  input  logic [11:0]          pass_x_source,
  input  logic                 pass_x_continue,
  input  logic [12:0]          pass_y_offset,
  input  logic [11:0]          pass_y_source,
  input  logic                 pass_final,
  input  logic                 pass_first,
  input  logic                 pass_end,
  input  logic [3:0]           pass_end_error,
  input  logic                 pass_end_empty,

  // Selected pass, held until its reads are issued
  output logic                 sel_valid,
  input  logic                 sel_done,
  output logic [6:0]           sel_code [8],
  output logic                 sel_stream,
  output logic [11:0]          sel_pos,
  output logic [5:0]           sel_slot,
  output logic [3:0]           sel_stop,
  output logic [63:0]          sel_lit,
  output logic                 sel_final,
  output logic                 sel_first,
  output logic                 sel_end,
  output logic [3:0]           sel_end_error,
  output logic                 sel_end_empty,

  // History reads of the pass: slots X low, X high, Y low, Y high
  output logic [3:0]           sel_read,
  output logic [1:0]           sel_macro [4],
  output logic [7:0]           sel_addr  [4],
  output logic                 sel_copy,
  output logic [1:0]           sel_copy_slot,

  // Reads of the next pass that may issue one pass early
  output logic                 next_valid,
  output logic [3:0]           next_read,
  output logic [1:0]           next_macro [4],
  output logic [7:0]           next_addr  [4]
);

  // ---------------------------------------------------------------------------
  // Source codes
  // ---------------------------------------------------------------------------

  // 0 to RECENT_BYTES-1 register slot, 64 literal, 72 earlier pass, 80 history
  localparam logic [6:0] CODE_LIT  = 7'd64;
  localparam logic [6:0] CODE_SELF = 7'd72;
  localparam logic [6:0] CODE_HIST = 7'd80;

  localparam int R = RECENT_BYTES;

  logic take;
  logic move;

  // Passes enter the next register, then the select register
  assign move       = !sel_valid | sel_done;
  assign pass_ready = !next_valid | move;
  assign take       = advance & pass_valid & pass_ready;

  // ---------------------------------------------------------------------------
  // Match byte source
  // ---------------------------------------------------------------------------

  // Returns the source of byte i of a match that starts at byte start of the
  // word. Bit 7 flags a byte of the same word, given in bits 2:0.
  function automatic logic [7:0] match_source(
    input int          i,
    input logic [3:0]  start,
    input logic [12:0] offset,
    input logic [11:0] source,
    input logic [1:0]  slot_low
  );
    logic [2:0]  step;
    logic [2:0]  phase;
    logic signed [14:0] rel;
    logic [11:0] first_byte;
    logic [3:0]  span;
    logic [1:0]  slot;
    logic [11:0] byte_pos;
    logic signed [14:0] slot_pos;

    step = 3'(4'(i) - start);
    phase = 3'd0;
    if (offset < 13'd8) begin
      if (offset[2:0] != 3'd0) begin
        phase = step % offset[2:0];
      end
      rel   = 15'($signed({11'd0, start})) - 15'($signed({2'd0, offset})) + 15'($signed({12'd0, phase}));
    end else begin
      rel   = 15'(i) - 15'($signed({2'd0, offset}));
    end

    first_byte = source + {8'd0, start};
    span       = {1'b0, first_byte[2:0]} + {1'b0, step};
    slot       = slot_low + {1'b0, span[3]};
    byte_pos   = source + 12'(i);
    slot_pos   = 15'($signed({9'd0, pass_slot})) + rel;
    if (slot_pos < 0) begin
      slot_pos = slot_pos + 15'(R);
    end

    if (rel >= 0) begin
      match_source = {1'b1, 4'd0, rel[2:0]};
    end else if (rel >= -15'(R)) begin
      match_source = {1'b0, slot_pos[6:0]};
    end else begin
      match_source = {1'b0, CODE_HIST + {2'd0, slot, byte_pos[2:0]}};
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Byte codes
  // ---------------------------------------------------------------------------

  logic [6:0] code   [8];
  logic [6:0] code_x [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [7:0] xs;
      logic [3:0] j;

      xs = match_source(i, pass_x_start, pass_x_offset, pass_x_source, 2'd0);

      // X reaches back only into earlier passes or its own literals
      j = {1'b0, xs[2:0]};
      if (!xs[7]) begin
        code_x[i] = xs[6:0];
      end else if (j < pass_fill) begin
        code_x[i] = CODE_SELF + {4'd0, xs[2:0]};
      end else begin
        code_x[i] = CODE_LIT + {4'd0, xs[2:0]};
      end
    end

    for (int i = 0; i < 8; i++) begin
      logic [7:0] ys;
      logic [3:0] j;
      logic [6:0] code_y;

      ys = match_source(i, pass_y_start, pass_y_offset, pass_y_source, 2'd2);
      j  = {1'b0, ys[2:0]};
      if (!ys[7]) begin
        code_y = ys[6:0];
      end else if (j < pass_fill) begin
        code_y = CODE_SELF + {4'd0, ys[2:0]};
      end else if (j >= pass_x_start && j < pass_x_stop) begin
        code_y = code_x[ys[2:0]];
      end else begin
        code_y = CODE_LIT + {4'd0, ys[2:0]};
      end

      if (4'(i) < pass_fill) begin
        code[i] = CODE_SELF + 7'(i);
      end else if (4'(i) < pass_x_start) begin
        code[i] = CODE_LIT + 7'(i);
      end else if (4'(i) < pass_x_stop) begin
        code[i] = code_x[i];
      end else if (4'(i) < pass_y_start) begin
        code[i] = CODE_LIT + 7'(i);
      end else begin
        code[i] = code_y;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // History words of a match segment
  // ---------------------------------------------------------------------------

  logic       x_hist;
  logic       x_high;
  logic [8:0] x_word;
  logic       y_hist;
  logic       y_high;
  logic [8:0] y_word;

  // A segment reads history only for bytes i with offset > R + i. Returns the
  // history flag, the high-word flag and the low word.
  function automatic logic [10:0] segment_words(
    input logic [3:0]  start,
    input logic [3:0]  stop,
    input logic [12:0] offset,
    input logic [11:0] source
  );
    logic [12:0] limit;
    logic [3:0]  last;
    logic [11:0] first_byte;
    logic [3:0]  span;
    logic        hist;

    limit      = offset - 13'(R) - 13'd1;
    last       = stop - 4'd1;
    if (limit < {9'd0, last}) begin
      last = limit[3:0];
    end
    first_byte = source + {8'd0, start};
    span       = {1'b0, first_byte[2:0]} + (last - start);
    hist       = (stop > start) & (offset > 13'(R) + {9'd0, start});
    segment_words = {hist, hist & span[3], first_byte[11:3]};
  endfunction

  assign {x_hist, x_high, x_word} = segment_words(pass_x_start, pass_x_stop, pass_x_offset, pass_x_source);
  assign {y_hist, y_high, y_word} = segment_words(pass_y_start, pass_stop, pass_y_offset, pass_y_source);

  // ---------------------------------------------------------------------------
  // Word kept from the previous pass
  // ---------------------------------------------------------------------------

  logic       last_valid;
  logic [8:0] last_word;
  logic [1:0] last_slot;
  logic       reuse;

  assign reuse = x_hist & pass_x_continue & last_valid & (last_word == x_word);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_word  <= 9'd0;
      last_slot  <= 2'd0;
    end else if (take) begin
      if (y_hist) begin
        last_valid <= 1'b1;
        last_word  <= y_high ? y_word + 9'd1 : y_word;
        last_slot  <= y_high ? 2'd3 : 2'd2;
      end else if (x_hist & (pass_stop == pass_x_stop)) begin
        last_valid <= 1'b1;
        last_word  <= x_high ? x_word + 9'd1 : x_word;
        last_slot  <= x_high ? 2'd1 : 2'd0;
      end else begin
        last_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Select register
  // ---------------------------------------------------------------------------

  logic [8:0] words [4];

  assign words[0] = x_word;
  assign words[1] = x_word + 9'd1;
  assign words[2] = y_word;
  assign words[3] = y_word + 9'd1;

  // A segment at least 16 bytes beyond the register depth reads only words
  // that an earlier pass of the stream could read in the same cycle, so its
  // reads may issue while the pass waits in the next register.
  logic x_early;
  logic y_early;

  assign x_early = (pass_x_offset >= 13'(R + 16));
  assign y_early = (pass_y_offset >= 13'(R + 16));

  logic [6:0]  next_code [8];
  logic        next_stream;
  logic [11:0] next_pos;
  logic [5:0]  next_slot;
  logic [3:0]  next_stop;
  logic [63:0] next_lit;
  logic        next_final;
  logic        next_first;
  logic        next_end;
  logic [3:0]  next_end_error;
  logic        next_end_empty;
  logic [3:0]  next_late;
  logic        next_copy;
  logic [1:0]  next_copy_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      sel_valid  <= 1'b0;
    end else if (advance) begin
      if (pass_ready) begin
        next_valid <= pass_valid;
      end
      if (move) begin
        sel_valid <= next_valid;
      end
    end
  end

  // Next register
  always_ff @(posedge clk) begin
    if (take) begin
      for (int i = 0; i < 8; i++) begin
        next_code[i] <= code[i];
      end
      next_stream    <= pass_stream;
      next_pos       <= pass_pos;
      next_slot      <= pass_slot;
      next_stop      <= pass_stop;
      next_lit       <= pass_lit;
      next_final     <= pass_final;
      next_first     <= pass_first;
      next_end       <= pass_end;
      next_end_error <= pass_end_error;
      next_end_empty <= pass_end_empty;
      next_read      <= {y_high & y_early, y_hist & y_early, x_high & x_early, x_hist & !reuse & x_early};
      next_late      <= {y_high & !y_early, y_hist & !y_early, x_high & !x_early, x_hist & !reuse & !x_early};
      for (int k = 0; k < 4; k++) begin
        next_macro[k] <= words[k][1:0];
        next_addr[k]  <= {pass_stream, words[k][8:2]};
      end
      next_copy      <= reuse;
      next_copy_slot <= last_slot;
    end
  end

  // Select register
  always_ff @(posedge clk) begin
    if (advance & move & next_valid) begin
      for (int i = 0; i < 8; i++) begin
        sel_code[i] <= next_code[i];
      end
      sel_stream    <= next_stream;
      sel_pos       <= next_pos;
      sel_slot      <= next_slot;
      sel_stop      <= next_stop;
      sel_lit       <= next_lit;
      sel_final     <= next_final;
      sel_first     <= next_first;
      sel_end       <= next_end;
      sel_end_error <= next_end_error;
      sel_end_empty <= next_end_empty;
      sel_read      <= next_read | next_late;
      for (int k = 0; k < 4; k++) begin
        sel_macro[k] <= next_macro[k];
        sel_addr[k]  <= next_addr[k];
      end
      sel_copy      <= next_copy;
      sel_copy_slot <= next_copy_slot;
    end
  end

endmodule
