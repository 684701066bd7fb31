// =============================================================================
// dce_dispatch.sv
// In-order release of landed lines to the channels, and window credit
// =============================================================================

module dce_dispatch
  import dce_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Window pointers, Gray coded
  input  logic [NUM_STREAMS-1:0][PTR_BITS-1:0] frontier_gray,
  input  logic [NUM_STREAMS-1:0][PTR_BITS-1:0] freed_gray,
  output logic [NUM_STREAMS-1:0][PTR_BITS-1:0] release_gray,

  // Reorder buffer read, one port per macro
  output logic [15:0]             rob_read,
  output logic [15:0][6:0]        rob_read_addr,
  input  logic [15:0][63:0]       rob_read_data,

  // Channel quarters
  output logic [NUM_CHANNELS-1:0]         ch_in_valid,
  output logic [NUM_CHANNELS-1:0]         ch_in_stream,
  output logic [NUM_CHANNELS-1:0][1:0]    ch_in_quarter,
  output logic [NUM_CHANNELS-1:0][QUARTER_BITS-1:0] ch_in_data,
  input  logic [NUM_CHANNELS-1:0][3:0]    ch_in_taken,
  input  logic [NUM_CHANNELS-1:0]         ch_idle,

  // Regional gates
  output logic [NUM_CHANNELS-1:0] ch_gate_req,
  input  logic [NUM_CHANNELS-1:0] ch_gate_on,
  output logic                    rob_gate_req,
  input  logic                    rob_gate_on,

  // Window credit
  output logic                    credit_valid,
  input  logic                    credit_ready,
  output logic [31:0]             credit_data
);

  localparam logic [2:0] HOLD_CYCLES = 3'd4;

  typedef logic [PTR_BITS-1:0] pointer_t;

  function automatic pointer_t to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(pointer_t code);
    pointer_t value;
    value[PTR_BITS-1] = code[PTR_BITS-1];
    for (int b = PTR_BITS - 2; b >= 0; b--) begin
      value[b] = value[b+1] ^ code[b];
    end
    return value;
  endfunction

  // ===========================================================================
  // Pointer synchronisers
  // ===========================================================================

  pointer_t [NUM_STREAMS-1:0] frontier_sync;
  pointer_t [NUM_STREAMS-1:0] freed_sync;
  pointer_t [NUM_STREAMS-1:0] frontier_bin;
  pointer_t [NUM_STREAMS-1:0] freed_bin;
  pointer_t [NUM_STREAMS-1:0] release_bin;

  for (genvar s = 0; s < NUM_STREAMS; s++) begin : g_pointer
    for (genvar b = 0; b < PTR_BITS; b++) begin : g_bit
      dce_sync u_frontier_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (frontier_gray[s][b]),
        .sync_out (frontier_sync[s][b])
      );

      dce_sync u_freed_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (freed_gray[s][b]),
        .sync_out (freed_sync[s][b])
      );
    end
  end

  // The binary pointers change only when a synchronised code differs from
  // the Gray code of the value held, so the gate compares the two.
  logic [NUM_STREAMS-1:0] pointer_moved;
  logic                   pointer_load;
  logic                   pointer_clk;

  always_comb begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      pointer_moved[s] = (frontier_sync[s] != to_gray(frontier_bin[s]))
                       | (freed_sync[s] != to_gray(freed_bin[s]));
    end
  end

  assign pointer_load = (|pointer_moved) | ~rst_n;

  dce_icg u_pointer_gate (
    .clk         (clk),
    .enable      (pointer_load),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!rst_n) begin
      frontier_bin <= '0;
      freed_bin    <= '0;
    end else begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        frontier_bin[s] <= from_gray(frontier_sync[s]);
        freed_bin[s]    <= from_gray(freed_sync[s]);
      end
    end
  end

  // ===========================================================================
  // Stream readiness
  // ===========================================================================

  // A stream is ready when a landed line waits that is not already being read,
  // and its two input buffers in the channel hold at most one line, which the
  // channel's count of taken lines tells.
  logic [NUM_CHANNELS-1:0]     read_valid;
  logic [NUM_CHANNELS-1:0]     read_local;
  logic [NUM_STREAMS-1:0][1:0] sent;
  logic [NUM_STREAMS-1:0][1:0] taken;
  logic [NUM_STREAMS-1:0]      waiting;
  logic [NUM_STREAMS-1:0]      ready;
  logic                        release_clk;

  always_comb begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      taken[s]   = ch_in_taken[s/2][2*(s%2) +: 2];
      waiting[s] = (pointer_t'(frontier_bin[s] - release_bin[s])
                    > ((read_valid[s/2] && read_local[s/2] == 1'(s % 2)) ? pointer_t'(1) : pointer_t'(0)));
    end
  end

  always_ff @(posedge release_clk) begin
    if (!rst_n) begin
      ready <= '0;
    end else begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        ready[s] <= waiting[s] & ((sent[s] - taken[s]) < 2'd2);
      end
    end
  end

  // ===========================================================================
  // Line selection per channel
  // ===========================================================================

  logic [1:0]                   cycle;
  logic [NUM_CHANNELS-1:0][1:0] read_count;
  logic [NUM_CHANNELS-1:0]      read_group;
  logic [NUM_CHANNELS-1:0][6:0] read_line_addr;

  logic [NUM_CHANNELS-1:0]      line_done;
  logic [NUM_CHANNELS-1:0]      start;
  logic [NUM_CHANNELS-1:0]      start_local;
  logic [NUM_CHANNELS-1:0][2:0] start_stream;
  pointer_t [NUM_CHANNELS-1:0]  start_line;
  logic [NUM_CHANNELS-1:0]      next_valid;
  logic [NUM_CHANNELS-1:0]      next_group;
  logic [NUM_CHANNELS-1:0][6:0] next_line_addr;

  // A line starts only while the request is up, because the gate's enable
  // follows the request a cycle later and a gate still open from an earlier
  // request may shut before the first read.
  logic [NUM_CHANNELS-1:0] ch_gate_open;
  logic                    rob_gate_open;

  assign ch_gate_open  = ch_gate_on & ch_gate_req;
  assign rob_gate_open = rob_gate_on & rob_gate_req;

  // A channel picks its next line in the cycle of the last quarter, so lines
  // follow without a gap. Both streams ready take turns.
  logic [NUM_STREAMS-1:0] release_step;

  always_comb begin
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      line_done[n]      = read_valid[n] & (read_count[n] == 2'd3);
      start_local[n]    = ready[2*n+1] & (~ready[2*n] | ~read_local[n]);
      start[n]          = (~read_valid[n] | line_done[n])
                        & (ready[2*n] | ready[2*n+1])
                        & ch_gate_open[n]
                        & rob_gate_open;
      start_stream[n]   = {2'(n), start_local[n]};
      start_line[n]     = release_bin[start_stream[n]]
                        + pointer_t'(line_done[n] && (read_local[n] == start_local[n]));
      next_valid[n]     = start[n] | (read_valid[n] & ~line_done[n]);
      next_group[n]     = start[n] ? start_line[n][0] : read_group[n];
      next_line_addr[n] = start[n] ? {start_stream[n], start_line[n][SLOT_BITS-1:1]}
                                   : read_line_addr[n];
    end
    for (int s = 0; s < NUM_STREAMS; s++) begin
      release_step[s] = line_done[s/2] & (read_local[s/2] == 1'(s % 2));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 1'b1;
    end
  end

  always_ff @(posedge release_clk) begin
    if (!rst_n) begin
      read_valid     <= '0;
      read_count     <= '0;
      read_local     <= '0;
      read_group     <= '0;
      read_line_addr <= '0;
      sent           <= '0;
      release_bin    <= '0;
      release_gray   <= '0;
    end else begin
      for (int n = 0; n < NUM_CHANNELS; n++) begin
        read_valid[n]     <= next_valid[n];
        read_group[n]     <= next_group[n];
        read_line_addr[n] <= next_line_addr[n];
        if (start[n]) begin
          read_count[n] <= 2'd0;
          read_local[n] <= start_local[n];
          sent[start_stream[n]] <= sent[start_stream[n]] + 1'b1;
        end else if (read_valid[n]) begin
          read_count[n] <= read_count[n] + 1'b1;
        end
      end
      for (int s = 0; s < NUM_STREAMS; s++) begin
        if (release_step[s]) begin
          release_bin[s]  <= release_bin[s] + 1'b1;
          release_gray[s] <= to_gray(release_bin[s] + 1'b1);
        end
      end
    end
  end

  // ===========================================================================
  // Reorder buffer reads
  // ===========================================================================

  // Channel n reads quarter (cycle + n) mod 4, so macro pair p of either
  // group is read in the next cycle only by channel (p - cycle - 1) mod 4.
  // The phase of the next cycle is kept one-hot, so that each pair selects
  // its reader with an AND-OR rather than a decode of the counter. An
  // address loads whenever its reader is busy or has a stream ready, a
  // superset of the reads that needs no term of the start decision.
  logic [3:0]      read_phase;
  logic [3:0]      pair_valid;
  logic [3:0]      pair_group;
  logic [3:0]      pair_busy;
  logic [3:0][6:0] pair_line_addr;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pair_valid[p]     = 1'b0;
      pair_group[p]     = 1'b0;
      pair_busy[p]      = 1'b0;
      pair_line_addr[p] = '0;
      for (int n = 0; n < NUM_CHANNELS; n++) begin
        if (read_phase[(p + 4 - n) % 4]) begin
          pair_valid[p]     = pair_valid[p] | next_valid[n];
          pair_group[p]     = pair_group[p] | next_group[n];
          pair_busy[p]      = pair_busy[p] | read_valid[n] | ready[2*n] | ready[2*n+1];
          pair_line_addr[p] = pair_line_addr[p] | next_line_addr[n];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_phase <= 4'b0010;
    end else begin
      read_phase <= {read_phase[2:0], read_phase[3]};
    end
  end

  always_ff @(posedge release_clk) begin
    if (!rst_n) begin
      rob_read      <= '0;
      rob_read_addr <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        rob_read[i] <= pair_valid[(i % 8) / 2] & (pair_group[(i % 8) / 2] == 1'(i / 8));
        if (pair_busy[(i % 8) / 2]) begin
          rob_read_addr[i] <= pair_line_addr[(i % 8) / 2];
        end
      end
    end
  end

  // ===========================================================================
  // Quarters to the channels
  // ===========================================================================

  logic [NUM_CHANNELS-1:0]      data_valid;
  logic [NUM_CHANNELS-1:0]      data_local;
  logic [NUM_CHANNELS-1:0]      data_group;
  logic [NUM_CHANNELS-1:0][1:0] data_quarter;

  // Macro outputs are valid one cycle after the read and are registered once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_quarter <= '0;
    end else begin
      for (int n = 0; n < NUM_CHANNELS; n++) begin
        data_quarter[n] <= cycle + 2'(n);
      end
    end
  end

  always_ff @(posedge release_clk) begin
    if (!rst_n) begin
      data_valid    <= '0;
      data_local    <= '0;
      data_group    <= '0;
      ch_in_valid   <= '0;
      ch_in_stream  <= '0;
      ch_in_quarter <= '0;
    end else begin
      for (int n = 0; n < NUM_CHANNELS; n++) begin
        data_valid[n]   <= read_valid[n];
        data_local[n]   <= read_local[n];
        data_group[n]   <= read_group[n];
        ch_in_valid[n]  <= data_valid[n];
        if (data_valid[n]) begin
          ch_in_stream[n]  <= data_local[n];
          ch_in_quarter[n] <= data_quarter[n];
        end
      end
    end
  end

  // The 512 data bits take their reset from a register of their own, one
  // cycle behind rst_n, so that the wide reset fan-out starts beside them
  // rather than at the clock control. ch_in_valid is low in that cycle.
  logic data_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_rst_n <= 1'b0;
    end else begin
      data_rst_n <= 1'b1;
    end
  end

  // Each channel's quarter register has a gate of its own
  logic [NUM_CHANNELS-1:0] data_load;

  assign data_load = data_valid | {NUM_CHANNELS{~data_rst_n}};

  for (genvar n = 0; n < NUM_CHANNELS; n++) begin : g_data
    logic                    data_clk;
    logic [2:0]              pick;
    logic [QUARTER_BITS-1:0] quarter;

    // The macro pair is picked by a select that is held at zero while the
    // channel takes nothing. The quarter count runs in every cycle, and as
    // the plain select it had switched the 128-bit multiplexer through the
    // idle run (run 111).
    assign pick = data_valid[n] ? {data_group[n], data_quarter[n]} : 3'd0;

    dce_icg u_data_gate (
      .clk         (clk),
      .enable      (data_load[n]),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (!data_rst_n) begin
        quarter <= '0;
      end else begin
        quarter <= {rob_read_data[{pick, 1'b1}], rob_read_data[{pick, 1'b0}]};
      end
    end

    assign ch_in_data[n] = quarter;
  end

  // ===========================================================================
  // Release gate
  // ===========================================================================

  // The gate opens for every register of the release path that can change:
  // a stream with lines left to release, a line in flight, and the data
  // tags that follow the read tags one cycle late.
  logic release_load;

  assign release_load = (|ready)
                      | (|waiting)
                      | (|read_valid)
                      | (|rob_read)
                      | (|data_valid)
                      | (|ch_in_valid)
                      | (data_local != read_local)
                      | (data_group != read_group)
                      | ~rst_n;

  dce_icg u_release_gate (
    .clk         (clk),
    .enable      (release_load),
    .test_enable (scan_en),
    .gated_clk   (release_clk)
  );

  // ===========================================================================
  // Regional gate requests
  // ===========================================================================

  logic [NUM_CHANNELS-1:0]      channel_busy;
  logic [NUM_CHANNELS-1:0][2:0] channel_hold;
  logic                         rob_busy;
  logic [2:0]                   rob_hold;

  always_comb begin
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      channel_busy[n] = ready[2*n]
                      | ready[2*n+1]
                      | read_valid[n]
                      | data_valid[n]
                      | ch_in_valid[n]
                      | ~ch_idle[n];
    end
    rob_busy = (|ready) | (|read_valid) | (|data_valid);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_hold <= '0;
      ch_gate_req  <= '0;
      rob_hold     <= '0;
      rob_gate_req <= 1'b0;
    end else begin
      for (int n = 0; n < NUM_CHANNELS; n++) begin
        if (channel_busy[n]) begin
          channel_hold[n] <= HOLD_CYCLES;
        end else if (channel_hold[n] != 3'd0) begin
          channel_hold[n] <= channel_hold[n] - 1'b1;
        end
        ch_gate_req[n] <= channel_busy[n] | (channel_hold[n] != 3'd0);
      end
      if (rob_busy) begin
        rob_hold <= HOLD_CYCLES;
      end else if (rob_hold != 3'd0) begin
        rob_hold <= rob_hold - 1'b1;
      end
      rob_gate_req <= rob_busy | (rob_hold != 3'd0);
    end
  end

  // ===========================================================================
  // Window credit
  // ===========================================================================

  // The port's credit_ready arrives late in the cycle, so it only loads the
  // output register from a staging register and moves the staging register.
  // A round-robin search fills the staging register from pending flags that
  // are registered a cycle ahead. The line field is read from the freed
  // pointer of the offered stream, so a held message always carries the
  // latest value.
  pointer_t [NUM_STREAMS-1:0] credit_sent;
  pointer_t [NUM_STREAMS-1:0] credit_base;
  logic [NUM_STREAMS-1:0]     credit_change;
  logic [NUM_STREAMS-1:0]     credit_pending;
  logic [NUM_STREAMS-1:0]     credit_after;
  logic [NUM_STREAMS-1:0]     credit_upper;
  logic [NUM_STREAMS-1:0]     credit_claim;
  logic [2:0]                 credit_stream;
  pointer_t                   credit_value;
  logic                       credit_free;
  logic                       credit_load;
  logic                       credit_found;
  logic [2:0]                 credit_pick;
  logic                       stage_valid;
  logic [2:0]                 stage_stream;
  logic                       taken_valid;
  logic [2:0]                 taken_stream;
  pointer_t                   taken_value;

  assign credit_free  = ~credit_valid | credit_ready;
  assign credit_load  = credit_found & (~stage_valid | credit_free);
  assign credit_value = freed_bin[credit_stream];
  assign credit_data  = {credit_stream, 19'd0, credit_value};

  // Round-robin search above the last pick
  always_comb begin
    credit_upper = credit_pending & credit_after;
    credit_found = |credit_pending;
    credit_pick  = '0;
    for (int s = NUM_STREAMS - 1; s >= 0; s--) begin
      if (credit_pending[s]) begin
        credit_pick = 3'(s);
      end
    end
    for (int s = NUM_STREAMS - 1; s >= 0; s--) begin
      if (credit_upper[s]) begin
        credit_pick = 3'(s);
      end
    end
  end

  // Pending flags. A stream in the staging or output register next cycle
  // is left out, since its message follows the freed pointer in place.
  always_comb begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      credit_base[s]   = (taken_valid && taken_stream == 3'(s)) ? taken_value
                                                                 : credit_sent[s];
      credit_claim[s]  = (credit_valid && credit_stream == 3'(s))
                       | (stage_valid && stage_stream == 3'(s))
                       | (credit_load && credit_pick == 3'(s));
      credit_change[s] = (freed_bin[s] != credit_base[s]) & ~credit_claim[s];
    end
  end

  // Message gate. The staging, output and taken registers load their next
  // value in every cycle, so the gate also opens while one of them differs
  // from it.
  logic [NUM_STREAMS-1:0] credit_unsent;
  logic                   message_load;
  logic                   message_clk;

  always_comb begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      credit_unsent[s] = (freed_bin[s] != credit_sent[s]);
    end
  end

  assign message_load = taken_valid
                      | stage_valid
                      | credit_valid
                      | (|credit_pending)
                      | (|credit_unsent)
                      | (stage_stream != credit_pick)
                      | (credit_stream != stage_stream)
                      | (taken_stream != credit_stream)
                      | (taken_value != credit_value)
                      | ~rst_n;

  dce_icg u_message_gate (
    .clk         (clk),
    .enable      (message_load),
    .test_enable (scan_en),
    .gated_clk   (message_clk)
  );

  // Taken messages reach the sent pointers a cycle later, and the pending
  // flags read the recorded value meanwhile.
  always_ff @(posedge message_clk) begin
    if (!rst_n) begin
      credit_sent    <= '0;
      credit_pending <= '0;
      taken_valid    <= 1'b0;
      taken_stream   <= '0;
      taken_value    <= '0;
    end else begin
      credit_pending <= credit_change;
      taken_valid    <= credit_valid & credit_ready;
      taken_stream   <= credit_stream;
      taken_value    <= credit_value;
      if (taken_valid) begin
        credit_sent[taken_stream] <= taken_value;
      end
    end
  end

  // Staging and output registers
  always_ff @(posedge message_clk) begin
    if (!rst_n) begin
      stage_valid   <= 1'b0;
      stage_stream  <= '0;
      credit_valid  <= 1'b0;
      credit_stream <= '0;
      credit_after  <= {{(NUM_STREAMS - 1){1'b1}}, 1'b0};
    end else begin
      if (!stage_valid || credit_free) begin
        stage_valid  <= credit_found;
        stage_stream <= credit_pick;
      end

      if (credit_load) begin
        for (int s = 0; s < NUM_STREAMS; s++) begin
          credit_after[s] <= (3'(s) > credit_pick);
        end
      end

      if (credit_free) begin
        credit_valid  <= stage_valid;
        credit_stream <= stage_stream;
      end
    end
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

`ifndef SYNTHESIS
  // Checks begin with the first reset, because after power-up the
  // synchronised resets take two edges to assert.
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      checks_on <= 1'b1;
    end
  end

  for (genvar s = 0; s < NUM_STREAMS; s++) begin : g_check
    a_release_step : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      $past(rst_n) |-> $countones(release_gray[s] ^ $past(release_gray[s])) <= 1)
      else $error("release pointer of stream %0d moved more than one step", s);
  end

  for (genvar n = 0; n < NUM_CHANNELS; n++) begin : g_channel_check
    a_gate_on : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      ch_in_valid[n] |-> ch_gate_on[n])
      else $error("quarter sent to channel %0d with its gate closed", n);
  end
`endif

endmodule
