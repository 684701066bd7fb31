// =============================================================================
// dce_window_tb.sv
// Unit testbench of ingress, reorder buffer and dispatch
// =============================================================================

`timescale 1ns/1ps

module dce_window_tb;
  import dce_pkg::*;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic clk_core = 1'b0;
  logic clk_pcie = 1'b0;
  logic rst_core_n;
  logic rst_pcie_n;
  logic rst_link_n;
  real  pcie_phase;

  initial begin
    pcie_phase = real'($urandom_range(0, 1999)) / 1000.0;
    fork
      forever #0.5 clk_core = ~clk_core;
      begin
        #(pcie_phase);
        forever #1.0 clk_pcie = ~clk_pcie;
      end
    join
  end

  // ===========================================================================
  // Units under test
  // ===========================================================================

  logic                   s_axi_awvalid;
  logic                   s_axi_awready;
  logic [S_ID_BITS-1:0]   s_axi_awid;
  logic [S_ADDR_BITS-1:0] s_axi_awaddr;
  logic [7:0]             s_axi_awlen;
  logic [2:0]             s_axi_awsize;
  logic [1:0]             s_axi_awburst;
  logic                   s_axi_wvalid;
  logic                   s_axi_wready;
  logic [LINE_BITS-1:0]   s_axi_wdata;
  logic [LINE_BYTES-1:0]  s_axi_wstrb;
  logic                   s_axi_wlast;
  logic                   s_axi_bvalid;
  logic                   s_axi_bready;
  logic [S_ID_BITS-1:0]   s_axi_bid;
  logic [1:0]             s_axi_bresp;

  logic                   rob_write;
  logic                   rob_group;
  logic [6:0]             rob_addr;
  logic [LINE_BITS-1:0]   rob_data;
  logic [15:0]            rob_read;
  logic [15:0][6:0]       rob_read_addr;
  logic [15:0][63:0]      rob_read_data;
  logic                   rob_clk;

  logic [NUM_STREAMS-1:0][PTR_BITS-1:0] frontier_gray;
  logic [NUM_STREAMS-1:0][PTR_BITS-1:0] freed_gray;
  logic [NUM_STREAMS-1:0][PTR_BITS-1:0] release_gray;

  logic [NUM_CHANNELS-1:0]                    ch_in_valid;
  logic [NUM_CHANNELS-1:0]                    ch_in_stream;
  logic [NUM_CHANNELS-1:0][1:0]               ch_in_quarter;
  logic [NUM_CHANNELS-1:0][QUARTER_BITS-1:0]  ch_in_data;
  logic [NUM_CHANNELS-1:0][3:0]               ch_in_taken;
  logic [NUM_CHANNELS-1:0]                    ch_idle;
  logic [NUM_CHANNELS-1:0]                    ch_gate_req;
  logic [NUM_CHANNELS-1:0]                    ch_gate_on;
  logic                                       rob_gate_req;
  logic                                       rob_gate_on;

  logic        credit_valid;
  logic        credit_ready;
  logic [31:0] credit_data;

  dce_ingress u_ingress (
    .clk           (clk_pcie),
    .rst_n         (rst_pcie_n),
    .rst_link_n    (rst_link_n),
    .scan_en       (1'b0),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awid    (s_axi_awid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awlen   (s_axi_awlen),
    .s_axi_awsize  (s_axi_awsize),
    .s_axi_awburst (s_axi_awburst),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wlast   (s_axi_wlast),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bid     (s_axi_bid),
    .s_axi_bresp   (s_axi_bresp),
    .rob_write     (rob_write),
    .rob_group     (rob_group),
    .rob_addr      (rob_addr),
    .rob_data      (rob_data),
    .frontier_gray (frontier_gray),
    .freed_gray    (freed_gray),
    .release_gray  (release_gray)
  );

  dce_rob u_rob (
    .write_clk   (clk_pcie),
    .write       (rob_write),
    .write_group (rob_group),
    .write_addr  (rob_addr),
    .write_data  (rob_data),
    .read_clk    (rob_clk),
    .read        (rob_read),
    .read_addr   (rob_read_addr),
    .read_data   (rob_read_data)
  );

  dce_dispatch u_dispatch (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .scan_en       (1'b0),
    .frontier_gray (frontier_gray),
    .freed_gray    (freed_gray),
    .release_gray  (release_gray),
    .rob_read      (rob_read),
    .rob_read_addr (rob_read_addr),
    .rob_read_data (rob_read_data),
    .ch_in_valid   (ch_in_valid),
    .ch_in_stream  (ch_in_stream),
    .ch_in_quarter (ch_in_quarter),
    .ch_in_data    (ch_in_data),
    .ch_in_taken   (ch_in_taken),
    .ch_idle       (ch_idle),
    .ch_gate_req   (ch_gate_req),
    .ch_gate_on    (ch_gate_on),
    .rob_gate_req  (rob_gate_req),
    .rob_gate_on   (rob_gate_on),
    .credit_valid  (credit_valid),
    .credit_ready  (credit_ready),
    .credit_data   (credit_data)
  );

  dce_icg u_rob_gate (
    .clk         (clk_core),
    .enable      (rob_enable),
    .test_enable (1'b0),
    .gated_clk   (rob_clk)
  );

  // ===========================================================================
  // Regional gates of the top
  // ===========================================================================

  // As in the top, each enable follows its request a cycle later and the gate
  // state follows the enable, so a gate reports open two cycles after the
  // request. A blocked gate stays shut, which holds a channel's lines in the
  // reorder buffer.
  logic [NUM_CHANNELS-1:0] gate_enable;
  logic [NUM_CHANNELS-1:0] gate_block;
  logic                    rob_enable;

  initial gate_block = '0;

  always @(posedge clk_core) begin
    gate_enable <= ch_gate_req & ~gate_block;
    ch_gate_on  <= gate_enable;
    rob_enable  <= rob_gate_req;
    rob_gate_on <= rob_enable;
  end

  // ===========================================================================
  // Scoreboard
  // ===========================================================================

  int errors = 0;
  int lines_delivered = 0;
  int credits_taken = 0;

  int                   credit_line [NUM_STREAMS];
  int                   delivered [NUM_STREAMS];
  bit                   accepted [NUM_STREAMS][int];
  logic [LINE_BITS-1:0] expect_data [NUM_STREAMS][int];

  task automatic fail(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  task automatic clear_scoreboard();
    for (int s = 0; s < NUM_STREAMS; s++) begin
      credit_line[s] = 0;
      delivered[s]   = 0;
      accepted[s].delete();
      expect_data[s].delete();
    end
  endtask

  function automatic int first_hole(int s);
    int line;
    line = delivered[s];
    while (accepted[s].exists(line)) begin
      line++;
    end
    return line;
  endfunction

  // ===========================================================================
  // AXI master
  // ===========================================================================

  typedef struct {
    int                   burst;
    logic [LINE_BITS-1:0] data;
    logic [LINE_BYTES-1:0] strobe;
    bit                   last;
  } beat_t;

  typedef struct {
    int                   burst;
    logic [S_ID_BITS-1:0] id;
    logic [S_ADDR_BITS-1:0] addr;
    logic [7:0]           len;
    logic [2:0]           size;
    logic [1:0]           kind;
  } address_t;

  address_t aw_queue [$];
  beat_t    w_queue [$];
  int       resp_queue [$];
  logic [1:0]           resp_expect [int];
  logic [S_ID_BITS-1:0] resp_id [int];
  bit                   burst_done [int];
  int       burst_count = 0;
  bit       link_flush = 1'b0;
  bit       back_to_back = 1'b0;
  int       wready_gaps = 0;
  int       w_current;

  // Beats are judged at issue against the sender's own credit. Lines further
  // than one window beyond the credit are never in the ingress window, and
  // lines behind it were freed, so every beat's outcome is known here.
  task automatic send_burst(int s, int line, int len, int fault = 0, int fault_beat = -1);
    address_t address;
    beat_t    beat;
    bit       any_drop;
    int       b;
    b = burst_count++;
    address.burst = b;
    address.id    = S_ID_BITS'($urandom);
    address.addr  = {3'(s), PTR_BITS'(line), 6'd0};
    address.len   = 8'(len - 1);
    address.size  = 3'd6;
    address.kind  = 2'd1;
    if (fault == 1) address.size = 3'd5;
    if (fault == 2) address.kind = 2'd2;
    if (fault == 3) address.addr[5:0] = 6'd32;
    any_drop = 1'b0;
    for (int i = 0; i < len; i++) begin
      int  l;
      bit  take;
      l = line + i;
      beat.burst  = b;
      for (int k = 0; k < LINE_BITS / 32; k++) beat.data[32*k +: 32] = $urandom;
      beat.strobe = '1;
      beat.last   = (i == len - 1);
      if (fault == 4 && i == fault_beat) beat.strobe[$urandom_range(0, 63)] = 1'b0;
      take = (fault == 0 || (fault == 4 && i != fault_beat))
           && (l - credit_line[s] >= 0) && (l - credit_line[s] < WINDOW_LINES)
           && !accepted[s].exists(l);
      if (take) begin
        accepted[s][l]    = 1'b1;
        expect_data[s][l] = beat.data;
      end else begin
        any_drop = 1'b1;
      end
      w_queue.push_back(beat);
    end
    resp_expect[b] = any_drop ? 2'b10 : 2'b00;
    resp_id[b]     = address.id;
    burst_done[b]  = 1'b0;
    resp_queue.push_back(b);
    aw_queue.push_back(address);
  endtask

  always @(posedge clk_pcie) begin
    if (link_flush) begin
      s_axi_awvalid <= 1'b0;
    end else if (!s_axi_awvalid || s_axi_awready) begin
      if (aw_queue.size() != 0 && (back_to_back || $urandom_range(0, 3) != 0)) begin
        address_t address;
        address = aw_queue.pop_front();
        s_axi_awvalid <= 1'b1;
        s_axi_awid    <= address.id;
        s_axi_awaddr  <= address.addr;
        s_axi_awlen   <= address.len;
        s_axi_awsize  <= address.size;
        s_axi_awburst <= address.kind;
      end else begin
        s_axi_awvalid <= 1'b0;
      end
    end
  end

  always @(posedge clk_pcie) begin
    if (s_axi_wvalid && s_axi_wready && s_axi_wlast) begin
      burst_done[w_current] = 1'b1;
    end
    if (back_to_back && s_axi_wvalid && !s_axi_wready && rst_pcie_n) begin
      wready_gaps++;
    end
    if (link_flush) begin
      s_axi_wvalid <= 1'b0;
    end else if (!s_axi_wvalid || s_axi_wready) begin
      if (w_queue.size() != 0 && (back_to_back || $urandom_range(0, 4) != 0)) begin
        beat_t beat;
        beat = w_queue.pop_front();
        w_current     <= beat.burst;
        s_axi_wvalid  <= 1'b1;
        s_axi_wdata   <= beat.data;
        s_axi_wstrb   <= beat.strobe;
        s_axi_wlast   <= beat.last;
      end else begin
        s_axi_wvalid <= 1'b0;
      end
    end
  end

  always @(posedge clk_pcie) begin
    s_axi_bready <= back_to_back || ($urandom_range(0, 3) != 0);
    if (s_axi_bvalid && s_axi_bready && rst_link_n) begin
      if (resp_queue.size() == 0) begin
        fail("write response without a burst");
      end else begin
        int b;
        b = resp_queue.pop_front();
        if (s_axi_bid !== resp_id[b] || s_axi_bresp !== resp_expect[b]) begin
          fail($sformatf("burst %0d: response id %0h resp %0d, expected id %0h resp %0d",
                         b, s_axi_bid, s_axi_bresp, resp_id[b], resp_expect[b]));
        end
      end
    end
  end

  // ===========================================================================
  // Credit receiver
  // ===========================================================================

  bit credit_hold = 1'b0;
  bit credit_follow [NUM_STREAMS];

  initial begin
    for (int s = 0; s < NUM_STREAMS; s++) credit_follow[s] = 1'b0;
  end

  always @(posedge clk_core) begin
    credit_ready <= !credit_hold && ($urandom_range(0, 4) != 0);
    if (credit_valid && credit_ready && rst_core_n) begin
      int                  s;
      int                  step;
      int                  freed_now;
      int                  old_line;
      logic [PTR_BITS-1:0] step_bits;
      logic [PTR_BITS-1:0] freed_bits;
      s          = int'(credit_data[31:29]);
      step_bits  = credit_data[9:0] - PTR_BITS'(credit_line[s]);
      freed_bits = u_ingress.freed_bin[s] - PTR_BITS'(credit_line[s]);
      step       = int'(step_bits);
      freed_now  = int'(freed_bits);
      if (credit_data[28:10] != '0) begin
        fail("credit message with bits 28:10 set");
      end
      if (step == 0 || step > freed_now) begin
        fail($sformatf("stream %0d credit %0d after %0d, ingress freed %0d",
                       s, credit_data[9:0], credit_line[s] % 1024, u_ingress.freed_bin[s]));
      end
      old_line = credit_line[s];
      credit_line[s] += step;
      credits_taken++;
      if (credit_follow[s]) begin
        fork
          follow_credit(s, old_line + WINDOW_LINES, step);
        join_none
      end
    end
  end

  // Writes the lines that a credit message has just allowed
  task automatic follow_credit(int s, int line, int count);
    @(posedge clk_pcie);
    send_burst(s, line, count);
  endtask

  // ===========================================================================
  // Credit port rules
  // ===========================================================================

  // An offered message keeps its stream until taken and carries the freed
  // pointer that dispatch holds for that stream. A stream with a changed
  // pointer waits for at most the two messages already staged and one
  // message of each other stream, so no other stream passes it three times.
  localparam int CREDIT_WAIT_MESSAGES = NUM_STREAMS + 1;

  logic                                 offer_before;
  logic [2:0]                           stream_before;
  int                                   credit_wait [NUM_STREAMS];
  int                                   passed_by [NUM_STREAMS][NUM_STREAMS];
  int                                   change_cycle [NUM_STREAMS];
  int                                   core_cycle = 0;
  int                                   latency_min = 1000;
  int                                   latency_max = 0;

  initial begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      credit_wait[s]  = -1;
      change_cycle[s] = -1;
      for (int t = 0; t < NUM_STREAMS; t++) passed_by[s][t] = 0;
    end
  end

  always @(posedge clk_core) begin
    core_cycle++;
    if (!rst_core_n) begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        credit_wait[s]  = -1;
        change_cycle[s] = -1;
        for (int t = 0; t < NUM_STREAMS; t++) passed_by[s][t] = 0;
      end
    end else begin
      if (offer_before && (credit_valid !== 1'b1 || credit_data[31:29] !== stream_before)) begin
        fail($sformatf("credit message of stream %0d withdrawn before it was taken", stream_before));
      end
      if (credit_valid && credit_data[9:0] !== u_dispatch.freed_bin[credit_data[31:29]]) begin
        fail($sformatf("stream %0d offered line %0d, freed pointer is %0d", credit_data[31:29],
                       credit_data[9:0], u_dispatch.freed_bin[credit_data[31:29]]));
      end
      for (int s = 0; s < NUM_STREAMS; s++) begin
        bit offered;
        offered = credit_valid && credit_data[31:29] == 3'(s);
        if (offered && change_cycle[s] >= 0) begin
          if (core_cycle - change_cycle[s] < latency_min) latency_min = core_cycle - change_cycle[s];
          if (core_cycle - change_cycle[s] > latency_max) latency_max = core_cycle - change_cycle[s];
          change_cycle[s] = -1;
        end
        if (offered || u_dispatch.freed_bin[s] == PTR_BITS'(credit_line[s])) begin
          for (int t = 0; t < NUM_STREAMS; t++) passed_by[s][t] = 0;
        end
        if (offered) begin
          credit_wait[s] = -1;
        end else if (u_dispatch.freed_bin[s] != PTR_BITS'(credit_line[s])) begin
          if (credit_wait[s] < 0) credit_wait[s] = 0;
          if (change_cycle[s] < 0) change_cycle[s] = core_cycle;
          if (credit_valid && credit_ready) begin
            credit_wait[s]++;
            passed_by[s][credit_data[31:29]]++;
            if (passed_by[s][credit_data[31:29]] > 2) begin
              fail($sformatf("stream %0d passed three times by stream %0d", s, credit_data[31:29]));
              passed_by[s][credit_data[31:29]] = 0;
            end
          end
          if (credit_wait[s] > CREDIT_WAIT_MESSAGES) begin
            fail($sformatf("stream %0d passed over by %0d credit messages", s, credit_wait[s]));
            credit_wait[s] = -1;
          end
        end
      end
    end
    offer_before  <= rst_core_n && credit_valid && !credit_ready;
    stream_before <= credit_data[31:29];
  end

  // ===========================================================================
  // Channel input buffers
  // ===========================================================================

  // A line still arriving takes one of its stream's places. A line that
  // overflows is counted as taken once complete, so dispatch goes on after
  // the error.
  localparam int BUFFER_LINES = 2;

  int                   part_count [NUM_CHANNELS][2];
  int                   part_quarter [NUM_CHANNELS][2];
  logic [LINE_BITS-1:0] part_line [NUM_CHANNELS][2];
  int                   held [NUM_CHANNELS][2];
  int                   take_wait [NUM_CHANNELS][2][BUFFER_LINES];
  logic [1:0]           taken_count [NUM_CHANNELS][2];
  int                   take_delay_max = 12;
  int                   two_lines_held = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      for (int n = 0; n < NUM_CHANNELS; n++) begin
        for (int j = 0; j < 2; j++) begin
          part_count[n][j]  = 0;
          held[n][j]        = 0;
          taken_count[n][j] = 2'd0;
        end
      end
    end else begin
      int phase;
      phase = -1;
      for (int n = 0; n < NUM_CHANNELS; n++) begin

        // Takes, head first
        for (int j = 0; j < 2; j++) begin
          bit take;
          take = held[n][j] != 0 && take_wait[n][j][0] == 0;
          for (int k = 0; k < held[n][j]; k++) begin
            if (take_wait[n][j][k] != 0) take_wait[n][j][k]--;
          end
          if (take) begin
            for (int k = 1; k < held[n][j]; k++) take_wait[n][j][k-1] = take_wait[n][j][k];
            held[n][j]--;
            taken_count[n][j] = taken_count[n][j] + 2'd1;
          end
        end

        // Quarters
        if (ch_in_valid[n]) begin
          int j;
          int q;
          int s;
          j = int'(ch_in_stream[n]);
          q = int'(ch_in_quarter[n]);
          s = 2 * n + j;
          if (phase < 0) phase = (q - n + 4) % 4;
          if ((q - n + 4) % 4 != phase) fail("two channels read one macro pair");
          if (!ch_gate_on[n]) fail($sformatf("channel %0d quarter with gate closed", n));
          if (held[n][j] == BUFFER_LINES) begin
            fail($sformatf("stream %0d overflow, quarter with %0d lines held", s, held[n][j]));
          end
          if (part_count[n][1-j] != 0) fail($sformatf("channel %0d lines interleave", n));
          if (part_count[n][j] != 0 && q != (part_quarter[n][j] + 1) % 4) begin
            fail($sformatf("stream %0d quarter %0d out of rotation", s, q));
          end
          part_quarter[n][j] = q;
          part_line[n][j][QUARTER_BITS*q +: QUARTER_BITS] = ch_in_data[n];
          part_count[n][j]++;
          if (part_count[n][j] == 4) begin
            check_line(s, part_line[n][j]);
            part_count[n][j] = 0;
            if (held[n][j] == BUFFER_LINES) begin
              taken_count[n][j] = taken_count[n][j] + 2'd1;
            end else begin
              take_wait[n][j][held[n][j]] = $urandom_range(0, take_delay_max);
              held[n][j]++;
              if (held[n][j] == 2) two_lines_held++;
            end
          end
        end else begin
          for (int j = 0; j < 2; j++) begin
            if (part_count[n][j] != 0) fail($sformatf("channel %0d line broken off", n));
          end
        end
      end
    end
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      ch_in_taken[n] <= {taken_count[n][1], taken_count[n][0]};
      ch_idle[n]     <= held[n][0] == 0 && held[n][1] == 0
                     && part_count[n][0] == 0 && part_count[n][1] == 0;
    end
  end

  task automatic check_line(int s, logic [LINE_BITS-1:0] data);
    int l;
    l = delivered[s];
    if (!accepted[s].exists(l)) begin
      fail($sformatf("stream %0d line %0d released but never accepted", s, l));
    end else if (data !== expect_data[s][l]) begin
      fail($sformatf("stream %0d line %0d data differs", s, l));
      for (int w = 0; w < 8; w++) begin
        if (data[64*w +: 64] !== expect_data[s][l][64*w +: 64]) begin
          $display("  word %0d is %h, expected %h", w, data[64*w +: 64],
                   expect_data[s][l][64*w +: 64]);
        end
      end
    end
    delivered[s]++;
    lines_delivered++;
  endtask

  // ===========================================================================
  // Sequences
  // ===========================================================================

  task automatic pcie_cycles(int count);
    repeat (count) @(posedge clk_pcie);
  endtask

  task automatic wait_quiet(int limit = 20000);
    int  cycles;
    bit  quiet;
    cycles = 0;
    quiet  = 1'b0;
    while (!quiet && cycles < limit) begin
      @(posedge clk_pcie);
      cycles++;
      quiet = aw_queue.size() == 0 && w_queue.size() == 0 && resp_queue.size() == 0
           && !s_axi_awvalid && !s_axi_wvalid;
      for (int s = 0; s < NUM_STREAMS; s++) begin
        if (delivered[s] != first_hole(s) || credit_line[s] != delivered[s]) quiet = 1'b0;
      end
    end
    if (!quiet) begin
      fail("traffic did not settle");
      for (int s = 0; s < NUM_STREAMS; s++) begin
        $display("  stream %0d delivered %0d hole %0d credit %0d", s, delivered[s],
                 first_hole(s), credit_line[s]);
      end
    end
    pcie_cycles(20);
  endtask

  // An address still on the bus at the reset would start a burst of the new
  // window, so the resets wait until every address has been taken.
  task automatic wait_addresses();
    while (aw_queue.size() != 0 || s_axi_awvalid) @(posedge clk_pcie);
  endtask

  // Both window resets assert together, as the top's synchronisers assert
  // them asynchronously, and each side leaves reset on its own.
  task automatic window_reset(bit link, int core_extra, int pcie_extra);
    #0.1;
    rst_pcie_n = 1'b0;
    rst_core_n = 1'b0;
    if (link) begin
      rst_link_n = 1'b0;
      link_flush = 1'b1;
      aw_queue.delete();
      w_queue.delete();
      resp_queue.delete();
    end else begin
      foreach (resp_queue[i]) begin
        if (!burst_done[resp_queue[i]]) resp_expect[resp_queue[i]] = 2'b10;
      end
    end
    clear_scoreboard();
    fork
      begin
        repeat (8 + pcie_extra) @(posedge clk_pcie);
        #0.1;
        rst_pcie_n = 1'b1;
        rst_link_n = 1'b1;
        link_flush = 1'b0;
      end
      begin
        repeat (16 + core_extra) @(posedge clk_core);
        #0.1;
        rst_core_n = 1'b1;
      end
    join
  endtask

  task automatic random_traffic(int bursts, int streams, bit with_faults);
    repeat (bursts) begin
      int s;
      int pick;
      s    = $urandom_range(0, streams - 1);
      pick = $urandom_range(0, 19);
      while (aw_queue.size() > 8) @(posedge clk_pcie);
      if (pick < 12) begin
        int hole;
        int line;
        int len;
        hole = first_hole(s);
        line = credit_line[s] + $urandom_range(0, WINDOW_LINES - 1);
        if (pick < 6 && hole < credit_line[s] + WINDOW_LINES) line = hole;
        len  = $urandom_range(1, 4);
        if (line + len > credit_line[s] + WINDOW_LINES) len = credit_line[s] + WINDOW_LINES - line;
        send_burst(s, line, len);
      end else if (pick < 14) begin
        send_burst(s, credit_line[s] - 1 - $urandom_range(0, 500), $urandom_range(1, 3));
      end else if (pick < 16) begin
        send_burst(s, credit_line[s] + 2 * WINDOW_LINES + $urandom_range(0, 800), 1);
      end else if (with_faults) begin
        send_burst(s, credit_line[s] + $urandom_range(0, WINDOW_LINES - 2), 2,
                   $urandom_range(1, 4), $urandom_range(0, 1));
      end
      pcie_cycles($urandom_range(0, 2));
    end
  endtask

  // Fills every hole up to the end of the credit window until the stream has
  // reached the given line
  task automatic fill_to(int s, int target);
    int guard;
    guard = 0;
    while (first_hole(s) < target && guard < 100000) begin
      int hole;
      hole = first_hole(s);
      if (hole < credit_line[s] + WINDOW_LINES) begin
        send_burst(s, hole, 1);
      end
      @(posedge clk_pcie);
      while (aw_queue.size() > 4) @(posedge clk_pcie);
      guard++;
    end
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  initial begin
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_awid    = '0;
    s_axi_awaddr  = '0;
    s_axi_awlen   = '0;
    s_axi_awsize  = '0;
    s_axi_awburst = '0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_wlast   = 1'b0;
    credit_ready  = 1'b0;
    w_current     = 0;
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      for (int j = 0; j < 2; j++) begin
        part_count[n][j]  = 0;
        held[n][j]        = 0;
        taken_count[n][j] = 2'd0;
      end
    end
    clear_scoreboard();
    rst_core_n = 1'b0;
    rst_pcie_n = 1'b0;
    rst_link_n = 1'b0;
    pcie_cycles(10);
    #0.1;
    rst_pcie_n = 1'b1;
    rst_link_n = 1'b1;
    rst_core_n = 1'b1;

    // Lines in order
    for (int l = 0; l < 8; l++) send_burst(0, l, 1);
    wait_quiet();
    $display("test in_order: delivered %0d", delivered[0]);

    // Hole filled behind a run of landed lines
    send_burst(1, 1, 15);
    send_burst(1, 16, 16);
    pcie_cycles(60);
    if (u_ingress.frontier_bin[1] != 0) fail("frontier passed a hole");
    send_burst(1, 0, 1);
    wait_quiet();
    $display("test hole: delivered %0d", delivered[1]);

    // Back-to-back beats to one line, second refused
    back_to_back = 1'b1;
    send_burst(2, 0, 1);
    send_burst(2, 0, 1);
    send_burst(2, 1, 1);
    send_burst(2, 1, 2);
    wait_quiet();
    back_to_back = 1'b0;
    $display("test same_line: delivered %0d", delivered[2]);

    // Full window held by a closed gate, then a line beyond it
    gate_block[2] = 1'b1;
    for (int l = 0; l < WINDOW_LINES; l++) send_burst(4, credit_line[4] + l, 1);
    pcie_cycles(100);
    if (u_ingress.frontier_bin[4] != PTR_BITS'(WINDOW_LINES)) begin
      fail($sformatf("frontier %0d with a full window", u_ingress.frontier_bin[4]));
    end
    send_burst(4, credit_line[4] + WINDOW_LINES + WINDOW_LINES, 1);
    pcie_cycles(100);
    if (u_ingress.frontier_bin[4] != PTR_BITS'(WINDOW_LINES)) fail("frontier ran past the window");
    gate_block[2] = 1'b0;
    wait_quiet();
    $display("test full_window: delivered %0d", delivered[4]);

    // Burst running past the end of the window
    send_burst(5, WINDOW_LINES - 4, 8);
    fill_to(5, WINDOW_LINES);
    wait_quiet();
    if (delivered[5] != WINDOW_LINES) fail("burst past the window end");
    $display("test past_window: delivered %0d", delivered[5]);

    // Illegal size, burst type, address and strobes
    for (int f = 1; f <= 4; f++) send_burst(6, credit_line[6] + 2 * f, 2, f, 1);
    fill_to(6, 16);
    wait_quiet();
    $display("test faults: delivered %0d", delivered[6]);

    // Each line written in the first cycle its credit allows
    gate_block[3] = 1'b1;
    for (int l = 0; l < WINDOW_LINES; l++) send_burst(7, l, 1);
    pcie_cycles(80);
    credit_follow[7] = 1'b1;
    back_to_back = 1'b1;
    gate_block[3] = 1'b0;
    while (delivered[7] < 200) @(posedge clk_pcie);
    credit_follow[7] = 1'b0;
    back_to_back = 1'b0;
    fill_to(7, first_hole(7));
    wait_quiet();
    $display("test first_cycle_credit: delivered %0d", delivered[7]);

    // Back-to-back bursts run without a gap
    back_to_back = 1'b1;
    wready_gaps  = 0;
    for (int l = 0; l < 24; l++) send_burst(0, credit_line[0] + l, 1);
    for (int l = 24; l < 32; l += 4) send_burst(0, credit_line[0] + l, 4);
    wait_quiet();
    back_to_back = 1'b0;
    if (wready_gaps > 1) fail($sformatf("%0d beats waited in back-to-back bursts", wready_gaps));
    $display("test back_to_back: delivered %0d", delivered[0]);

    // Core reset in mid-burst, then a write in the first cycle after it
    send_burst(3, credit_line[3], 16);
    wait_addresses();
    pcie_cycles(3);
    window_reset(1'b0, $urandom_range(0, 7), $urandom_range(0, 3));
    send_burst(3, 0, 4);
    pcie_cycles(1);
    wait_quiet();
    $display("test core_reset_mid_burst: delivered %0d", delivered[3]);

    // Pcie reset in mid-burst
    send_burst(5, credit_line[5], 16);
    wait_addresses();
    pcie_cycles(4);
    window_reset(1'b1, $urandom_range(0, 3), $urandom_range(0, 7));
    send_burst(5, 0, 2);
    wait_quiet();
    $display("test pcie_reset_mid_burst: delivered %0d", delivered[5]);

    // Pointer wrap on stream 0
    take_delay_max = 2;
    fill_to(0, 1100);
    wait_quiet(40000);
    take_delay_max = 12;
    $display("test wrap: delivered %0d", delivered[0]);

    // Random traffic with resets of either domain at random points
    for (int round = 0; round < 6; round++) begin
      random_traffic(150, NUM_STREAMS, 1'b1);
      wait_addresses();
      pcie_cycles($urandom_range(0, 6));
      window_reset(round % 2 == 1, $urandom_range(0, 7), $urandom_range(0, 7));
    end
    random_traffic(200, NUM_STREAMS, 1'b1);
    for (int s = 0; s < NUM_STREAMS; s++) fill_to(s, credit_line[s] + WINDOW_LINES);
    wait_quiet();

    $display("lines delivered %0d, credit messages %0d", lines_delivered, credits_taken);
    $display("credit latency %0d to %0d core cycles from the freed step in dispatch",
             latency_min, latency_max);
    $display("stream buffers held two lines %0d times", two_lines_held);
    if (errors == 0) begin
      $display("PASS dce_window_tb");
    end else begin
      $display("FAIL dce_window_tb: %0d errors", errors);
      $error("dce_window_tb failed");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL dce_window_tb: time limit");
    $error("time limit");
    $finish;
  end

endmodule
