// =============================================================================
// dce_ingress_reset_tb.sv
// AXI slave under a core reset near a clock edge
// =============================================================================

`timescale 1ns/1ps

// A release in Verilator returns a variable to the value of its own process,
// so a force followed at once by a release deposits nothing there, and it
// takes a plain hierarchical write instead. The simulator warns of a second writer on
// such a write, so it keeps the force and release.
`ifdef VERILATOR
`define DEPOSIT(TARGET, SOURCE) TARGET = SOURCE;
`else
`define DEPOSIT(TARGET, SOURCE) force TARGET = SOURCE; release TARGET;
`endif

`define MIX_REGISTER(NAME, INDEX) \
  if (take_mask[INDEX]) begin `DEPOSIT(u_ingress.NAME, u_shadow.NAME) end \
  else begin `DEPOSIT(u_shadow.NAME, u_ingress.NAME) end

module dce_ingress_reset_tb;
  import dce_pkg::*;

  localparam real PCIE_PERIOD  = 2.0;
  localparam real PIN_LEAD     = 0.030;
  localparam real SETUP_WINDOW = 0.080;
  localparam real RESET_LENGTH = 40.0;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ===========================================================================
  // Clocks and reset pins
  // ===========================================================================

  logic clk_core = 1'b0;
  logic clk_pcie = 1'b0;
  logic clk_fab  = 1'b0;
  logic core_rst_n;
  logic pcie_rst_n;
  logic fab_rst_n;

  // clk_pcie rises at 1 ns and every 2 ns after
  initial begin
    fork
      begin
        #0.37;
        forever #0.5 clk_core = ~clk_core;
      end
      forever #1.0 clk_pcie = ~clk_pcie;
      begin
        #1.13;
        forever #2.0 clk_fab = ~clk_fab;
      end
    join
  end

  // ===========================================================================
  // Reset synchronisers
  // ===========================================================================

  logic                    core_clk;
  logic                    pcie_clk;
  logic                    fab_clk;
  logic [NUM_CHANNELS-1:0] ch_core_clk;
  logic [NUM_CHANNELS-1:0] ch_pcie_clk;
  logic                    rob_read_clk;
  logic [NUM_CHANNELS-1:0] ch_gate_on;
  logic                    rob_gate_on;
  logic                    rst_core_n;
  logic                    rst_core_hs_n;
  logic                    rst_pcie_n;
  logic                    rst_pcie_link_n;
  logic                    rst_fab_n;
  logic                    rst_fab_hs_n;

  dce_clock_ctrl u_clock (
    .clk_core        (clk_core),
    .clk_pcie        (clk_pcie),
    .clk_fab         (clk_fab),
    .scan_clk        (1'b0),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .core_rst_n      (core_rst_n),
    .pcie_rst_n      (pcie_rst_n),
    .fab_rst_n       (fab_rst_n),
    .core_clk        (core_clk),
    .pcie_clk        (pcie_clk),
    .fab_clk         (fab_clk),
    .ch_core_clk     (ch_core_clk),
    .ch_pcie_clk     (ch_pcie_clk),
    .rob_read_clk    (rob_read_clk),
    .ch_gate_req     ('0),
    .rob_gate_req    (1'b0),
    .ch_gate_on      (ch_gate_on),
    .rob_gate_on     (rob_gate_on),
    .hs_req          ('0),
    .hs_ack          ('0),
    .eg_valid        ('0),
    .rst_core_n      (rst_core_n),
    .rst_core_hs_n   (rst_core_hs_n),
    .rst_pcie_n      (rst_pcie_n),
    .rst_pcie_link_n (rst_pcie_link_n),
    .rst_fab_n       (rst_fab_n),
    .rst_fab_hs_n    (rst_fab_hs_n)
  );

  // ===========================================================================
  // Slave and its shadow
  // ===========================================================================

  logic                   s_axi_awvalid;
  logic                   s_axi_awready;
  logic [S_ID_BITS-1:0]   s_axi_awid;
  logic [S_ADDR_BITS-1:0] s_axi_awaddr;
  logic [7:0]             s_axi_awlen;
  logic                   s_axi_wvalid;
  logic                   s_axi_wready;
  logic [LINE_BITS-1:0]   s_axi_wdata;
  logic                   s_axi_wlast;
  logic                   s_axi_bvalid;
  logic                   s_axi_bready;
  logic [S_ID_BITS-1:0]   s_axi_bid;
  logic [1:0]             s_axi_bresp;

  logic                   rob_write;
  logic                   rob_group;
  logic [6:0]             rob_addr;
  logic [LINE_BITS-1:0]   rob_data;

  logic [NUM_STREAMS-1:0][PTR_BITS-1:0] frontier_gray;
  logic [NUM_STREAMS-1:0][PTR_BITS-1:0] freed_gray;

  // Dispatch never releases a line, so every stream's window stays at lines
  // 0 to 31 and each line lands once between two resets.
  logic [NUM_STREAMS-1:0][PTR_BITS-1:0] release_gray = '0;

  dce_ingress u_ingress (
    .clk           (pcie_clk),
    .rst_n         (rst_pcie_n),
    .rst_link_n    (rst_pcie_link_n),
    .scan_en       (1'b0),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awid    (s_axi_awid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awlen   (s_axi_awlen),
    .s_axi_awsize  (3'd6),
    .s_axi_awburst (2'd1),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   ('1),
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

  // The shadow sees the same bus, but each reset term reaches it one setup
  // window late. At an edge where a term changed inside that window, the
  // shadow therefore loads the old term's next state and the slave the new
  // one; elsewhere the two load alike.
  logic                   shadow_rst_n;
  logic                   shadow_link_n;
  logic                   shadow_awready;
  logic                   shadow_wready;
  logic                   shadow_bvalid;
  logic [S_ID_BITS-1:0]   shadow_bid;
  logic [1:0]             shadow_bresp;
  logic                   shadow_rob_write;
  logic                   shadow_rob_group;
  logic [6:0]             shadow_rob_addr;
  logic [LINE_BITS-1:0]   shadow_rob_data;

  logic [NUM_STREAMS-1:0][PTR_BITS-1:0] shadow_frontier_gray;
  logic [NUM_STREAMS-1:0][PTR_BITS-1:0] shadow_freed_gray;

  always @(rst_pcie_n)      shadow_rst_n  <= #(SETUP_WINDOW) rst_pcie_n;
  always @(rst_pcie_link_n) shadow_link_n <= #(SETUP_WINDOW) rst_pcie_link_n;

  dce_ingress u_shadow (
    .clk           (pcie_clk),
    .rst_n         (shadow_rst_n),
    .rst_link_n    (shadow_link_n),
    .scan_en       (1'b0),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (shadow_awready),
    .s_axi_awid    (s_axi_awid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awlen   (s_axi_awlen),
    .s_axi_awsize  (3'd6),
    .s_axi_awburst (2'd1),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (shadow_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   ('1),
    .s_axi_wlast   (s_axi_wlast),
    .s_axi_bvalid  (shadow_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bid     (shadow_bid),
    .s_axi_bresp   (shadow_bresp),
    .rob_write     (shadow_rob_write),
    .rob_group     (shadow_rob_group),
    .rob_addr      (shadow_rob_addr),
    .rob_data      (shadow_rob_data),
    .frontier_gray (shadow_frontier_gray),
    .freed_gray    (shadow_freed_gray),
    .release_gray  (release_gray)
  );

  // ===========================================================================
  // Split capture
  // ===========================================================================

  // A term launched by a clk_pcie flop changes at the edge itself and is
  // timed, so only a change strictly between two edges and within the setup
  // window of the next one splits that edge.
  real reset_change = -1.0;
  int  split_edges  = 0;

  // A process rather than an always block, which Verilator treats as
  // combinational logic, so that the time recorded is not that of the change
  initial begin
    forever begin
      @(rst_pcie_n or rst_pcie_link_n);
      reset_change = $realtime;
    end
  end

  function automatic bit split_edge();
    return reset_change < $realtime && $realtime - reset_change < SETUP_WINDOW;
  endfunction

  // Registers of the burst and response state. A set bit of take_mask loads
  // the register with the shadow's value, as if the beat or address was
  // taken; a clear bit keeps the slave's, as if it was refused.
  localparam int QUEUE_VALID   = 0;
  localparam int QUEUE_ID      = 1;
  localparam int QUEUE_STREAM  = 2;
  localparam int QUEUE_LINE    = 3;
  localparam int QUEUE_BEATS   = 4;
  localparam int QUEUE_LEGAL   = 5;
  localparam int QUEUE_ABORTED = 6;
  localparam int QUEUE_DROPPED = 7;
  localparam int QUEUE_HEAD    = 8;
  localparam int QUEUE_TAIL    = 9;
  localparam int BURSTS_OPEN   = 10;
  localparam int RESP_ID       = 11;
  localparam int RESP_ERROR    = 12;
  localparam int RESP_HEAD     = 13;
  localparam int RESP_TAIL     = 14;
  localparam int RESP_COUNT    = 15;

  localparam logic [15:0] NONE_TAKEN  = 16'h0000;
  localparam logic [15:0] ALL_TAKEN   = 16'hffff;
  localparam logic [15:0] QUEUE_TAKEN = 16'h03ff;
  localparam logic [15:0] COUNT_TAKEN = 16'h0001 << RESP_COUNT;
  localparam logic [15:0] HEAD_TAKEN  = 16'h0001 << QUEUE_HEAD;

  logic [15:0] take_mask = NONE_TAKEN;

  // Both instances leave the edge with the same mix, so the shadow follows
  // the slave again from the next edge on.
  always @(posedge pcie_clk) begin
    if (split_edge()) begin
      split_edges++;
      #0.001;
      `MIX_REGISTER(queue_valid,   QUEUE_VALID)
      `MIX_REGISTER(queue_id,      QUEUE_ID)
      `MIX_REGISTER(queue_stream,  QUEUE_STREAM)
      `MIX_REGISTER(queue_line,    QUEUE_LINE)
      `MIX_REGISTER(queue_beats,   QUEUE_BEATS)
      `MIX_REGISTER(queue_legal,   QUEUE_LEGAL)
      `MIX_REGISTER(queue_aborted, QUEUE_ABORTED)
      `MIX_REGISTER(queue_dropped, QUEUE_DROPPED)
      `MIX_REGISTER(queue_head,    QUEUE_HEAD)
      `MIX_REGISTER(queue_tail,    QUEUE_TAIL)
      `MIX_REGISTER(bursts_open,   BURSTS_OPEN)
      `MIX_REGISTER(resp_id,       RESP_ID)
      `MIX_REGISTER(resp_error,    RESP_ERROR)
      `MIX_REGISTER(resp_head,     RESP_HEAD)
      `MIX_REGISTER(resp_tail,     RESP_TAIL)
      `MIX_REGISTER(resp_count,    RESP_COUNT)
    end
  end

  // ===========================================================================
  // Scoreboard
  // ===========================================================================

  string test_name   = "start";
  int    errors      = 0;
  int    case_errors = 0;
  int    responses   = 0;
  int    aborted     = 0;

  task automatic fail(string message);
    errors++;
    case_errors++;
    if (case_errors <= 4) begin
      $display("FAIL %s: %s at %0.3f ns", test_name, message, $realtime);
    end
  endtask

  function automatic string code_name(logic [1:0] code);
    case (code)
      RESP_OKAY:   return "OKAY";
      RESP_SLVERR: return "SLVERR";
      default:     return $sformatf("%b", code);
    endcase
  endfunction

  // ===========================================================================
  // AXI master
  // ===========================================================================

  logic [S_ID_BITS-1:0] burst_id [int];
  int                   burst_line [int];
  int                   burst_length [int];
  int                   beats_sent [int];
  bit                   burst_cut [int];

  int plan [$];
  int sending [$];
  int answer [$];
  int burst_count = 0;
  int stream      = 0;
  int next_line   = 0;
  int aw_burst    = 0;
  int w_burst     = 0;
  int w_beat      = 0;
  bit flush       = 1'b1;
  bit b_hold      = 1'b0;

  // IDs run from 1 to 15, so that no burst matches a cleared response slot
  function automatic int add_burst(int length);
    int b;
    b = burst_count++;
    burst_id[b]     = S_ID_BITS'(1 + b % 15);
    burst_line[b]   = next_line;
    burst_length[b] = length;
    beats_sent[b]   = 0;
    burst_cut[b]    = 1'b0;
    next_line      += length;
    plan.push_back(b);
    return b;
  endfunction

  // Responses come in address order. A burst still open at an edge where
  // the slave's reset is in effect is aborted and answered SLVERR, any other
  // OKAY, since every line lies in the window and lands once.
  task automatic check_response();
    int         b;
    logic [1:0] code;
    responses++;
    if (answer.size() == 0) begin
      fail($sformatf("response ID %0d %s without a burst", s_axi_bid, code_name(s_axi_bresp)));
      return;
    end
    b    = answer.pop_front();
    code = burst_cut[b] ? RESP_SLVERR : RESP_OKAY;
    if (burst_cut[b]) aborted++;
    if (s_axi_bid !== burst_id[b] || s_axi_bresp !== code) begin
      fail($sformatf("burst %0d answered ID %0d %s, expected ID %0d %s", b, s_axi_bid,
                     code_name(s_axi_bresp), burst_id[b], code_name(code)));
    end
  endtask

  // At a split edge the master's flops see the readies of the old reset term
  always @(posedge pcie_clk) begin
    bit split;
    bit aw_seen;
    bit w_seen;
    bit reset_seen_n;
    split        = split_edge();
    aw_seen      = split ? shadow_awready : s_axi_awready;
    w_seen       = split ? shadow_wready  : s_axi_wready;
    reset_seen_n = split ? shadow_rst_n   : rst_pcie_n;

    // Handshakes
    if (flush) begin
      plan.delete();
      sending.delete();
      answer.delete();
    end else begin
      if (s_axi_awvalid && aw_seen) begin
        sending.push_back(aw_burst);
        answer.push_back(aw_burst);
      end
      if (s_axi_wvalid && w_seen) begin
        beats_sent[w_burst]++;
        if (beats_sent[w_burst] == burst_length[w_burst]) void'(sending.pop_front());
      end
      if (!reset_seen_n) begin
        foreach (sending[i]) burst_cut[sending[i]] = 1'b1;
      end
      if (s_axi_bvalid && s_axi_bready) check_response();
    end

    // Address channel
    if (flush) begin
      s_axi_awvalid <= 1'b0;
    end else if (!s_axi_awvalid || aw_seen) begin
      if (plan.size() != 0) begin
        int b;
        b = plan.pop_front();
        aw_burst      <= b;
        s_axi_awvalid <= 1'b1;
        s_axi_awid    <= burst_id[b];
        s_axi_awaddr  <= {3'(stream), PTR_BITS'(burst_line[b]), 6'd0};
        s_axi_awlen   <= 8'(burst_length[b] - 1);
      end else begin
        s_axi_awvalid <= 1'b0;
      end
    end

    // Write channel, beats of bursts whose address was taken
    if (flush) begin
      s_axi_wvalid <= 1'b0;
    end else if (!s_axi_wvalid || w_seen) begin
      if (sending.size() != 0) begin
        int b;
        b = sending[0];
        w_burst      <= b;
        w_beat       <= beats_sent[b];
        s_axi_wvalid <= 1'b1;
        s_axi_wdata  <= {(LINE_BITS / 32){32'(b * 256 + beats_sent[b])}};
        s_axi_wlast  <= (beats_sent[b] == burst_length[b] - 1);
      end else begin
        s_axi_wvalid <= 1'b0;
      end
    end

    s_axi_bready <= !b_hold;
  end

  // ===========================================================================
  // Sequences
  // ===========================================================================

  typedef enum int { LAST_BEAT, MIDDLE_BEAT, ADDRESS } handshake_t;

  task automatic pcie_cycles(int count);
    repeat (count) @(posedge pcie_clk);
  endtask

  function automatic bit quiet();
    return plan.size() == 0 && sending.size() == 0 && answer.size() == 0
        && !s_axi_awvalid && !s_axi_wvalid;
  endfunction

  task automatic wait_quiet(int limit);
    int cycles;
    cycles = 0;
    while (!quiet() && cycles < limit) begin
      @(posedge pcie_clk);
      #0.001;
      cycles++;
    end
    if (!quiet()) begin
      fail($sformatf("stalled, unanswered bursts %0d, unsent bursts %0d, ready %b%b",
                     answer.size(), sending.size() + plan.size(), s_axi_awready, s_axi_wready));
    end
  endtask

  task automatic wait_release();
    int cycles;
    cycles = 0;
    while ((rst_pcie_n !== 1'b1 || rst_pcie_link_n !== 1'b1) && cycles < 12) begin
      @(posedge pcie_clk);
      #0.001;
      cycles++;
    end
    if (rst_pcie_n !== 1'b1 || rst_pcie_link_n !== 1'b1) fail("clk_pcie domain still in reset");
  endtask

  // All three pins, mid-cycle, with the bus dropped
  task automatic full_reset();
    flush  = 1'b1;
    b_hold = 1'b0;
    pcie_cycles(2);
    #1.0;
    core_rst_n = 1'b0;
    pcie_rst_n = 1'b0;
    fab_rst_n  = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    pcie_rst_n = 1'b1;
    fab_rst_n  = 1'b1;
    wait_release();
    flush = 1'b0;
  endtask

  // core_rst_n falls PIN_LEAD before the edge that completes the handshake
  task automatic core_reset_at(handshake_t handshake, int target);
    bit found;
    int cycles;
    found  = 1'b0;
    cycles = 0;
    while (!found && cycles < 50) begin
      @(posedge pcie_clk);
      #0.001;
      cycles++;
      case (handshake)
        LAST_BEAT:   found = s_axi_wvalid && w_burst == target && s_axi_wready
                          && w_beat == burst_length[target] - 1;
        MIDDLE_BEAT: found = s_axi_wvalid && w_burst == target && s_axi_wready && w_beat == 1;
        ADDRESS:     found = s_axi_awvalid && aw_burst == target && s_axi_awready;
      endcase
    end
    if (!found) begin
      fail($sformatf("handshake of burst %0d never offered", target));
      return;
    end
    #(PCIE_PERIOD - 0.001 - PIN_LEAD);
    core_rst_n = 1'b0;

    pcie_cycles(3);
    #0.001;
    if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0) begin
      fail("ready still high three cycles after core_rst_n fell");
    end

    pcie_cycles(19);
    #1.0;
    core_rst_n = 1'b1;
    wait_release();
  endtask

  task automatic run_case(string name, handshake_t handshake, logic [15:0] mask);
    int target;
    int bursts_before;
    int responses_before;
    int splits_before;
    int aborted_before;
    test_name   = name;
    case_errors = 0;
    full_reset();
    bursts_before    = burst_count;
    responses_before = responses;
    splits_before    = split_edges;
    aborted_before   = aborted;
    stream           = (stream + 1) % NUM_STREAMS;
    next_line        = 0;

    // Bursts answered before the reset
    repeat (3) void'(add_burst(2));
    wait_quiet(100);

    // Reset at the handshake
    take_mask = mask;
    target    = add_burst(4);
    if (handshake != ADDRESS) void'(add_burst(4));
    core_reset_at(handshake, target);
    take_mask = NONE_TAKEN;

    // Five more bursts with bready low, so that the slave must stop at four
    // open bursts
    b_hold = 1'b1;
    repeat (5) void'(add_burst(2));
    pcie_cycles(30);
    b_hold = 1'b0;
    wait_quiet(300);

    pcie_cycles(20);
    if (s_axi_awready !== 1'b1) fail("s_axi_awready low with no burst open");
    $display("test %s: bursts %0d, responses %0d, aborted %0d, split edges %0d, errors %0d",
             name, burst_count - bursts_before, responses - responses_before,
             aborted - aborted_before, split_edges - splits_before, case_errors);
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  initial begin
    core_rst_n    = 1'b0;
    pcie_rst_n    = 1'b0;
    fab_rst_n     = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awid    = '0;
    s_axi_awaddr  = '0;
    s_axi_awlen   = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wlast   = 1'b0;
    s_axi_bready  = 1'b0;

    // Captures that agree with the master's view
    run_case("last_taken",     LAST_BEAT,   ALL_TAKEN);
    run_case("middle_taken",   MIDDLE_BEAT, ALL_TAKEN);
    run_case("address_taken",  ADDRESS,     ALL_TAKEN);

    // Captures that split
    run_case("last_refused",   LAST_BEAT,   NONE_TAKEN);
    run_case("last_count",     LAST_BEAT,   COUNT_TAKEN);
    run_case("last_head",      LAST_BEAT,   HEAD_TAKEN);
    run_case("last_queue",     LAST_BEAT,   QUEUE_TAKEN);
    run_case("middle_refused", MIDDLE_BEAT, NONE_TAKEN);
    run_case("address_lost",   ADDRESS,     NONE_TAKEN);
    run_case("address_queue",  ADDRESS,     QUEUE_TAKEN);

    if (errors == 0) begin
      $display("PASS dce_ingress_reset_tb");
    end else begin
      $display("FAIL dce_ingress_reset_tb: %0d errors", errors);
      $error("dce_ingress_reset_tb failed");
    end
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL dce_ingress_reset_tb: time limit");
    $error("time limit");
    $finish;
  end

endmodule

`undef MIX_REGISTER
`undef DEPOSIT
