// =============================================================================
// dce_egress_fifo.sv
// Line assembly and two-line FIFO from clk_core into clk_pcie
// =============================================================================

module dce_egress_fifo
  import dce_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic                    rst_check_n,
  input  logic                    clk_pcie,
  input  logic                    rst_pcie_n,

  // Output words
  input  logic                    out_valid,
  output logic                    out_ready,
  input  logic [63:0]             out_data,
  input  logic [3:0]              out_bytes,
  input  logic                    out_first,
  input  logic                    out_stream,
  input  logic [DEST_BITS-1:0]    out_dest,
  input  logic [16:0]             out_decomp_len,

  // Chunk end and its CRC
  input  logic                    end_valid,
  input  logic                    end_stream,
  input  logic [3:0]              end_error,
  input  logic [DEST_BITS-1:0]    end_dest,
  input  logic                    end_empty,
  input  logic [31:0]             crc,

  // Finished chunks, for the status registers
  output logic                    done_valid,
  output logic                    done_stream,
  output logic [3:0]              done_error,
  output logic [31:0]             done_crc,

  // Egress lines
  output logic                    eg_valid,
  input  logic                    eg_ready,
  output logic                    eg_stream,
  output logic [DEST_BITS-1:0]    eg_addr,
  output logic [LINE_BITS-1:0]    eg_data,
  output logic [LINE_BYTES-1:0]   eg_strb,
  output logic [M_USER_BITS-1:0]  eg_user,

  output logic                    idle
);

  function automatic logic [1:0] gray_next(input logic [1:0] gray);
    return {gray[0], ~gray[1]};
  endfunction

  // ===========================================================================
  // Write side (clk_core)
  // ===========================================================================

  logic                   word_take;
  logic                   end_take;

  logic [LINE_BITS-1:0]   assembly_data;
  logic [LINE_BYTES-1:0]  assembly_strb;
  logic [DEST_BITS-1:0]   assembly_addr;
  logic                   assembly_stream;
  logic [2:0]             assembly_slot;
  logic [16:0]            assembly_remaining;
  logic                   assembly_used;
  logic                   assembly_full;
  logic                   assembly_final;

  logic                   pending_end;
  logic                   pending_stream;
  logic [3:0]             pending_error;
  logic [DEST_BITS-1:0]   pending_dest;
  logic                   pending_empty;

  logic                   held_valid;
  logic                   held_ready;
  logic [LINE_BITS-1:0]   held_data;
  logic [LINE_BYTES-1:0]  held_strb;
  logic [DEST_BITS-1:0]   held_addr;
  logic                   held_stream;
  logic [1:0]             held_flags;
  logic [31:0]            held_crc;

  logic [1:0]             write_gray;
  logic [1:0]             read_gray;
  logic [1:0]             read_gray_core;
  logic                   fifo_full;
  logic                   fifo_write;

  // ---------------------------------------------------------------------------
  // Word placement
  // ---------------------------------------------------------------------------

  logic [2:0]  word_slot;
  logic [16:0] word_remaining;
  logic        word_final;
  logic        word_completes;
  logic [7:0]  word_strb;

  assign word_take      = out_valid && out_ready;
  assign end_take       = end_valid;
  assign word_slot      = out_first ? 3'd0 : assembly_slot;
  assign word_remaining = (out_first ? out_decomp_len : assembly_remaining) - 17'(out_bytes);
  assign word_final     = (word_remaining == 17'd0) || (out_bytes != 4'd8);
  assign word_completes = word_final || (word_slot == 3'd7);

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      word_strb[b] = 4'(b) < out_bytes;
    end
  end

  // ---------------------------------------------------------------------------
  // Line moves into the held register
  // ---------------------------------------------------------------------------

  // A full line that does not hold the chunk's last byte is never marked, so
  // an errored end at a line boundary below D writes the empty line after it.
  logic        held_free;
  logic        held_waiting;
  logic        assembly_move;
  logic        move_marked;
  logic        load_empty;
  logic        mark_held;
  logic        end_resolve;
  logic [1:0]  end_mark;
  logic [1:0]  crc_wait;
  logic        crc_due;
  logic        mark_empty;
  logic [31:0] chunk_crc;

  assign held_free    = !held_valid || fifo_write;
  assign held_waiting = held_valid && !held_ready && (crc_wait == 2'b00);

  always_comb begin
    assembly_move = 1'b0;
    move_marked   = 1'b0;
    load_empty    = 1'b0;
    mark_held     = 1'b0;
    end_resolve   = 1'b0;
    if (pending_end) begin
      if (held_waiting) begin
        mark_held   = 1'b1;
        end_resolve = 1'b1;
      end else if (assembly_used) begin
        assembly_move = held_free;
        move_marked   = !assembly_full || assembly_final;
        end_resolve   = held_free && move_marked;
      end else begin
        load_empty  = held_free;
        end_resolve = held_free;
      end
    end else begin
      assembly_move = assembly_full && held_free;
    end
  end

  assign end_mark  = {pending_error != ERR_NONE, 1'b1};
  assign out_ready = !(assembly_full && !assembly_move) && !(pending_end && !end_resolve);

  // ---------------------------------------------------------------------------
  // CRC of a marked line
  // ---------------------------------------------------------------------------

  // The CRC shows a word from the second edge after the word is taken. A
  // chunk's last word is taken before its end resolves, and the next chunk's
  // first word no earlier than that edge, so crc is sampled two edges after
  // the end resolves. The marked line waits in the held register until then.
  assign crc_due   = crc_wait[1];
  assign chunk_crc = mark_empty ? 32'h0 : crc;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      crc_wait <= 2'b00;
    end else begin
      crc_wait <= {crc_wait[0], end_resolve};
    end
  end

  always_ff @(posedge clk_core) begin
    if (end_resolve) begin
      mark_empty <= pending_empty;
    end
  end

  // ---------------------------------------------------------------------------
  // Assembly register
  // ---------------------------------------------------------------------------

  logic new_line;

  assign new_line = assembly_move || !assembly_used;

  for (genvar k = 0; k < 8; k++) begin : g_slot
    always_ff @(posedge clk_core) begin
      if (word_take && (word_slot == 3'(k))) begin
        assembly_data[64*k +: 64] <= out_data;
      end
    end

    always_ff @(posedge clk_core) begin
      if (!rst_core_n) begin
        assembly_strb[8*k +: 8] <= 8'h00;
      end else if (word_take && (word_slot == 3'(k))) begin
        assembly_strb[8*k +: 8] <= word_strb;
      end else if (new_line) begin
        assembly_strb[8*k +: 8] <= 8'h00;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      assembly_used  <= 1'b0;
      assembly_full  <= 1'b0;
      assembly_final <= 1'b0;
    end else if (word_take) begin
      assembly_used  <= 1'b1;
      assembly_full  <= word_completes;
      assembly_final <= word_final;
    end else if (assembly_move) begin
      assembly_used  <= 1'b0;
      assembly_full  <= 1'b0;
      assembly_final <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (word_take) begin
      assembly_slot      <= word_slot + 3'd1;
      assembly_remaining <= word_remaining;
    end
    if (word_take && out_first) begin
      assembly_addr   <= out_dest;
      assembly_stream <= out_stream;
    end else if (assembly_move) begin
      assembly_addr   <= assembly_addr + DEST_BITS'(1);
    end
  end

  // ---------------------------------------------------------------------------
  // Chunk end
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      pending_end <= 1'b0;
    end else if (end_take) begin
      pending_end <= 1'b1;
    end else if (end_resolve) begin
      pending_end <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (end_take) begin
      pending_stream <= end_stream;
      pending_error  <= end_error;
      pending_dest   <= end_dest;
      pending_empty  <= end_empty;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= crc_due;
    end
  end

  always_ff @(posedge clk_core) begin
    if (end_resolve) begin
      done_stream <= pending_stream;
      done_error  <= pending_error;
    end
    if (crc_due) begin
      done_crc <= chunk_crc;
    end
  end

  // ---------------------------------------------------------------------------
  // Held line
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      held_valid <= 1'b0;
      held_ready <= 1'b0;
    end else if (assembly_move) begin
      held_valid <= 1'b1;
      held_ready <= !move_marked && !assembly_final;
    end else if (load_empty) begin
      held_valid <= 1'b1;
      held_ready <= 1'b0;
    end else if (crc_due) begin
      held_ready <= 1'b1;
    end else if (fifo_write) begin
      held_valid <= 1'b0;
      held_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (assembly_move) begin
      held_data   <= assembly_data;
      held_strb   <= assembly_strb;
      held_addr   <= assembly_addr;
      held_stream <= assembly_stream;
      held_flags  <= move_marked ? end_mark : 2'b00;
    end else if (load_empty) begin
      held_strb   <= '0;
      held_addr   <= pending_dest;
      held_stream <= pending_stream;
      held_flags  <= end_mark;
    end else if (mark_held) begin
      held_flags  <= end_mark;
    end
  end

  // Every line waits two cycles here, as a marked line waits for its CRC, so
  // that a channel at full rate writes its FIFO on one 8-cycle beat and a
  // chunk end costs the egress no cycle.
  logic [1:0] held_age;
  logic       held_aged;

  assign held_aged = (held_age == 2'd2);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      held_age <= 2'd0;
    end else if (assembly_move || load_empty) begin
      held_age <= 2'd0;
    end else if (held_valid && !held_aged) begin
      held_age <= held_age + 2'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (crc_due) begin
      held_crc <= chunk_crc;
    end else if (assembly_move || load_empty) begin
      held_crc <= 32'h0;
    end
  end

  // ---------------------------------------------------------------------------
  // Storage and write pointer
  // ---------------------------------------------------------------------------

  logic [1:0][LINE_BITS-1:0]   entry_data;
  logic [1:0][LINE_BYTES-1:0]  entry_strb;
  logic [1:0][DEST_BITS-1:0]   entry_addr;
  logic [1:0][M_USER_BITS-1:0] entry_user;
  logic [1:0]                  entry_stream;
  logic                        write_index;

  assign fifo_full   = (write_gray == ~read_gray_core);
  // A line leaves early where the next line or a chunk end needs the held
  // register, so a short last line never holds the writer.
  assign fifo_write  = held_ready && !fifo_full && (held_aged || assembly_full || pending_end);
  assign write_index = write_gray[1] ^ write_gray[0];

  always_ff @(posedge clk_core) begin
    if (fifo_write) begin
      entry_data[write_index]   <= held_data;
      entry_strb[write_index]   <= held_strb;
      entry_addr[write_index]   <= held_addr;
      entry_user[write_index]   <= {held_flags, held_crc};
      entry_stream[write_index] <= held_stream;
    end
  end

  // The pointer register feeds the synchronisers directly, with no logic
  // between, so a sample sees either the old or the new entry count.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      write_gray <= 2'b00;
    end else if (fifo_write) begin
      write_gray <= gray_next(write_gray);
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_read_sync
    dce_sync u_sync (
      .clk      (clk_core),
      .rst_n    (rst_core_n),
      .async_in (read_gray[b]),
      .sync_out (read_gray_core[b])
    );
  end

  assign idle = !assembly_used && !held_valid && !pending_end && (write_gray == read_gray_core);

  // ===========================================================================
  // Read side (clk_pcie)
  // ===========================================================================

  logic [1:0] write_gray_pcie;
  logic       read_index;

  for (genvar b = 0; b < 2; b++) begin : g_write_sync
    dce_sync u_sync (
      .clk      (clk_pcie),
      .rst_n    (rst_pcie_n),
      .async_in (write_gray[b]),
      .sync_out (write_gray_pcie[b])
    );
  end

  always_ff @(posedge clk_pcie) begin
    if (!rst_pcie_n) begin
      read_gray <= 2'b00;
    end else if (eg_valid && eg_ready) begin
      read_gray <= gray_next(read_gray);
    end
  end

  // Output multiplexer
  assign read_index = read_gray[1] ^ read_gray[0];
  assign eg_valid   = (read_gray != write_gray_pcie);
  assign eg_data    = entry_data[read_index];
  assign eg_strb    = entry_strb[read_index];
  assign eg_addr    = entry_addr[read_index];
  assign eg_user    = entry_user[read_index];
  assign eg_stream  = entry_stream[read_index];

  // ===========================================================================
  // Assertions
  // ===========================================================================

`ifndef SYNTHESIS
  // Checks begin with the first reset, because after power-up the
  // synchronised resets take two edges to assert.
  bit core_checks_on = 1'b0;
  bit pcie_checks_on = 1'b0;

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b0) begin
      core_checks_on <= 1'b1;
    end
  end

  always @(posedge clk_pcie) begin
    if (rst_pcie_n === 1'b0) begin
      pcie_checks_on <= 1'b1;
    end
  end

  // Each pointer moves by at most one Gray step per cycle of its own clock.
  write_gray_step : assert property (
    @(posedge clk_core) disable iff (rst_core_n !== 1'b1 || rst_check_n !== 1'b1 || !core_checks_on)
    !$past(rst_core_n) || (write_gray == $past(write_gray)) || (write_gray == gray_next($past(write_gray)))
  );

  read_gray_step : assert property (
    @(posedge clk_pcie) disable iff (rst_pcie_n !== 1'b1 || !pcie_checks_on)
    !$past(rst_pcie_n) || (read_gray == $past(read_gray)) || (read_gray == gray_next($past(read_gray)))
  );
`endif

  // A chunk's end is taken with or after its last word and before the next
  // chunk's first word, and end_empty says whether it had a word.
  logic chunk_open;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      chunk_open <= 1'b0;
    end else if (end_take) begin
      chunk_open <= 1'b0;
    end else if (word_take) begin
      chunk_open <= 1'b1;
    end
  end

  // The partition's reset input also holds these off, since it reaches the
  // checks one edge ahead of the local copy.
`ifndef SYNTHESIS
  first_word_after_end : assert property (
    @(posedge clk_core) disable iff (rst_core_n !== 1'b1 || rst_check_n !== 1'b1 || !core_checks_on)
    !(word_take && out_first) || !chunk_open
  );

  // An end is taken as a one-cycle pulse, so one must never come while an
  // earlier end still waits for the held register. The copy engine gives an
  // end only while out_ready is high, which rules that out.
  end_not_lost : assert property (
    @(posedge clk_core) disable iff (rst_core_n !== 1'b1 || rst_check_n !== 1'b1 || !core_checks_on)
    !(end_valid && pending_end && !end_resolve)
  );

  end_with_ready : assert property (
    @(posedge clk_core) disable iff (rst_core_n !== 1'b1 || rst_check_n !== 1'b1 || !core_checks_on)
    !end_valid || out_ready
  );

  // The next end resolves only after the marked line has taken its CRC.
  crc_sampled_once : assert property (
    @(posedge clk_core) disable iff (rst_core_n !== 1'b1 || rst_check_n !== 1'b1 || !core_checks_on)
    !end_resolve || (crc_wait == 2'b00)
  );

  empty_end_agrees : assert property (
    @(posedge clk_core) disable iff (rst_core_n !== 1'b1 || rst_check_n !== 1'b1 || !core_checks_on)
    !end_take || (end_empty == !(chunk_open || word_take))
  );
`endif

endmodule
