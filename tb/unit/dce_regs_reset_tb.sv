// =============================================================================
// dce_regs_reset_tb.sv
// Register block under resets near clk_fab edges
// =============================================================================

`timescale 1ns / 1ps

module dce_regs_reset_tb;

  import dce_pkg::*;

  localparam logic [31:0] ID_VALUE        = 32'h4443_4531;
  localparam real         FAB_HALF_NS     = 2.0;
  localparam real         FAB_PERIOD_NS   = 4.0;
  localparam real         LEAD_NS         = 0.03;
  localparam real         SETUP_NS        = 0.10;
  localparam real         DEPOSIT_NS      = 0.001;
  localparam real         RESET_NS        = 40.0;
  localparam int          RESPONSE_CYCLES = 16;
  localparam int          ERROR_CYCLES    = 3;
  localparam int          RELEASE_CYCLES  = 16;
  localparam int          ACK_DELAY       = 3;

  localparam logic [1:0]  HTRANS_IDLE     = 2'b00;
  localparam logic [1:0]  HTRANS_NONSEQ   = 2'b10;

  localparam int          STATE_IDLE      = 0;
  localparam int          STATE_REQUEST   = 3;
  localparam int          STATE_WAIT      = 4;

  // ---------------------------------------------------------------------------
  // Clocks and reset pins
  // ---------------------------------------------------------------------------

  logic clk_core;
  logic clk_pcie;
  logic clk_fab;
  logic core_rst_n;
  logic pcie_rst_n;
  logic fab_rst_n;

  initial clk_fab = 1'b0;
  always #(FAB_HALF_NS) clk_fab = ~clk_fab;

  initial clk_core = 1'b0;
  always #0.53 clk_core = ~clk_core;

  initial clk_pcie = 1'b0;
  always #1.03 clk_pcie = ~clk_pcie;

  // ---------------------------------------------------------------------------
  // Clock and reset control
  // ---------------------------------------------------------------------------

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
  logic [NUM_CHANNELS-1:0] hs_req;
  logic [NUM_CHANNELS-1:0] hs_ack;

  dce_clock_ctrl u_clock_ctrl (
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
    .hs_req          (hs_req),
    .hs_ack          (hs_ack),
    .eg_valid        ('0),
    .rst_core_n      (rst_core_n),
    .rst_core_hs_n   (rst_core_hs_n),
    .rst_pcie_n      (rst_pcie_n),
    .rst_pcie_link_n (rst_pcie_link_n),
    .rst_fab_n       (rst_fab_n),
    .rst_fab_hs_n    (rst_fab_hs_n)
  );

  // ---------------------------------------------------------------------------
  // Register block
  // ---------------------------------------------------------------------------

  logic                          ahb_hsel;
  logic [AHB_ADDR_BITS-1:0]      ahb_haddr;
  logic [1:0]                    ahb_htrans;
  logic                          ahb_hwrite;
  logic [2:0]                    ahb_hsize;
  logic [31:0]                   ahb_hwdata;
  logic                          ahb_hready;
  logic                          ahb_hreadyout;
  logic [31:0]                   ahb_hrdata;
  logic                          ahb_hresp;
  logic                          hs_write;
  logic                          hs_stream;
  logic [1:0]                    hs_index;
  logic [31:0]                   hs_wdata;
  logic [NUM_CHANNELS-1:0][31:0] hs_rdata;

  // The only slave on the bus
  assign ahb_hready = ahb_hreadyout;

  dce_regs u_regs (
    .clk           (fab_clk),
    .rst_n         (rst_fab_n),
    .rst_hs_n      (rst_fab_hs_n),
    .scan_en       (1'b0),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .hs_req        (hs_req),
    .hs_write      (hs_write),
    .hs_stream     (hs_stream),
    .hs_index      (hs_index),
    .hs_wdata      (hs_wdata),
    .hs_ack        (hs_ack),
    .hs_rdata      (hs_rdata),
    .bresp_error   (1'b0)
  );

  // ---------------------------------------------------------------------------
  // Shadow register block
  // ---------------------------------------------------------------------------

  // The shadow takes the same inputs but sees each reset term one setup window
  // late. At an edge that follows an asynchronous change of the term within
  // that window it captures the old level, and at every other edge it moves in
  // step with u_regs.
  logic                          shadow_rst_n;
  logic                          shadow_rst_hs_n;
  logic                          shadow_hreadyout;
  logic [31:0]                   shadow_hrdata;
  logic                          shadow_hresp;
  logic [NUM_CHANNELS-1:0]       shadow_hs_req;
  logic                          shadow_hs_write;
  logic                          shadow_hs_stream;
  logic [1:0]                    shadow_hs_index;
  logic [31:0]                   shadow_hs_wdata;

  assign #(SETUP_NS) shadow_rst_n    = rst_fab_n;
  assign #(SETUP_NS) shadow_rst_hs_n = rst_fab_hs_n;

  dce_regs u_shadow (
    .clk           (fab_clk),
    .rst_n         (shadow_rst_n),
    .rst_hs_n      (shadow_rst_hs_n),
    .scan_en       (1'b0),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (shadow_hreadyout),
    .ahb_hrdata    (shadow_hrdata),
    .ahb_hresp     (shadow_hresp),
    .hs_req        (shadow_hs_req),
    .hs_write      (shadow_hs_write),
    .hs_stream     (shadow_hs_stream),
    .hs_index      (shadow_hs_index),
    .hs_wdata      (shadow_hs_wdata),
    .hs_ack        (hs_ack),
    .hs_rdata      (hs_rdata),
    .bresp_error   (1'b0)
  );

  // ---------------------------------------------------------------------------
  // Split capture
  // ---------------------------------------------------------------------------

  // A bit set to 1 takes the value captured with the reset term's new level,
  // a bit set to 0 the value captured with its old level.
  typedef struct packed {
    logic [2:0] state;
    logic       hreadyout;
    logic       hresp;
    logic       hs_req;
  } capture_t;

  capture_t                capture_new;
  realtime                 last_edge_time;
  realtime                 term_change_time;
  int                      split_edges;
  int                      case_splits;
  logic [2:0]              state_mix;
  logic                    ready_mix;
  logic                    resp_mix;
  logic [NUM_CHANNELS-1:0] req_mix;

  // Edge events, because Verilator takes a plain list as combinational logic
  // and would not run the block at each change.
  always @(edge rst_fab_n or edge rst_fab_hs_n) begin
    term_change_time = $realtime;
  end

  // A term launched by a clk_fab flop changes at the edge itself and is
  // timed, so only a change between edges and inside the setup window splits.
  always @(posedge clk_fab) begin
    bit split;
    split = term_change_time > last_edge_time && $realtime > term_change_time &&
            $realtime - term_change_time < SETUP_NS;
    last_edge_time = $realtime;
    if (split) begin
      #(DEPOSIT_NS);
      split_capture();
    end
  end

  // Force followed at once by release leaves the value in the variable until
  // its own always_ff next writes it. The enum needs a cast to its own type,
  // taken with type() from the hierarchical name; the simulator warns about
  // that but deposits the value. The mixed values are static, as a force
  // may not read an automatic variable.
  task automatic split_capture();
    logic [2:0] state_new;
    logic [2:0] state_old;

    state_new = 3'(u_regs.state);
    state_old = 3'(u_shadow.state);
    state_mix = (state_new & capture_new.state) | (state_old & ~capture_new.state);
    ready_mix = capture_new.hreadyout ? ahb_hreadyout : shadow_hreadyout;
    resp_mix  = capture_new.hresp ? ahb_hresp : shadow_hresp;
    req_mix   = capture_new.hs_req ? hs_req : shadow_hs_req;

    $display("  split capture at %0.3f ns: state %03b or %03b gives %03b, hreadyout %b, hresp %b",
             $realtime, state_new, state_old, state_mix, ready_mix, resp_mix);

    force u_regs.state         = type(u_regs.state)'(state_mix);
    force u_regs.ahb_hreadyout = ready_mix;
    force u_regs.ahb_hresp     = resp_mix;
    force u_regs.hs_req        = req_mix;
    release u_regs.state;
    release u_regs.ahb_hreadyout;
    release u_regs.ahb_hresp;
    release u_regs.hs_req;

    split_edges++;
    case_splits++;
  endtask

  // ---------------------------------------------------------------------------
  // Channel ends
  // ---------------------------------------------------------------------------

  logic [NUM_CHANNELS-1:0] stall;
  int                      served [NUM_CHANNELS];

  // Read data names the register and counts the handshakes since reset
  function automatic logic [31:0] stream_value(input int s, input logic [1:0] index, input int count);
    return {8'h5A, 4'(s), 2'b00, index, 16'(count)};
  endfunction

  for (genvar n = 0; n < NUM_CHANNELS; n++) begin : g_channel
    logic [1:0] req_sync;
    logic       busy;
    int         delay;
    logic       held_write;
    logic       held_stream;
    logic [1:0] held_index;

    always @(posedge core_clk) begin
      if (!rst_core_hs_n) begin
        req_sync    <= 2'b00;
        hs_ack[n]   <= 1'b0;
        hs_rdata[n] <= 32'd0;
        busy        <= 1'b0;
        delay       <= 0;
        served[n]   <= 0;
      end else begin
        req_sync <= {req_sync[0], hs_req[n]};
        if (!busy && req_sync[1] != hs_ack[n]) begin
          busy        <= 1'b1;
          delay       <= ACK_DELAY;
          held_write  <= hs_write;
          held_stream <= hs_stream;
          held_index  <= hs_index;
        end else if (busy) begin
          if (delay > 0) begin
            delay <= delay - 1;
          end else if (!stall[n]) begin
            busy      <= 1'b0;
            served[n] <= served[n] + 1;
            if (!held_write) begin
              hs_rdata[n] <= stream_value(2 * n + int'(held_stream), held_index, served[n] + 1);
            end
            hs_ack[n] <= !hs_ack[n];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------------------

  int errors;
  int checks;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      $display("FAIL %s", message);
      errors++;
    end
  endtask

  function automatic logic [11:0] stream_addr(input int s, input int index);
    return 12'(32'h100 + 32'h10 * s + 4 * index);
  endfunction

  typedef struct {
    bit          taken;
    bit          done;
    bit          resp;
    bit          error_first;
    int          error_waits;
    int          waits;
    realtime     error_time;
    logic [31:0] rdata;
  } result_t;

  // Drives the address phase at a falling edge once hreadyout is high and
  // returns at the falling edge that samples the last data phase cycle. A
  // stalled bus ends either wait after RESPONSE_CYCLES.
  task automatic transfer(input logic [11:0] address, input bit write, input logic [31:0] wdata,
                          output result_t result);
    int idle_cycles;
    result = '{default: 0};
    idle_cycles = 0;
    while (!ahb_hreadyout && idle_cycles < RESPONSE_CYCLES) begin
      @(negedge clk_fab);
      idle_cycles++;
    end
    if (!ahb_hreadyout) begin
      return;
    end
    result.taken = 1'b1;

    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = write;
    ahb_hsize  = 3'd2;
    @(negedge clk_fab);
    ahb_hsel   = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwdata = wdata;

    while (!ahb_hreadyout && result.waits < RESPONSE_CYCLES) begin
      result.error_first = ahb_hresp;
      if (ahb_hresp) begin
        result.error_waits++;
        if (result.error_waits == 1) begin
          result.error_time = $realtime;
        end
      end
      result.waits++;
      @(negedge clk_fab);
    end
    result.done  = ahb_hreadyout;
    result.resp  = ahb_hresp;
    result.rdata = ahb_hrdata;
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Returns at a falling edge once every reset of the block and the channel
  // ends has been released
  task automatic wait_release(output bit released);
    int cycles;
    cycles = 0;
    @(negedge clk_fab);
    while (!(rst_fab_n && rst_fab_hs_n && rst_core_hs_n) && cycles < RELEASE_CYCLES) begin
      @(negedge clk_fab);
      cycles++;
    end
    released = rst_fab_n && rst_fab_hs_n && rst_core_hs_n;
  endtask

  // Asserted at a falling edge, two nanoseconds from either clk_fab edge, so
  // the split model leaves it alone. Brings each case back to a known start.
  task automatic fab_reset();
    bit released;
    @(negedge clk_fab);
    fab_rst_n = 1'b0;
    #(RESET_NS);
    fab_rst_n = 1'b1;
    wait_release(released);
    check(released, "fab reset not released");
    repeat (2) @(negedge clk_fab);
  endtask

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------

  typedef enum int {
    AT_WRITE,
    AT_REQUEST,
    AT_WAIT
  } point_t;

  int case_count;

  // Accesses after the reset has ended must all be answered
  task automatic after_reset(input string name, input logic [31:0] data);
    result_t result;
    int      count;

    transfer(12'h000, 1'b0, 32'd0, result);
    if (!result.taken) begin
      check(1'b0, $sformatf("%s: bus still stalled %0d cycles after the reset ended (hreadyout %b)",
                            name, RESPONSE_CYCLES, ahb_hreadyout));
      return;
    end
    check(result.done && !result.resp && result.rdata === ID_VALUE,
          $sformatf("%s: ID read after the reset gave done %b resp %b data %08h",
                    name, result.done, result.resp, result.rdata));

    transfer(stream_addr(0, 0), 1'b1, data, result);
    check(result.done && !result.resp,
          $sformatf("%s: STREAM_CTRL write after the reset gave done %b resp %b",
                    name, result.done, result.resp));

    transfer(stream_addr(0, 0), 1'b0, 32'd0, result);
    check(result.done && !result.resp && result.rdata === {6'd0, data[25:16], 16'd0},
          $sformatf("%s: STREAM_CTRL read back gave done %b resp %b data %08h, expected %08h",
                    name, result.done, result.resp, result.rdata, {6'd0, data[25:16], 16'd0}));

    count = served[0];
    transfer(stream_addr(0, 1), 1'b0, 32'd0, result);
    check(result.done && !result.resp && result.rdata === stream_value(0, 2'd1, count + 1),
          $sformatf("%s: STREAM_STATUS read after the reset gave done %b resp %b data %08h, expected %08h",
                    name, result.done, result.resp, result.rdata, stream_value(0, 2'd1, count + 1)));
  endtask

  // The reset pin falls LEAD_NS before the clk_fab edge at which the block
  // leaves the named point of a stream access to channel 0, whose end is held
  // so that only the reset can end the handshake.
  task automatic run_case(input bit pcie, input point_t point, input capture_t capture,
                          input string label);
    string       name;
    logic [11:0] address;
    bit          write;
    int          edges;
    int          state_before;
    logic [31:0] data;
    realtime     fall_time;
    result_t     result;
    bit          released;
    string       ending;

    name = $sformatf("%s %s", pcie ? "pcie_rst_n" : "core_rst_n", label);
    case (point)
      AT_WRITE: begin
        address      = stream_addr(0, 0);
        write        = 1'b1;
        edges        = 0;
        state_before = STATE_IDLE;
      end
      AT_REQUEST: begin
        address      = stream_addr(0, 1);
        write        = 1'b0;
        edges        = 1;
        state_before = STATE_REQUEST;
      end
      default: begin
        address      = stream_addr(0, 1);
        write        = 1'b0;
        edges        = 3;
        state_before = STATE_WAIT;
      end
    endcase
    data = {6'd0, 10'(case_count * 37 + 5), 16'h0001};
    case_count++;

    fab_reset();
    stall       = 4'b0001;
    capture_new = capture;
    case_splits = 0;
    check(ahb_hreadyout, $sformatf("%s: bus not ready at the start", name));

    fork
      transfer(address, write, 32'hFFFF_FFFF, result);
      begin
        repeat (edges) @(negedge clk_fab);
        #(FAB_HALF_NS - LEAD_NS);
        check(int'(u_regs.state) == state_before,
              $sformatf("%s: state %0d before the reset, expected %0d", name, int'(u_regs.state),
                        state_before));
        fall_time = $realtime;
        if (pcie) begin
          pcie_rst_n = 1'b0;
        end else begin
          core_rst_n = 1'b0;
        end
        #(RESET_NS);
        core_rst_n = 1'b1;
        pcie_rst_n = 1'b1;
      end
    join

    // Two-cycle ERROR response
    if (!result.done) begin
      check(1'b0, $sformatf("%s: bus stalled, hreadyout low %0d cycles into the access (state %03b)",
                            name, result.waits, 3'(u_regs.state)));
    end else if (!result.resp) begin
      check(1'b0, $sformatf("%s: access ended OKAY after %0d wait states where ERROR is due",
                            name, result.waits));
    end else begin
      check(result.error_first && result.error_waits == 1,
            $sformatf("%s: ERROR without a single first cycle (%0d cycles with hresp)",
                      name, result.error_waits));
      check(result.error_time - fall_time < ERROR_CYCLES * FAB_PERIOD_NS,
            $sformatf("%s: ERROR began %0.3f ns after the reset pin fell", name,
                      result.error_time - fall_time));
    end

    stall = 4'b0000;
    wait_release(released);
    check(released, $sformatf("%s: reset not released", name));
    after_reset(name, data);
    ending = !result.done ? "stalled" : result.resp ? "ERROR" : "OKAY";
    $display("%s: %0d split edge(s), access ended %s", name, case_splits, ending);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // Mixed captures. In WAIT and REQUEST the old level gives
  // WAIT (100) and the new one ERROR (001), in the first cycle of a
  // STREAM_CTRL write WRITE_DATA (010) and ERROR (001). A mix of these can
  // give 000 or 101, never 110 or 111, so those two have no case.
  localparam capture_t WAIT_IDLE      = '{state: 3'b100, hreadyout: 1'b1, hresp: 1'b0, hs_req: 1'b1};
  localparam capture_t WAIT_101       = '{state: 3'b001, hreadyout: 1'b1, hresp: 1'b0, hs_req: 1'b1};
  localparam capture_t WRITE_IDLE     = '{state: 3'b110, hreadyout: 1'b1, hresp: 1'b0, hs_req: 1'b1};
  localparam capture_t REQUEST_IDLE   = '{state: 3'b100, hreadyout: 1'b0, hresp: 1'b0, hs_req: 1'b0};
  localparam capture_t REQUEST_101    = '{state: 3'b011, hreadyout: 1'b0, hresp: 1'b0, hs_req: 1'b0};

  initial begin
    errors           = 0;
    checks           = 0;
    split_edges      = 0;
    case_splits      = 0;
    case_count       = 0;
    last_edge_time   = 0.0;
    term_change_time = 0.0;
    capture_new      = '1;
    stall            = 4'b0000;
    core_rst_n       = 1'b0;
    pcie_rst_n       = 1'b0;
    fab_rst_n        = 1'b0;
    ahb_hsel         = 1'b0;
    ahb_haddr        = 12'd0;
    ahb_htrans       = HTRANS_IDLE;
    ahb_hwrite       = 1'b0;
    ahb_hsize        = 3'd2;
    ahb_hwdata       = 32'd0;

    #(RESET_NS);
    core_rst_n = 1'b1;
    pcie_rst_n = 1'b1;
    fab_rst_n  = 1'b1;

    for (int pin = 0; pin < 2; pin++) begin
      run_case(pin == 1, AT_WAIT,    WAIT_IDLE,    "in WAIT, state 000");
      run_case(pin == 1, AT_WAIT,    WAIT_101,     "in WAIT, state 101");
      run_case(pin == 1, AT_WRITE,   WRITE_IDLE,   "at STREAM_CTRL write, state 000");
      run_case(pin == 1, AT_REQUEST, REQUEST_IDLE, "in REQUEST, state 000");
      run_case(pin == 1, AT_REQUEST, REQUEST_101,  "in REQUEST, state 101");
    end

    $display("REGS RESET: %0d cases, %0d checks, %0d errors, %0d split edges",
             case_count, checks, errors, split_edges);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  end

  initial begin
    #(50us);
    $display("FAIL time-out");
    $error("time-out");
    $finish;
  end

endmodule
