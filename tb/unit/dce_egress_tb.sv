// =============================================================================
// dce_egress_tb.sv
// Unit testbench of the egress arbiter and AXI4 write master
// =============================================================================

`timescale 1ns / 1ps

module dce_egress_tb;

  import dce_pkg::*;

  localparam int MAX_OUTSTANDING = 32;
  localparam int QUEUE_LINES     = 2;

  // ---------------------------------------------------------------------------
  // Unit under test
  // ---------------------------------------------------------------------------

  logic                                   clk;
  logic                                   rst_n;
  logic                                   rst_link_n;
  logic [NUM_CHANNELS-1:0]                eg_valid;
  logic [NUM_CHANNELS-1:0]                eg_ready;
  logic [NUM_CHANNELS-1:0]                eg_stream;
  logic [NUM_CHANNELS-1:0][DEST_BITS-1:0] eg_addr;
  logic [NUM_CHANNELS-1:0][LINE_BITS-1:0] eg_data;
  logic [NUM_CHANNELS-1:0][LINE_BYTES-1:0] eg_strb;
  logic [NUM_CHANNELS-1:0][M_USER_BITS-1:0] eg_user;
  logic                                   m_axi_awvalid;
  logic                                   m_axi_awready;
  logic [M_ID_BITS-1:0]                   m_axi_awid;
  logic [M_ADDR_BITS-1:0]                 m_axi_awaddr;
  logic [7:0]                             m_axi_awlen;
  logic [2:0]                             m_axi_awsize;
  logic [1:0]                             m_axi_awburst;
  logic [M_USER_BITS-1:0]                 m_axi_awuser;
  logic                                   m_axi_wvalid;
  logic                                   m_axi_wready;
  logic [LINE_BITS-1:0]                   m_axi_wdata;
  logic [LINE_BYTES-1:0]                  m_axi_wstrb;
  logic                                   m_axi_wlast;
  logic                                   m_axi_bvalid;
  logic                                   m_axi_bready;
  logic [M_ID_BITS-1:0]                   m_axi_bid;
  logic [1:0]                             m_axi_bresp;
  logic                                   bresp_error;

  dce_egress u_egress (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_link_n    (rst_link_n),
    .scan_en       (1'b0),
    .eg_valid      (eg_valid),
    .eg_ready      (eg_ready),
    .eg_stream     (eg_stream),
    .eg_addr       (eg_addr),
    .eg_data       (eg_data),
    .eg_strb       (eg_strb),
    .eg_user       (eg_user),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awuser  (m_axi_awuser),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .bresp_error   (bresp_error)
  );

  initial clk = 1'b0;
  always #1.0 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Lines
  // ---------------------------------------------------------------------------

  // Every field of a line is derived from its channel and sequence number, so
  // the checker can rebuild the line from the address alone.
  function automatic logic [DEST_BITS-1:0] line_addr(input int channel, input int sequence_number);
    return {2'(channel), 24'h5A5A5A, 32'(sequence_number)};
  endfunction

  function automatic logic line_stream(input int sequence_number);
    return sequence_number[2];
  endfunction

  function automatic logic [LINE_BITS-1:0] line_data(input int channel, input int sequence_number);
    logic [LINE_BITS-1:0] data;
    for (int w = 0; w < 16; w++) begin
      data[32 * w +: 32] = {4'(channel), 4'(w), 24'(sequence_number * 16 + w)};
    end
    return data;
  endfunction

  function automatic logic [LINE_BYTES-1:0] line_strb(input int channel, input int sequence_number);
    return {2{16'(sequence_number * 7 + channel), 16'(~sequence_number)}};
  endfunction

  function automatic logic [M_USER_BITS-1:0] line_user(input int channel, input int sequence_number);
    return {sequence_number[1:0], 32'(sequence_number * 31 + channel)};
  endfunction

  // ---------------------------------------------------------------------------
  // Channel FIFO models
  // ---------------------------------------------------------------------------

  int  produced      [NUM_CHANNELS];
  int  taken         [NUM_CHANNELS];
  int  limit         [NUM_CHANNELS];
  int  queued        [NUM_CHANNELS];
  int  errors;
  int  checks;
  int  take_count;
  int  idle_since    [NUM_CHANNELS];
  int  longest_gap;
  bit  measure_gaps;

  for (genvar n = 0; n < NUM_CHANNELS; n++) begin : g_channel
    assign eg_valid[n]  = rst_n && (queued[n] > 0);
    assign eg_stream[n] = line_stream(taken[n]);
    assign eg_addr[n]   = line_addr(n, taken[n]);
    assign eg_data[n]   = line_data(n, taken[n]);
    assign eg_strb[n]   = line_strb(n, taken[n]);
    assign eg_user[n]   = line_user(n, taken[n]);

    always @(posedge clk) begin
      if (eg_valid[n] && eg_ready[n]) begin
        taken[n]  <= taken[n] + 1;
        queued[n] <= queued[n] - 1 + int'(produced[n] < limit[n]);
        if (produced[n] < limit[n]) begin
          produced[n] <= produced[n] + 1;
        end
        take_count    <= take_count + 1;
        idle_since[n] <= 0;
      end else if (queued[n] < QUEUE_LINES && produced[n] < limit[n]) begin
        queued[n]   <= queued[n] + 1;
        produced[n] <= produced[n] + 1;
      end
      if (measure_gaps && !(eg_valid[n] && eg_ready[n])) begin
        idle_since[n] <= idle_since[n] + 1;
        if (idle_since[n] + 1 > longest_gap) begin
          longest_gap = idle_since[n] + 1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // AXI4 slave model
  // ---------------------------------------------------------------------------

  int          awready_percent;
  int          wready_percent;
  int          bvalid_percent;
  bit          hold_responses;
  bit          inject_error;
  int          aw_count;
  int          w_count;
  int          b_count;
  int          most_outstanding;
  int          expected_next   [NUM_CHANNELS];

  // Responses owed: a slave answers a write once it has its address and data
  function automatic int pending_b();
    return ((aw_count < w_count) ? aw_count : w_count) - b_count;
  endfunction

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  // Handshake stability: a valid stays up with its payload until taken
  logic                   held_awvalid;
  logic [M_ID_BITS-1:0]   held_awid;
  logic [M_ADDR_BITS-1:0] held_awaddr;
  logic [M_USER_BITS-1:0] held_awuser;
  logic                   held_wvalid;
  logic [LINE_BITS-1:0]   held_wdata;
  logic [LINE_BYTES-1:0]  held_wstrb;

  always @(posedge clk) begin
    if (!rst_link_n) begin
      held_awvalid <= 1'b0;
      held_wvalid  <= 1'b0;
    end else begin
      if (held_awvalid) begin
        check(m_axi_awvalid && m_axi_awid == held_awid && m_axi_awaddr == held_awaddr &&
              m_axi_awuser == held_awuser, "AW changed before it was taken");
      end
      if (held_wvalid) begin
        check(m_axi_wvalid && m_axi_wdata == held_wdata && m_axi_wstrb == held_wstrb,
              "W changed before it was taken");
      end
      held_awvalid <= m_axi_awvalid && !m_axi_awready;
      held_awid    <= m_axi_awid;
      held_awaddr  <= m_axi_awaddr;
      held_awuser  <= m_axi_awuser;
      held_wvalid  <= m_axi_wvalid && !m_axi_wready;
      held_wdata   <= m_axi_wdata;
      held_wstrb   <= m_axi_wstrb;
    end
  end

  // Ready and response drivers change just after the rising edge
  always @(posedge clk) begin
    #0.1;
    m_axi_awready = ($urandom % 100) < awready_percent;
    m_axi_wready  = ($urandom % 100) < wready_percent;
    m_axi_bvalid  = 1'b0;
    m_axi_bresp   = 2'b00;
    if (pending_b() > 0 && !hold_responses && ($urandom % 100) < bvalid_percent) begin
      m_axi_bvalid = 1'b1;
      m_axi_bresp  = inject_error ? 2'b10 : 2'b00;
      m_axi_bid    = 3'($urandom);
    end
  end

  // Counts of handshakes
  int pair_channel;
  int pair_sequence;

  always @(posedge clk) begin
    if (rst_link_n) begin
      if (m_axi_awvalid && m_axi_awready) begin
        check(m_axi_awlen == 8'd0 && m_axi_awsize == 3'd6 && m_axi_awburst == 2'b01,
              "AW length, size or burst");
        check(m_axi_awaddr[5:0] == 6'd0, "AW address not line aligned");
        aw_count++;
        if (aw_count - b_count > most_outstanding) begin
          most_outstanding = aw_count - b_count;
        end
        check(aw_count - b_count <= MAX_OUTSTANDING,
              $sformatf("%0d writes outstanding", aw_count - b_count));
      end
      if (m_axi_wvalid && m_axi_wready) begin
        check(m_axi_wlast, "W without wlast");
        w_count++;
      end
      check(aw_count - w_count <= 1 && w_count - aw_count <= 1, "AW and W of different lines in flight");
      if (m_axi_bvalid && m_axi_bready) begin
        b_count++;
      end
    end
  end

  // Checks of each accepted address
  always @(posedge clk) begin
    if (rst_link_n && m_axi_awvalid && m_axi_awready) begin
      pair_channel  = int'(m_axi_awaddr[63:62]);
      pair_sequence = int'(m_axi_awaddr[37:6]);
      check(m_axi_awid == {2'(pair_channel), line_stream(pair_sequence)},
            $sformatf("awid %0d for channel %0d", m_axi_awid, pair_channel));
      check(m_axi_awuser == line_user(pair_channel, pair_sequence), "awuser");
      check(m_axi_awaddr[61:38] == 24'h5A5A5A, "awaddr");
      check(pair_sequence == expected_next[pair_channel],
            $sformatf("channel %0d: line %0d, expected %0d", pair_channel, pair_sequence,
                      expected_next[pair_channel]));
      expected_next[pair_channel] = pair_sequence + 1;
    end
  end

  // Data of a line; the address stays on the bus until both halves are taken
  always @(posedge clk) begin
    if (rst_link_n && m_axi_wvalid && m_axi_wready) begin
      int channel;
      int sequence_number;
      channel         = int'(m_axi_awaddr[63:62]);
      sequence_number = int'(m_axi_awaddr[37:6]);
      check(m_axi_wdata == line_data(channel, sequence_number) &&
            m_axi_wstrb == line_strb(channel, sequence_number),
            $sformatf("channel %0d line %0d: data or strobes", channel, sequence_number));
    end
  end

  // Reset behaviour
  always @(posedge clk) begin
    #0.3;
    if (!rst_n) begin
      check(eg_ready == '0, "eg_ready during reset");
    end
    if (!rst_link_n) begin
      check(!m_axi_awvalid && !m_axi_wvalid && !m_axi_bready, "AXI valid or bready during link reset");
    end
  end

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  task automatic add_lines(input int count);
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      limit[n] += count;
    end
  endtask

  task automatic wait_drained(input int max_cycles);
    int cycles;
    cycles = 0;
    while (cycles < max_cycles) begin
      bit done;
      done = (pending_b() == 0);
      for (int n = 0; n < NUM_CHANNELS; n++) begin
        done = done && (taken[n] == limit[n]);
      end
      if (done && !m_axi_awvalid && !m_axi_wvalid) begin
        break;
      end
      @(posedge clk);
      cycles++;
    end
    check(cycles < max_cycles, "lines or responses left over");
  endtask

  // Full rate with all four channels busy
  task automatic test_rate();
    int start_count;
    int start_time;
    awready_percent = 100;
    wready_percent  = 100;
    bvalid_percent  = 100;
    add_lines(200);
    repeat (20) @(posedge clk);
    measure_gaps = 1'b1;
    longest_gap  = 0;
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      idle_since[n] = 0;
    end
    start_count = take_count;
    repeat (400) @(posedge clk);
    measure_gaps = 1'b0;
    check(take_count - start_count >= 398,
          $sformatf("rate: %0d lines in 400 cycles", take_count - start_count));
    check(longest_gap <= 3, $sformatf("rate: a channel waited %0d cycles", longest_gap));
    $display("rate: %0d lines in 400 cycles, longest wait %0d cycles", take_count - start_count,
             longest_gap);
    wait_drained(2000);
  endtask

  // Back-pressure on AW and W separately and together
  task automatic test_backpressure(input int aw_percent, input int w_percent, input string name);
    awready_percent = aw_percent;
    wready_percent  = w_percent;
    bvalid_percent  = 50;
    add_lines(60);
    wait_drained(20000);
    $display("%s: %0d writes, %0d outstanding at most", name, aw_count, most_outstanding);
  endtask

  // Responses withheld: the master stops at the limit
  task automatic test_outstanding();
    int stalled_at;
    awready_percent = 100;
    wready_percent  = 100;
    bvalid_percent  = 100;
    hold_responses  = 1'b1;
    most_outstanding = 0;
    add_lines(20);
    repeat (200) @(posedge clk);
    stalled_at = aw_count - b_count;
    check(stalled_at == MAX_OUTSTANDING,
          $sformatf("outstanding: stopped at %0d writes", stalled_at));
    check(!m_axi_awvalid, "outstanding: awvalid at the limit");
    hold_responses = 1'b0;
    wait_drained(2000);
    check(most_outstanding == MAX_OUTSTANDING,
          $sformatf("outstanding: %0d at most", most_outstanding));
  endtask

  // An error response sets the sticky flag until the window reset
  task automatic test_bresp();
    check(!bresp_error, "bresp_error before any error");
    awready_percent = 100;
    wready_percent  = 100;
    bvalid_percent  = 100;
    inject_error    = 1'b1;
    add_lines(1);
    wait_drained(200);
    inject_error = 1'b0;
    check(bresp_error, "bresp_error not set");
    add_lines(10);
    wait_drained(500);
    check(bresp_error, "bresp_error not sticky");
  endtask

  // The window reset alone clears the flag and stops taking lines; the link
  // keeps its state and finishes the lines already taken.
  task automatic test_window_reset();
    int start_aw;
    awready_percent = 30;
    wready_percent  = 30;
    bvalid_percent  = 50;
    add_lines(30);
    repeat (25) @(negedge clk);
    start_aw = aw_count;
    rst_n = 1'b0;
    repeat (16) @(negedge clk);
    check(!bresp_error, "bresp_error kept through the window reset");
    rst_n = 1'b1;
    wait_drained(20000);
    check(aw_count > start_aw, "no writes after the window reset");
  endtask

  // A link reset in mid-traffic returns the master to idle
  task automatic test_link_reset();
    awready_percent = 60;
    wready_percent  = 60;
    bvalid_percent  = 50;
    add_lines(30);
    repeat (30) @(negedge clk);
    rst_n      = 1'b0;
    rst_link_n = 1'b0;
    repeat (16) @(negedge clk);
    // Lines the master had taken are gone, and the slave forgets its state too
    aw_count = 0;
    w_count  = 0;
    b_count  = 0;
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      expected_next[n] = taken[n];
    end
    rst_n      = 1'b1;
    rst_link_n = 1'b1;
    // First cycle after the reset
    awready_percent = 100;
    wready_percent  = 100;
    wait_drained(20000);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    int seed;
    errors           = 0;
    checks           = 0;
    take_count       = 0;
    aw_count         = 0;
    w_count          = 0;
    b_count          = 0;
    most_outstanding = 0;
    longest_gap      = 0;
    measure_gaps     = 1'b0;
    hold_responses   = 1'b0;
    inject_error     = 1'b0;
    awready_percent  = 100;
    wready_percent   = 100;
    bvalid_percent   = 100;
    m_axi_awready    = 1'b0;
    m_axi_wready     = 1'b0;
    m_axi_bvalid     = 1'b0;
    m_axi_bresp      = 2'b00;
    m_axi_bid        = 3'd0;
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      produced[n]      = 0;
      taken[n]         = 0;
      limit[n]         = 0;
      queued[n]        = 0;
      idle_since[n]    = 0;
      expected_next[n] = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    rst_n      = 1'b0;
    rst_link_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n      = 1'b1;
    rst_link_n = 1'b1;

    test_rate();
    test_backpressure(30, 100, "awready back-pressure");
    test_backpressure(100, 30, "wready back-pressure");
    test_backpressure(40, 40, "both back-pressured");
    test_outstanding();
    test_bresp();
    test_window_reset();
    test_link_reset();
    test_rate();

    $display("EGRESS: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #(500us);
    $error("time-out");
    $display("FAIL");
    $finish;
  end

endmodule
