// =============================================================================
// dce_copy_data.sv
// Byte multiplexers, recent-output registers and output buffer
// =============================================================================

module dce_copy_data
  import dce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  output logic                 advance,

  // Selected pass, taken once its reads are issued
  input  logic                 sel_valid,
  input  logic                 sel_done,
  input  logic [6:0]           sel_code [8],
  input  logic                 sel_stream,
  input  logic [11:0]          sel_pos,
  input  logic [5:0]           sel_slot,
  input  logic [3:0]           sel_stop,
  input  logic [63:0]          sel_lit,
  input  logic                 sel_final,
  input  logic                 sel_first,
  input  logic                 sel_end,
  input  logic [3:0]           sel_end_error,
  input  logic                 sel_end_empty,

  // History words of the pass in the data stage
  input  logic [63:0]          hist_word [4],

  // Word completed for history
  output logic                 write_valid,
  output logic [1:0]           write_macro,
  output logic [7:0]           write_addr,
  output logic [63:0]          write_data,

  // Output words
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [63:0]          out_data,
  output logic [3:0]           out_bytes,
  output logic                 out_first,
  output logic                 out_stream,

  // Chunk end
  output logic                 end_valid,
  output logic                 end_stream,
  output logic [3:0]           end_error,
  output logic                 end_empty,

  output logic                 busy
);

  localparam int R = RECENT_BYTES;

  // ---------------------------------------------------------------------------
  // Read-wait and data-stage registers
  // ---------------------------------------------------------------------------

  logic                 wait_valid;
  logic [6:0]           wait_code [8];
  logic                 wait_stream;
  logic [11:0]          wait_pos;
  logic [5:0]           wait_slot;
  logic [3:0]           wait_stop;
  logic [63:0]          wait_lit;
  logic                 wait_final;
  logic                 wait_first;
  logic                 wait_end;
  logic [3:0]           wait_end_error;
  logic                 wait_end_empty;

  logic                 data_valid;
  logic [6:0]           data_code [8];
  logic                 data_stream;
  logic [11:0]          data_pos;
  logic [5:0]           data_slot;
  logic [3:0]           data_stop;
  logic [63:0]          data_lit;
  logic                 data_final;
  logic                 data_first;
  logic                 data_end;
  logic [3:0]           data_end_error;
  logic                 data_end_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      data_valid <= 1'b0;
    end else if (advance) begin
      wait_valid <= sel_valid & sel_done;
      data_valid <= wait_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int i = 0; i < 8; i++) begin
        wait_code[i] <= sel_code[i];
        data_code[i] <= wait_code[i];
      end
      wait_stream     <= sel_stream;
      wait_pos        <= sel_pos;
      wait_slot       <= sel_slot;
      wait_stop       <= sel_stop;
      wait_lit        <= sel_lit;
      wait_final      <= sel_final;
      wait_first      <= sel_first;
      wait_end        <= sel_end;
      wait_end_error  <= sel_end_error;
      wait_end_empty  <= sel_end_empty;

      data_stream     <= wait_stream;
      data_pos        <= wait_pos;
      data_slot       <= wait_slot;
      data_stop       <= wait_stop;
      data_lit        <= wait_lit;
      data_final      <= wait_final;
      data_first      <= wait_first;
      data_end        <= wait_end;
      data_end_error  <= wait_end_error;
      data_end_empty  <= wait_end_empty;
    end
  end

  // ---------------------------------------------------------------------------
  // Byte multiplexers
  // ---------------------------------------------------------------------------

  logic [7:0] recent [2][R];
  logic [7:0] built  [8];
  logic [7:0] word   [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [6:0] code;
      code    = data_code[i];
      word[i] = 8'd0;
      if (code < 7'(R)) begin
        word[i] = recent[data_stream][code[5:0]];
      end else if (code >= 7'd64 && code < 7'd72) begin
        word[i] = data_lit[8*code[2:0] +: 8];
      end else if (code >= 7'd72 && code < 7'd80) begin
        word[i] = built[code[2:0]];
      end else if (code >= 7'd80 && code < 7'd112) begin
        word[i] = hist_word[code[4:3] - 2'd2][8*code[2:0] +: 8];
      end
      if (4'(i) >= data_stop) begin
        word[i] = 8'd0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Word assembly and recent-output registers
  // ---------------------------------------------------------------------------

  // Each register is a ring of RECENT_BYTES slots, stream byte p in slot
  // p mod RECENT_BYTES. Slot groups of 8 are then history words.
  localparam int GROUPS = R / 8;

  logic       emit;
  logic       emit_word;
  logic [7:0] rotated [8];
  logic [2:0] group_first;
  logic [2:0] group_next;
  logic [15:0] slot_mask;

  assign emit      = advance & data_valid & data_final;
  assign emit_word = emit & (data_stop != 4'd0);

  always_ff @(posedge clk) begin
    if (advance & data_valid) begin
      for (int i = 0; i < 8; i++) begin
        built[i] <= word[i];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      rotated[b] = word[3'(b) - data_slot[2:0]];
    end
    group_first = data_slot[5:3];
    group_next  = (group_first == 3'(GROUPS - 1)) ? 3'd0 : group_first + 3'd1;
    slot_mask   = 16'((17'd1 << data_stop) - 17'd1) << data_slot[2:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        for (int k = 0; k < R; k++) begin
          recent[s][k] <= 8'd0;
        end
      end
    end else if (emit_word) begin
      for (int k = 0; k < R; k++) begin
        if ((3'(k / 8) == group_first && slot_mask[k % 8]) ||
            (3'(k / 8) == group_next && slot_mask[8 + k % 8])) begin
          recent[data_stream][k] <= rotated[k % 8];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // History word
  // ---------------------------------------------------------------------------

  logic [11:0] end_pos;
  logic [6:0]  end_slot;
  logic        done_word;
  logic        hist_pending;
  logic        hist_stream;
  logic [8:0]  hist_index;
  logic [2:0]  hist_group;

  assign end_pos   = data_pos + {8'd0, data_stop};
  assign end_slot  = {1'b0, data_slot} + {3'd0, data_stop};
  assign done_word = ({1'b0, data_pos[2:0]} + data_stop) >= 4'd8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_pending <= 1'b0;
      hist_stream  <= 1'b0;
      hist_index   <= 9'd0;
      hist_group   <= 3'd0;
    end else if (advance) begin
      hist_pending <= emit_word & done_word;
      hist_stream  <= data_stream;
      hist_index   <= end_pos[11:3] - 9'd1;
      hist_group   <= (end_slot[6:3] == 4'd0) ? 3'(GROUPS - 1)
                    : 3'(end_slot[6:3] - 4'd1);
    end
  end

  always_comb begin
    write_data = 64'd0;
    for (int g = 0; g < GROUPS; g++) begin
      if (hist_group == 3'(g)) begin
        for (int b = 0; b < 8; b++) begin
          write_data[8*b +: 8] = recent[hist_stream][8*g + b];
        end
      end
    end
  end

  assign write_valid = hist_pending;
  assign write_macro = hist_index[1:0];
  assign write_addr  = {hist_stream, hist_index[8:2]};

  // ---------------------------------------------------------------------------
  // Output buffer
  // ---------------------------------------------------------------------------

  logic                 buf_valid      [2];
  logic                 buf_word       [2];
  logic [63:0]          buf_data       [2];
  logic [3:0]           buf_bytes      [2];
  logic                 buf_first      [2];
  logic                 buf_stream     [2];
  logic                 buf_end        [2];
  logic [3:0]           buf_end_error  [2];
  logic                 buf_end_empty  [2];

  logic        push;
  logic        pop;
  logic [63:0] push_data;

  // A full buffer holds every stage, so no stage waits on out_ready itself
  assign advance = !(buf_valid[0] & buf_valid[1]);
  assign push    = emit & ((data_stop != 4'd0) | data_end);
  assign pop     = buf_valid[0] & out_ready;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      push_data[8*i +: 8] = word[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_valid[0] <= 1'b0;
      buf_valid[1] <= 1'b0;
    end else begin
      if (pop) begin
        buf_valid[0] <= buf_valid[1] | push;
        buf_valid[1] <= buf_valid[1] & push;
      end else if (push) begin
        buf_valid[0] <= 1'b1;
        buf_valid[1] <= buf_valid[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      logic take_push;
      logic take_next;
      take_push = push & ((k == 0) ? (pop ? !buf_valid[1] : !buf_valid[0])
                                   : (pop ? buf_valid[1] : buf_valid[0]));
      take_next = (k == 0) & pop & buf_valid[1];
      if (take_next) begin
        buf_word[0]       <= buf_word[1];
        buf_data[0]       <= buf_data[1];
        buf_bytes[0]      <= buf_bytes[1];
        buf_first[0]      <= buf_first[1];
        buf_stream[0]     <= buf_stream[1];
        buf_end[0]        <= buf_end[1];
        buf_end_error[0]  <= buf_end_error[1];
        buf_end_empty[0]  <= buf_end_empty[1];
      end else if (take_push) begin
        buf_word[k]       <= (data_stop != 4'd0);
        buf_data[k]       <= push_data;
        buf_bytes[k]      <= data_stop;
        buf_first[k]      <= data_first;
        buf_stream[k]     <= data_stream;
        buf_end[k]        <= data_end;
        buf_end_error[k]  <= data_end_error;
        buf_end_empty[k]  <= data_end_empty;
      end
    end
  end

  assign out_valid      = buf_valid[0] & buf_word[0];
  assign out_data       = buf_data[0];
  assign out_bytes      = buf_bytes[0];
  assign out_first      = buf_first[0];
  assign out_stream     = buf_stream[0];

  // The end is a one-cycle pulse taken only while out_ready is high
  assign end_valid  = buf_valid[0] & buf_end[0] & out_ready;
  assign end_stream = buf_stream[0];
  assign end_error  = buf_end_error[0];
  assign end_empty  = buf_end_empty[0];

  assign busy = wait_valid | data_valid | hist_pending | buf_valid[0];

endmodule
