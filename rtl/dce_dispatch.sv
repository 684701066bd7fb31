// =============================================================================
// dce_dispatch.sv
// In-order release of landed lines to the channels, and window credit
// =============================================================================

module dce_dispatch
  import dce_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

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

  always_ff @(posedge clk) begin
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

  // A stream is ready when a landed line waits and its input buffer in the
  // channel is empty, which the channel's count of taken lines tells.
  logic [NUM_STREAMS-1:0][1:0] sent;
  logic [NUM_STREAMS-1:0][1:0] taken;
  logic [NUM_STREAMS-1:0]      ready;

  always_comb begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      taken[s] = ch_in_taken[s/2][2*(s%2) +: 2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= '0;
    end else begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        ready[s] <= (frontier_bin[s] != release_bin[s]) & (sent[s] == taken[s]);
      end
    end
  end

  // ===========================================================================
  // Line selection per channel
  // ===========================================================================

  logic [1:0]                   cycle;
  logic [NUM_CHANNELS-1:0]      read_valid;
  logic [NUM_CHANNELS-1:0][1:0] read_count;
  logic [NUM_CHANNELS-1:0]      read_local;
  logic [NUM_CHANNELS-1:0]      read_group;
  logic [NUM_CHANNELS-1:0][6:0] read_line_addr;
  logic [NUM_CHANNELS-1:0]      last_local;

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
  always_comb begin
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      line_done[n]      = read_valid[n] & (read_count[n] == 2'd3);
      start_local[n]    = ready[2*n+1] & (~ready[2*n] | ~last_local[n]);
      start[n]          = (~read_valid[n] | line_done[n])
                        & (ready[2*n] | ready[2*n+1])
                        & ch_gate_open[n]
                        & rob_gate_open;
      start_stream[n]   = {2'(n), start_local[n]};
      start_line[n]     = release_bin[start_stream[n]];
      next_valid[n]     = start[n] | (read_valid[n] & ~line_done[n]);
      next_group[n]     = start[n] ? start_line[n][0] : read_group[n];
      next_line_addr[n] = start[n] ? {start_stream[n], start_line[n][SLOT_BITS-1:1]}
                                   : read_line_addr[n];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle          <= '0;
      read_valid     <= '0;
      read_count     <= '0;
      read_local     <= '0;
      read_group     <= '0;
      read_line_addr <= '0;
      last_local     <= '0;
      sent           <= '0;
      release_bin    <= '0;
      release_gray   <= '0;
    end else begin
      cycle <= cycle + 1'b1;
      for (int n = 0; n < NUM_CHANNELS; n++) begin
        read_valid[n]     <= next_valid[n];
        read_group[n]     <= next_group[n];
        read_line_addr[n] <= next_line_addr[n];
        if (start[n]) begin
          read_count[n] <= 2'd0;
          read_local[n] <= start_local[n];
          last_local[n] <= start_local[n];
          sent[start_stream[n]] <= sent[start_stream[n]] + 1'b1;
        end else if (read_valid[n]) begin
          read_count[n] <= read_count[n] + 1'b1;
        end
        if (line_done[n]) begin
          release_bin[{2'(n), read_local[n]}]  <= release_bin[{2'(n), read_local[n]}] + 1'b1;
          release_gray[{2'(n), read_local[n]}] <= to_gray(release_bin[{2'(n), read_local[n]}] + 1'b1);
        end
      end
    end
  end

  // ===========================================================================
  // Reorder buffer reads
  // ===========================================================================

  // Channel n reads quarter (cycle + n) mod 4, so macro pair p of either
  // group is read in the next cycle only by channel (p - cycle - 1) mod 4.
  logic [1:0]       next_cycle;
  logic [15:0][1:0] reader;

  assign next_cycle = cycle + 1'b1;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      reader[i] = 2'((i % 8) / 2) - next_cycle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rob_read      <= '0;
      rob_read_addr <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        rob_read[i] <= next_valid[reader[i]] & (next_group[reader[i]] == 1'(i / 8));
        if (next_valid[reader[i]]) begin
          rob_read_addr[i] <= next_line_addr[reader[i]];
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
      data_valid    <= '0;
      data_local    <= '0;
      data_group    <= '0;
      data_quarter  <= '0;
      ch_in_valid   <= '0;
      ch_in_stream  <= '0;
      ch_in_quarter <= '0;
      ch_in_data    <= '0;
    end else begin
      for (int n = 0; n < NUM_CHANNELS; n++) begin
        data_valid[n]   <= read_valid[n];
        data_local[n]   <= read_local[n];
        data_group[n]   <= read_group[n];
        data_quarter[n] <= cycle + 2'(n);
        ch_in_valid[n]  <= data_valid[n];
        if (data_valid[n]) begin
          ch_in_stream[n]  <= data_local[n];
          ch_in_quarter[n] <= data_quarter[n];
          ch_in_data[n]    <= {rob_read_data[{data_group[n], data_quarter[n], 1'b1}],
                               rob_read_data[{data_group[n], data_quarter[n], 1'b0}]};
        end
      end
    end
  end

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

  pointer_t [NUM_STREAMS-1:0] credit_sent;
  pointer_t [NUM_STREAMS-1:0] credit_base;
  logic [NUM_STREAMS-1:0]     credit_pending;
  logic [2:0]                 credit_stream;
  pointer_t                   credit_value;
  logic [2:0]                 credit_last;
  logic                       credit_taken;
  logic                       credit_free;
  logic                       credit_found;
  logic [2:0]                 credit_pick;

  assign credit_taken = credit_valid & credit_ready;
  assign credit_free  = ~credit_valid | credit_taken;
  assign credit_data  = {credit_stream, 19'd0, credit_value};

  // The offered stream is left out of the search, since its message is
  // brought up to date in place until it is taken.
  always_comb begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      credit_base[s]    = (credit_taken && credit_stream == 3'(s)) ? credit_value
                                                                    : credit_sent[s];
      credit_pending[s] = (freed_bin[s] != credit_base[s])
                        & ~(credit_valid & ~credit_taken & (credit_stream == 3'(s)));
    end
    credit_found = 1'b0;
    credit_pick  = credit_last;
    for (int k = 1; k <= NUM_STREAMS; k++) begin
      if (!credit_found && credit_pending[3'(credit_last + 3'(k))]) begin
        credit_found = 1'b1;
        credit_pick  = credit_last + 3'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_sent   <= '0;
      credit_valid  <= 1'b0;
      credit_stream <= '0;
      credit_value  <= '0;
      credit_last   <= '0;
    end else begin
      if (credit_taken) begin
        credit_sent[credit_stream] <= credit_value;
      end
      if (credit_free) begin
        credit_valid <= credit_found;
        if (credit_found) begin
          credit_stream <= credit_pick;
          credit_value  <= freed_bin[credit_pick];
          credit_last   <= credit_pick;
        end
      end else begin
        credit_value <= freed_bin[credit_stream];
      end
    end
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

`ifndef SYNTHESIS
  for (genvar s = 0; s < NUM_STREAMS; s++) begin : g_check
    a_release_step : assert property (@(posedge clk) disable iff (!rst_n)
      $past(rst_n) |-> $countones(release_gray[s] ^ $past(release_gray[s])) <= 1)
      else $error("release pointer of stream %0d moved more than one step", s);
  end

  for (genvar n = 0; n < NUM_CHANNELS; n++) begin : g_channel_check
    a_gate_on : assert property (@(posedge clk) disable iff (!rst_n)
      ch_in_valid[n] |-> ch_gate_on[n])
      else $error("quarter sent to channel %0d with its gate closed", n);

    a_own_stream : assert property (@(posedge clk) disable iff (!rst_n)
      (start[n] && line_done[n]) |-> (start_local[n] != read_local[n]))
      else $error("channel %0d restarted the stream it is releasing", n);
  end
`endif

endmodule
