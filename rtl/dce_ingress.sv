// =============================================================================
// dce_ingress.sv
// AXI4 write slave, window check, landed bits and window pointers
// =============================================================================

module dce_ingress
  import dce_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    rst_link_n,
  input  logic                    scan_en,

  // AXI4 write slave
  input  logic                    s_axi_awvalid,
  output logic                    s_axi_awready,
  input  logic [S_ID_BITS-1:0]    s_axi_awid,
  input  logic [S_ADDR_BITS-1:0]  s_axi_awaddr,
  input  logic [7:0]              s_axi_awlen,
  input  logic [2:0]              s_axi_awsize,
  input  logic [1:0]              s_axi_awburst,
  input  logic                    s_axi_wvalid,
  output logic                    s_axi_wready,
  input  logic [LINE_BITS-1:0]    s_axi_wdata,
  input  logic [LINE_BYTES-1:0]   s_axi_wstrb,
  input  logic                    s_axi_wlast,
  output logic                    s_axi_bvalid,
  input  logic                    s_axi_bready,
  output logic [S_ID_BITS-1:0]    s_axi_bid,
  output logic [1:0]              s_axi_bresp,

  // Reorder buffer write
  output logic                    rob_write,
  output logic                    rob_group,
  output logic [6:0]              rob_addr,
  output logic [LINE_BITS-1:0]    rob_data,

  // Window pointers, Gray coded
  output logic [NUM_STREAMS-1:0][PTR_BITS-1:0] frontier_gray,
  output logic [NUM_STREAMS-1:0][PTR_BITS-1:0] freed_gray,
  input  logic [NUM_STREAMS-1:0][PTR_BITS-1:0] release_gray
);

  localparam int         QUEUE_DEPTH = 2;
  localparam int         RESP_DEPTH  = 4;
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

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
  // Address queue
  // ===========================================================================

  // A burst keeps its entry through a window reset, so that its remaining
  // beats are still taken and answered. Only the link reset clears the queue.
  logic [QUEUE_DEPTH-1:0]                queue_valid;
  logic [QUEUE_DEPTH-1:0][S_ID_BITS-1:0] queue_id;
  logic [QUEUE_DEPTH-1:0][2:0]           queue_stream;
  logic [QUEUE_DEPTH-1:0][PTR_BITS-1:0]  queue_line;
  logic [QUEUE_DEPTH-1:0][7:0]           queue_beats;
  logic [QUEUE_DEPTH-1:0]                queue_legal;
  logic [QUEUE_DEPTH-1:0]                queue_aborted;
  logic [QUEUE_DEPTH-1:0]                queue_dropped;
  logic                                  queue_head;
  logic                                  queue_tail;
  logic [2:0]                            bursts_open;

  logic                 aw_take;
  logic                 aw_legal;
  logic                 w_take;
  logic                 head_valid;
  logic [S_ID_BITS-1:0] head_id;
  logic [2:0]           head_stream;
  logic [PTR_BITS-1:0]  head_line;
  logic                 head_last;
  logic                 head_dropped;
  logic                 accept;
  logic                 resp_push;
  logic                 resp_pop;

  assign s_axi_awready = rst_n
                       & ~(&queue_valid)
                       & (bursts_open != 3'(RESP_DEPTH));
  assign aw_take       = s_axi_awvalid & s_axi_awready;
  assign aw_legal      = (s_axi_awaddr[5:0] == 6'd0)
                       & (s_axi_awsize == 3'd6)
                       & (s_axi_awburst == 2'd1);

  assign head_valid    = queue_valid[queue_head];
  assign head_id       = queue_id[queue_head];
  assign head_stream   = queue_stream[queue_head];
  assign head_line     = queue_line[queue_head];
  assign head_last     = (queue_beats[queue_head] == 8'd0);
  assign head_dropped  = queue_dropped[queue_head];

  assign s_axi_wready  = rst_n & head_valid;
  assign w_take        = s_axi_wvalid & s_axi_wready;

  // Burst gate: address queue, responses and rob_write. A window reset opens
  // it too, because it marks the queued bursts as aborted.
  logic burst_load;
  logic burst_clk;

  assign burst_load = aw_take
                    | w_take
                    | resp_pop
                    | rob_write
                    | ~rst_n
                    | ~rst_link_n;

  dce_icg u_burst_gate (
    .clk         (clk),
    .enable      (burst_load),
    .test_enable (scan_en),
    .gated_clk   (burst_clk)
  );

  always_ff @(posedge burst_clk) begin
    if (!rst_link_n) begin
      queue_valid   <= '0;
      queue_id      <= '0;
      queue_stream  <= '0;
      queue_line    <= '0;
      queue_beats   <= '0;
      queue_legal   <= '0;
      queue_aborted <= '0;
      queue_dropped <= '0;
      queue_head    <= 1'b0;
      queue_tail    <= 1'b0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (!rst_n && queue_valid[i]) begin
          queue_aborted[i] <= 1'b1;
        end
        if (aw_take && queue_tail == 1'(i)) begin
          queue_valid[i]   <= 1'b1;
          queue_id[i]      <= s_axi_awid;
          queue_stream[i]  <= s_axi_awaddr[18:16];
          queue_line[i]    <= s_axi_awaddr[15:6];
          queue_beats[i]   <= s_axi_awlen;
          queue_legal[i]   <= aw_legal;
          queue_aborted[i] <= 1'b0;
          queue_dropped[i] <= 1'b0;
        end
        if (w_take && queue_head == 1'(i)) begin
          queue_line[i]    <= queue_line[i] + 1'b1;
          queue_beats[i]   <= queue_beats[i] - 1'b1;
          queue_dropped[i] <= queue_dropped[i] | ~accept;
          if (head_last) begin
            queue_valid[i] <= 1'b0;
          end
        end
      end
      if (aw_take) begin
        queue_tail <= ~queue_tail;
      end
      if (w_take && head_last) begin
        queue_head <= ~queue_head;
      end
    end
  end

  // ===========================================================================
  // Window pointers and landed bits
  // ===========================================================================

  logic [NUM_STREAMS*WINDOW_LINES-1:0] landed;
  logic [NUM_STREAMS*WINDOW_LINES-1:0] landed_next;
  pointer_t [NUM_STREAMS-1:0]          frontier_bin;
  pointer_t [NUM_STREAMS-1:0]          freed_bin;
  pointer_t [NUM_STREAMS-1:0]          release_sync;
  pointer_t [NUM_STREAMS-1:0]          release_bin;
  pointer_t [NUM_STREAMS-1:0]          frontier_lead;
  logic [NUM_STREAMS-1:0]              frontier_go;
  logic [NUM_STREAMS-1:0]              free_go;

  // Release pointer synchronisers
  for (genvar s = 0; s < NUM_STREAMS; s++) begin : g_release
    for (genvar b = 0; b < PTR_BITS; b++) begin : g_bit
      dce_sync u_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (release_gray[s][b]),
        .sync_out (release_sync[s][b])
      );
    end
  end

  // The frontier stops a full window ahead of the freed pointer, because the
  // slot there still holds a landed line of the previous lap.
  always_comb begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      release_bin[s]   = from_gray(release_sync[s]);
      free_go[s]       = (release_bin[s] != freed_bin[s]);
      frontier_lead[s] = frontier_bin[s] - freed_bin[s];
      frontier_go[s]   = landed[{3'(s), frontier_bin[s][SLOT_BITS-1:0]}]
                       & (frontier_lead[s] != pointer_t'(WINDOW_LINES));
    end
  end

  // Set from the reorder write stage, clear on free
  always_comb begin
    landed_next = landed;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (free_go[s]) begin
        landed_next[{3'(s), freed_bin[s][SLOT_BITS-1:0]}] = 1'b0;
      end
    end
    if (rob_write) begin
      landed_next[{rob_addr, rob_group}] = 1'b1;
    end
  end

  // Window gates
  logic landed_load;
  logic frontier_load;
  logic freed_load;
  logic landed_clk;
  logic frontier_clk;
  logic freed_clk;

  assign landed_load   = rob_write | (|free_go) | ~rst_n;
  assign frontier_load = (|frontier_go) | ~rst_n;
  assign freed_load    = (|free_go) | ~rst_n;

  dce_icg u_landed_gate (
    .clk         (clk),
    .enable      (landed_load),
    .test_enable (scan_en),
    .gated_clk   (landed_clk)
  );

  dce_icg u_frontier_gate (
    .clk         (clk),
    .enable      (frontier_load),
    .test_enable (scan_en),
    .gated_clk   (frontier_clk)
  );

  dce_icg u_freed_gate (
    .clk         (clk),
    .enable      (freed_load),
    .test_enable (scan_en),
    .gated_clk   (freed_clk)
  );

  always_ff @(posedge landed_clk) begin
    if (!rst_n) begin
      landed <= '0;
    end else begin
      landed <= landed_next;
    end
  end

  always_ff @(posedge frontier_clk) begin
    if (!rst_n) begin
      frontier_bin  <= '0;
      frontier_gray <= '0;
    end else begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        if (frontier_go[s]) begin
          frontier_bin[s]  <= frontier_bin[s] + 1'b1;
          frontier_gray[s] <= to_gray(frontier_bin[s] + 1'b1);
        end
      end
    end
  end

  always_ff @(posedge freed_clk) begin
    if (!rst_n) begin
      freed_bin  <= '0;
      freed_gray <= '0;
    end else begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        if (free_go[s]) begin
          freed_bin[s]  <= freed_bin[s] + 1'b1;
          freed_gray[s] <= to_gray(freed_bin[s] + 1'b1);
        end
      end
    end
  end

  // ===========================================================================
  // Beat judge and reorder write
  // ===========================================================================

  // Each queue entry is judged on its own and the head's verdict is chosen
  // last, so that the head select does not lie ahead of the window compare.
  // The write stage sets its landed bit one cycle late, so a beat to the slot
  // being written counts as landed.
  logic [QUEUE_DEPTH-1:0][7:0]          entry_slot;
  pointer_t [QUEUE_DEPTH-1:0]           entry_offset;
  logic [QUEUE_DEPTH-1:0]               entry_fits;
  logic                                 strobes_full;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      entry_slot[i]   = {queue_stream[i], queue_line[i][SLOT_BITS-1:0]};
      entry_offset[i] = queue_line[i] - freed_bin[queue_stream[i]];
      entry_fits[i]   = queue_legal[i]
                      & ~queue_aborted[i]
                      & (entry_offset[i][PTR_BITS-1:SLOT_BITS] == '0)
                      & ~landed[entry_slot[i]]
                      & ~(rob_write & ({rob_addr, rob_group} == entry_slot[i]));
    end
  end

  assign strobes_full = &s_axi_wstrb;
  assign accept       = w_take & strobes_full & entry_fits[queue_head];

  always_ff @(posedge burst_clk) begin
    if (!rst_n) begin
      rob_write <= 1'b0;
    end else begin
      rob_write <= accept;
    end
  end

  // The line registers load on every beat taken, and only rob_write waits
  // for the judgement, so that the window compare does not drive the gate
  // of all 512 data bits. Nothing reads them while rob_write is low.
  logic line_load;
  logic line_clk;

  assign line_load = w_take | ~rst_n;

  dce_icg u_line_gate (
    .clk         (clk),
    .enable      (line_load),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (!rst_n) begin
      rob_group <= 1'b0;
      rob_addr  <= '0;
      rob_data  <= '0;
    end else begin
      rob_group <= head_line[0];
      rob_addr  <= {head_stream, head_line[SLOT_BITS-1:1]};
      rob_data  <= s_axi_wdata;
    end
  end

  // ===========================================================================
  // Write responses
  // ===========================================================================

  logic [RESP_DEPTH-1:0][S_ID_BITS-1:0] resp_id;
  logic [RESP_DEPTH-1:0]                resp_error;
  logic [1:0]                           resp_head;
  logic [1:0]                           resp_tail;
  logic [2:0]                           resp_count;

  assign resp_push    = w_take & head_last;
  assign resp_pop     = s_axi_bvalid & s_axi_bready;
  assign s_axi_bvalid = (resp_count != 3'd0);
  assign s_axi_bid    = resp_id[resp_head];
  assign s_axi_bresp  = resp_error[resp_head] ? RESP_SLVERR : RESP_OKAY;

  always_ff @(posedge burst_clk) begin
    if (!rst_link_n) begin
      resp_id     <= '0;
      resp_error  <= '0;
      resp_head   <= '0;
      resp_tail   <= '0;
      resp_count  <= '0;
      bursts_open <= '0;
    end else begin
      if (resp_push) begin
        resp_id[resp_tail]    <= head_id;
        resp_error[resp_tail] <= head_dropped | ~accept;
        resp_tail             <= resp_tail + 1'b1;
      end
      if (resp_pop) begin
        resp_head <= resp_head + 1'b1;
      end
      resp_count  <= resp_count + 3'(resp_push) - 3'(resp_pop);
      bursts_open <= bursts_open + 3'(aw_take) - 3'(resp_pop);
    end
  end

  // ===========================================================================
  // Assertions
  // ===========================================================================

`ifndef SYNTHESIS
  // Checks begin with the first reset, because after power-up the
  // synchronised resets take two edges to assert.
  bit checks_on      = 1'b0;
  bit link_checks_on = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      checks_on <= 1'b1;
    end
    if (rst_link_n === 1'b0) begin
      link_checks_on <= 1'b1;
    end
  end

  for (genvar s = 0; s < NUM_STREAMS; s++) begin : g_check
    a_frontier_step : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      $past(rst_n) |-> $countones(frontier_gray[s] ^ $past(frontier_gray[s])) <= 1)
      else $error("frontier of stream %0d moved more than one step", s);

    a_freed_step : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      $past(rst_n) |-> $countones(freed_gray[s] ^ $past(freed_gray[s])) <= 1)
      else $error("freed pointer of stream %0d moved more than one step", s);

    a_land_free : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
      !(free_go[s] && rob_write
        && {rob_addr, rob_group} == {3'(s), freed_bin[s][SLOT_BITS-1:0]}))
      else $error("landing and free of one slot of stream %0d", s);
  end

  a_resp_room : assert property (@(posedge clk) disable iff (rst_link_n !== 1'b1 || !link_checks_on)
    resp_push |-> (resp_count != 3'(RESP_DEPTH)) || resp_pop)
    else $error("write response queue overflow");
`endif

endmodule
