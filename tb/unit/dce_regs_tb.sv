// =============================================================================
// dce_regs_tb.sv
// Unit testbench of the register slave and its handshakes
// =============================================================================

`timescale 1ns / 1ps

module dce_regs_tb;

  import dce_pkg::*;

  localparam logic [31:0] ID_VALUE   = 32'h4443_4531;
  localparam int          MAX_WAITS  = 40;
  localparam real         RESET_NS   = 32.0;

  localparam logic [1:0]  HTRANS_IDLE   = 2'b00;
  localparam logic [1:0]  HTRANS_NONSEQ = 2'b10;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic fab_clk;
  logic core_clk;
  logic fab_pin_n;
  logic window_pin_n;

  initial fab_clk = 1'b0;
  always #2.0 fab_clk = ~fab_clk;

  // Not a multiple of the fab period, so the crossings see every phase
  initial core_clk = 1'b0;
  always #0.53 core_clk = ~core_clk;

  // Both clocks take each pin through its own synchroniser, as the top does.
  // window_pin_n stands for core_rst_n or pcie_rst_n.
  logic fab_in_fab_n;
  logic window_in_fab_n;
  logic fab_in_core_n;
  logic window_in_core_n;
  logic rst_n;
  logic rst_hs_n;
  logic core_hs_rst_n;

  dce_reset_sync u_fab_in_fab (
    .clk         (fab_clk),
    .async_rst_n (fab_pin_n),
    .sync_rst_n  (fab_in_fab_n)
  );

  dce_reset_sync u_window_in_fab (
    .clk         (fab_clk),
    .async_rst_n (window_pin_n),
    .sync_rst_n  (window_in_fab_n)
  );

  dce_reset_sync u_fab_in_core (
    .clk         (core_clk),
    .async_rst_n (fab_pin_n),
    .sync_rst_n  (fab_in_core_n)
  );

  dce_reset_sync u_window_in_core (
    .clk         (core_clk),
    .async_rst_n (window_pin_n),
    .sync_rst_n  (window_in_core_n)
  );

  assign rst_n         = fab_in_fab_n;
  assign rst_hs_n      = fab_in_fab_n & window_in_fab_n;
  assign core_hs_rst_n = fab_in_core_n & window_in_core_n;

  // ---------------------------------------------------------------------------
  // Unit under test
  // ---------------------------------------------------------------------------

  logic                           ahb_hsel;
  logic [AHB_ADDR_BITS-1:0]       ahb_haddr;
  logic [1:0]                     ahb_htrans;
  logic                           ahb_hwrite;
  logic [2:0]                     ahb_hsize;
  logic [31:0]                    ahb_hwdata;
  logic                           ahb_hready;
  logic                           ahb_hreadyout;
  logic [31:0]                    ahb_hrdata;
  logic                           ahb_hresp;
  logic [NUM_CHANNELS-1:0]        hs_req;
  logic                           hs_write;
  logic                           hs_stream;
  logic [1:0]                     hs_index;
  logic [31:0]                    hs_wdata;
  logic [NUM_CHANNELS-1:0]        hs_ack;
  logic [NUM_CHANNELS-1:0][31:0]  hs_rdata;
  logic                           bresp_error;
  logic                           other_slave_wait;

  // One slave on the bus, unless another slave is made to hold hready low
  assign ahb_hready = ahb_hreadyout && !other_slave_wait;

  dce_regs u_regs (
    .clk           (fab_clk),
    .rst_n         (rst_n),
    .rst_hs_n      (rst_hs_n),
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
    .bresp_error   (bresp_error)
  );

  // ---------------------------------------------------------------------------
  // Channel handshake responders
  // ---------------------------------------------------------------------------

  int          errors;
  int          checks;
  int          responder_delay;
  logic [3:0]  responder_stall;
  int          handshakes      [NUM_CHANNELS];
  int          served          [NUM_CHANNELS];
  logic [31:0] last_wdata      [NUM_CHANNELS];
  logic        last_write      [NUM_CHANNELS];
  logic        last_stream     [NUM_CHANNELS];
  logic [1:0]  last_index      [NUM_CHANNELS];

  // Read data names the register that was read and counts the handshakes
  function automatic logic [31:0] stream_value(input int s, input logic [1:0] index, input int count);
    return {8'h5A, 4'(s), 2'b00, index, 16'(count)};
  endfunction

  for (genvar n = 0; n < NUM_CHANNELS; n++) begin : g_responder
    logic [1:0]  req_sync;
    logic        busy;
    int          delay;
    logic        held_write;
    logic        held_stream;
    logic [1:0]  held_index;
    logic [31:0] held_wdata;

    always @(posedge core_clk) begin
      if (!core_hs_rst_n) begin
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
          delay       <= $urandom % (responder_delay + 1);
          held_write  <= hs_write;
          held_stream <= hs_stream;
          held_index  <= hs_index;
          held_wdata  <= hs_wdata;
        end else if (busy) begin
          if (hs_write !== held_write || hs_stream !== held_stream ||
              hs_index !== held_index || hs_wdata !== held_wdata) begin
            $error("channel %0d: held fields changed during a handshake", n);
            errors++;
          end
          if (delay > 0) begin
            delay <= delay - 1;
          end else if (!responder_stall[n]) begin
            busy      <= 1'b0;
            served[n] <= served[n] + 1;
            if (!held_write) begin
              hs_rdata[n] <= stream_value(2 * n + int'(held_stream), held_index, served[n] + 1);
            end
            hs_ack[n]      <= !hs_ack[n];
            handshakes[n]  <= handshakes[n] + 1;
            last_write[n]  <= held_write;
            last_stream[n] <= held_stream;
            last_index[n]  <= held_index;
            last_wdata[n]  <= held_wdata;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------------------

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  // One transfer, entered and left at a falling edge; the address phase is
  // driven in the cycle of entry.
  task automatic transfer(input logic [11:0] addr, input bit write, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata,
                          output bit resp, output int waits);
    bit error_first;
    ahb_hsel   = 1'b1;
    ahb_haddr  = addr;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = write;
    ahb_hsize  = size;
    @(negedge fab_clk);
    ahb_hsel   = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_haddr  = 12'($urandom);
    ahb_hwdata = wdata;
    waits       = 0;
    error_first = 1'b0;
    while (!ahb_hreadyout) begin
      if (ahb_hresp) begin
        error_first = 1'b1;
      end
      waits++;
      @(negedge fab_clk);
      if (waits > 1000) begin
        break;
      end
    end
    rdata = ahb_hrdata;
    resp  = ahb_hresp;
    if (resp && !error_first) begin
      $error("%03h: ERROR response without its first cycle", addr);
      errors++;
    end
    @(negedge fab_clk);
    ahb_hwdata = 32'($urandom);
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected,
                             input bit expect_error, input int max_waits, input string name);
    logic [31:0] rdata;
    bit          resp;
    int          waits;
    transfer(addr, 1'b0, 3'd2, 32'd0, rdata, resp, waits);
    check(resp == expect_error,
          $sformatf("%s: read %03h resp %0d, expected %0d", name, addr, resp, expect_error));
    if (!expect_error) begin
      check(rdata === expected,
            $sformatf("%s: read %03h gave %08h, expected %08h", name, addr, rdata, expected));
    end
    check(waits <= max_waits,
          $sformatf("%s: read %03h took %0d wait states, at most %0d", name, addr, waits, max_waits));
  endtask

  task automatic write_expect(input logic [11:0] addr, input logic [31:0] data,
                              input bit expect_error, input int max_waits, input string name);
    logic [31:0] rdata;
    bit          resp;
    int          waits;
    transfer(addr, 1'b1, 3'd2, data, rdata, resp, waits);
    check(resp == expect_error,
          $sformatf("%s: write %03h resp %0d, expected %0d", name, addr, resp, expect_error));
    check(waits <= max_waits,
          $sformatf("%s: write %03h took %0d wait states, at most %0d", name, addr, waits, max_waits));
  endtask

  function automatic logic [11:0] stream_addr(input int s, input int index);
    return 12'(32'h100 + 32'h10 * s + 4 * index);
  endfunction

  function automatic int total_handshakes();
    int total;
    total = 0;
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      total += handshakes[n];
    end
    return total;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset pins
  // ---------------------------------------------------------------------------

  task automatic pulse_reset(input bit fab, input bit window, input real length = RESET_NS);
    if (fab) begin
      fab_pin_n = 1'b0;
    end
    if (window) begin
      window_pin_n = 1'b0;
    end
    #(length);
    fab_pin_n    = 1'b1;
    window_pin_n = 1'b1;
  endtask

  // Returns at the falling edge after the first rising edge that samples the
  // reset released, so the next address phase falls in the first cycle.
  task automatic wait_release();
    while (!(rst_n && rst_hs_n)) begin
      @(negedge fab_clk);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  logic [9:0] resume [NUM_STREAMS];

  task automatic test_local();
    read_expect(12'h000, ID_VALUE, 1'b0, 0, "ID");
    read_expect(12'h004, 32'd0, 1'b0, 0, "STATUS");
    foreach (resume[s]) begin
      read_expect(stream_addr(s, 0), 32'd0, 1'b0, 0, "STREAM_CTRL after reset");
    end
  endtask

  task automatic test_unmapped();
    logic [11:0] addresses [6] = '{12'h008, 12'h0FC, 12'h180, 12'h200, 12'h7F0, 12'hFFC};
    int start_count;
    start_count = total_handshakes();
    foreach (addresses[i]) begin
      write_expect(addresses[i], 32'($urandom), 1'b0, 0, "unmapped");
      read_expect(addresses[i], 32'd0, 1'b0, 0, "unmapped");
    end
    write_expect(12'h000, 32'h1234_5678, 1'b0, 0, "ID write");
    read_expect(12'h000, ID_VALUE, 1'b0, 0, "ID after write");
    write_expect(12'h004, 32'hFFFF_FFFF, 1'b0, 0, "STATUS write");
    read_expect(12'h004, 32'd0, 1'b0, 0, "STATUS after write");
    @(negedge fab_clk);
    check(total_handshakes() == start_count, "unmapped access started a handshake");
  endtask

  task automatic test_stream_reads();
    int count;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      for (int index = 1; index < 4; index++) begin
        logic [31:0] rdata;
        bit          resp;
        int          waits;
        count = served[s / 2];
        transfer(stream_addr(s, index), 1'b0, 3'd2, 32'd0, rdata, resp, waits);
        check(!resp, $sformatf("stream %0d index %0d: ERROR response", s, index));
        check(rdata === stream_value(s, 2'(index), count + 1),
              $sformatf("stream %0d index %0d: read %08h, expected %08h",
                        s, index, rdata, stream_value(s, 2'(index), count + 1)));
        check(waits > 0 && waits <= MAX_WAITS,
              $sformatf("stream %0d index %0d: %0d wait states", s, index, waits));
        check(!last_write[s / 2] && last_stream[s / 2] == s[0] && last_index[s / 2] == 2'(index),
              $sformatf("stream %0d index %0d: handshake fields", s, index));
      end
    end
  endtask

  task automatic test_stream_writes();
    for (int round = 0; round < 3; round++) begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        logic [31:0] data;
        int          count;
        data  = (round == 2) ? 32'hFFFF_FFFF : 32'($urandom);
        count = handshakes[s / 2];
        write_expect(stream_addr(s, 0), data, 1'b0, MAX_WAITS, "STREAM_CTRL write");
        check(handshakes[s / 2] == count + 1, $sformatf("stream %0d: no handshake for the write", s));
        check(last_write[s / 2] && last_stream[s / 2] == s[0] && last_index[s / 2] == 2'd0 &&
              last_wdata[s / 2] == data,
              $sformatf("stream %0d: write fields %0d %0d %0d %08h", s, last_write[s / 2],
                        last_stream[s / 2], last_index[s / 2], last_wdata[s / 2]));
        resume[s] = data[25:16];
      end
      for (int s = 0; s < NUM_STREAMS; s++) begin
        read_expect(stream_addr(s, 0), {6'd0, resume[s], 16'd0}, 1'b0, 0, "STREAM_CTRL read back");
      end
    end

    // Writes of read-only stream registers are ignored locally
    for (int s = 0; s < NUM_STREAMS; s++) begin
      int start_count;
      start_count = total_handshakes();
      for (int index = 1; index < 4; index++) begin
        write_expect(stream_addr(s, index), 32'($urandom), 1'b0, 0, "read-only stream write");
      end
      @(negedge fab_clk);
      check(total_handshakes() == start_count, "read-only stream write started a handshake");
    end
  endtask

  task automatic test_sizes();
    logic [11:0] addresses [4] = '{12'h000, stream_addr(3, 0), stream_addr(5, 2), 12'h300};
    logic [2:0]  sizes     [5] = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd7};
    int start_count;
    start_count = total_handshakes();
    foreach (addresses[a]) begin
      foreach (sizes[z]) begin
        logic [31:0] rdata;
        bit          resp;
        int          waits;
        transfer(addresses[a], 1'b0, sizes[z], 32'd0, rdata, resp, waits);
        check(resp && waits == 1, $sformatf("size %0d read of %03h: resp %0d after %0d waits",
                                            sizes[z], addresses[a], resp, waits));
        transfer(addresses[a], 1'b1, sizes[z], 32'($urandom), rdata, resp, waits);
        check(resp && waits == 1, $sformatf("size %0d write of %03h: resp %0d after %0d waits",
                                            sizes[z], addresses[a], resp, waits));
      end
    end
    @(negedge fab_clk);
    check(total_handshakes() == start_count, "sized access started a handshake");
    read_expect(stream_addr(3, 0), {6'd0, resume[3], 16'd0}, 1'b0, 0, "STREAM_CTRL after sized write");
  endtask

  // Addresses overlap data phases, and an address offered while another
  // slave holds hready low must not be taken.
  task automatic test_pipelined();
    int start_count;
    start_count = total_handshakes();

    ahb_hsel   = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hsize  = 3'd2;
    ahb_hwrite = 1'b0;
    ahb_haddr  = 12'h000;
    @(negedge fab_clk);
    ahb_haddr  = 12'h004;
    check(ahb_hreadyout && ahb_hrdata === ID_VALUE, "pipelined: ID");
    @(negedge fab_clk);
    ahb_haddr  = stream_addr(6, 0);
    check(ahb_hreadyout && ahb_hrdata === {31'd0, bresp_error}, "pipelined: STATUS");
    @(negedge fab_clk);
    ahb_hwrite = 1'b1;
    ahb_haddr  = 12'h040;
    check(ahb_hreadyout && ahb_hrdata === {6'd0, resume[6], 16'd0}, "pipelined: STREAM_CTRL");
    @(negedge fab_clk);
    ahb_hwdata = 32'hDEAD_BEEF;
    ahb_hwrite = 1'b0;
    ahb_haddr  = 12'h000;
    check(ahb_hreadyout && !ahb_hresp, "pipelined: unmapped write");
    @(negedge fab_clk);
    ahb_hsel   = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    check(ahb_hreadyout && ahb_hrdata === ID_VALUE, "pipelined: ID again");

    // Another slave holds the bus
    other_slave_wait = 1'b1;
    ahb_hsel   = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_haddr  = stream_addr(1, 0);
    repeat (3) @(negedge fab_clk);
    other_slave_wait = 1'b0;
    ahb_hsel   = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    repeat (40) @(negedge fab_clk);
    check(ahb_hreadyout && total_handshakes() == start_count, "address taken while hready was low");
    read_expect(stream_addr(1, 0), {6'd0, resume[1], 16'd0}, 1'b0, 0, "STREAM_CTRL after held bus");
  endtask

  task automatic test_bresp();
    bresp_error = 1'b1;
    repeat (3) @(negedge fab_clk);
    read_expect(12'h004, 32'd1, 1'b0, 0, "STATUS with BRESP_ERR");
  endtask

  // A core or pcie reset alone: stream registers answer ERROR, the others work.
  // The reset is longer than the minimum to hold it over six accesses.
  task automatic test_window_reset();
    int start_count;
    fork
      pulse_reset(1'b0, 1'b1, 3.0 * RESET_NS);
      begin
        // Egress clears the bit on this reset
        #(2.0);
        bresp_error = 1'b0;
      end
    join_none
    @(negedge fab_clk);
    while (rst_hs_n) begin
      @(negedge fab_clk);
    end
    start_count = total_handshakes();
    read_expect(12'h000, ID_VALUE, 1'b0, 0, "ID during window reset");
    read_expect(stream_addr(2, 1), 32'd0, 1'b1, 1, "STREAM_STATUS during window reset");
    read_expect(stream_addr(2, 0), 32'd0, 1'b1, 1, "STREAM_CTRL read during window reset");
    write_expect(stream_addr(4, 0), 32'h0001_0001, 1'b1, 1, "STREAM_CTRL write during window reset");
    write_expect(stream_addr(4, 3), 32'h0001_0001, 1'b1, 1, "read-only write during window reset");
    read_expect(12'h004, 32'd0, 1'b0, 0, "STATUS during window reset");
    check(rst_n && !rst_hs_n, "window reset ended before its accesses were done");
    wait_release();
    // First cycle after the reset
    read_expect(stream_addr(5, 2), stream_value(5, 2'd2, 1), 1'b0, MAX_WAITS, "first access after window reset");
    check(total_handshakes() == start_count + 1, "handshake count after window reset");
    read_expect(stream_addr(4, 0), {6'd0, resume[4], 16'd0}, 1'b0, 0, "RESUME_LINE kept by window reset");
  endtask

  // A reset that ends a handshake in flight gives ERROR
  task automatic test_reset_in_handshake(input int delay_cycles);
    logic [31:0] rdata;
    bit          resp;
    int          waits;
    responder_stall = 4'b1000;
    fork
      transfer(stream_addr(7, 3), 1'b0, 3'd2, 32'd0, rdata, resp, waits);
      begin
        repeat (delay_cycles) @(negedge fab_clk);
        pulse_reset(1'b0, 1'b1);
      end
    join
    check(resp, $sformatf("reset after %0d cycles of a handshake: resp %0d", delay_cycles, resp));
    responder_stall = 4'b0000;
    wait_release();
    read_expect(stream_addr(7, 3), stream_value(7, 2'd3, 1), 1'b0, MAX_WAITS, "access after reset in handshake");
    write_expect(stream_addr(6, 0), 32'h0123_4567, 1'b0, MAX_WAITS, "write after reset in handshake");
    resume[6] = 10'h123;
    read_expect(stream_addr(6, 0), {6'd0, resume[6], 16'd0}, 1'b0, 0, "read back after reset in handshake");
  endtask

  // A fab reset: no transfer taken while it is asserted, RESUME_LINE cleared,
  // BRESP_ERR kept
  task automatic test_fab_reset(input bit in_handshake);
    logic [31:0] rdata;
    bit          resp;
    int          waits;
    bresp_error = 1'b1;
    repeat (3) @(negedge fab_clk);
    if (in_handshake) begin
      responder_stall = 4'b0001;
      fork
        transfer(stream_addr(0, 1), 1'b0, 3'd2, 32'd0, rdata, resp, waits);
        begin
          repeat (5) @(negedge fab_clk);
          pulse_reset(1'b1, 1'b0);
        end
      join
      responder_stall = 4'b0000;
    end else begin
      fork
        pulse_reset(1'b1, 1'b0);
      join_none
      @(negedge fab_clk);
      while (rst_n) begin
        @(negedge fab_clk);
      end
      // Accesses while the reset is asserted are not taken
      for (int i = 0; i < 4; i++) begin
        ahb_hsel   = 1'b1;
        ahb_htrans = HTRANS_NONSEQ;
        ahb_hwrite = 1'b1;
        ahb_hsize  = 3'(i);
        ahb_haddr  = stream_addr(2 * i, 0);
        ahb_hwdata = 32'hFFFF_FFFF;
        @(negedge fab_clk);
        check(ahb_hreadyout && !ahb_hresp, "hreadyout low or ERROR during fab reset");
      end
      ahb_hsel   = 1'b0;
      ahb_htrans = HTRANS_IDLE;
    end
    wait_release();
    for (int s = 0; s < NUM_STREAMS; s++) begin
      resume[s] = 10'd0;
    end
    // First cycle after the reset
    read_expect(12'h004, 32'd1, 1'b0, 0, "BRESP_ERR kept by fab reset");
    read_expect(stream_addr(3, 0), 32'd0, 1'b0, 0, "RESUME_LINE cleared by fab reset");
    read_expect(stream_addr(1, 2), stream_value(1, 2'd2, 1), 1'b0, MAX_WAITS, "stream read after fab reset");
    @(negedge fab_clk);
    wait_release();
    write_expect(stream_addr(0, 0), 32'h03FF_0001, 1'b0, MAX_WAITS, "write after fab reset");
    resume[0] = 10'h3FF;
    read_expect(stream_addr(0, 0), {6'd0, resume[0], 16'd0}, 1'b0, 0, "read back after fab reset");
  endtask

  // A stream access in the first cycle after a fab reset
  task automatic test_first_cycle_fab();
    fork
      pulse_reset(1'b1, 1'b0);
    join_none
    @(negedge fab_clk);
    while (rst_n) begin
      @(negedge fab_clk);
    end
    wait_release();
    write_expect(stream_addr(5, 0), 32'h0155_0000, 1'b0, MAX_WAITS, "write in first cycle after fab reset");
    for (int s = 0; s < NUM_STREAMS; s++) begin
      resume[s] = 10'd0;
    end
    resume[5] = 10'h155;
    read_expect(stream_addr(5, 0), {6'd0, resume[5], 16'd0}, 1'b0, 0, "read back");
  endtask

  // Both resets together
  task automatic test_both_resets();
    fork
      pulse_reset(1'b1, 1'b1);
      begin
        #(2.0);
        bresp_error = 1'b0;
      end
    join_none
    @(negedge fab_clk);
    while (rst_n) begin
      @(negedge fab_clk);
    end
    wait_release();
    for (int s = 0; s < NUM_STREAMS; s++) begin
      resume[s] = 10'd0;
    end
    read_expect(stream_addr(2, 3), stream_value(2, 2'd3, 1), 1'b0, MAX_WAITS, "first access after both resets");
    read_expect(12'h004, 32'd0, 1'b0, 0, "BRESP_ERR cleared by both resets");
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    int seed;
    errors           = 0;
    checks           = 0;
    responder_delay  = 6;
    responder_stall  = 4'b0000;
    other_slave_wait = 1'b0;
    bresp_error      = 1'b0;
    fab_pin_n        = 1'b0;
    window_pin_n     = 1'b0;
    ahb_hsel         = 1'b0;
    ahb_haddr        = 12'd0;
    ahb_htrans       = HTRANS_IDLE;
    ahb_hwrite       = 1'b0;
    ahb_hsize        = 3'd2;
    ahb_hwdata       = 32'd0;
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      handshakes[n]  = 0;
      last_wdata[n]  = 32'd0;
      last_write[n]  = 1'b0;
      last_stream[n] = 1'b0;
      last_index[n]  = 2'd0;
    end
    foreach (resume[s]) begin
      resume[s] = 10'd0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    #(RESET_NS);
    fab_pin_n    = 1'b1;
    window_pin_n = 1'b1;
    @(negedge fab_clk);
    wait_release();

    test_local();
    test_unmapped();
    test_stream_reads();
    test_stream_writes();
    test_sizes();
    test_pipelined();
    test_bresp();
    test_window_reset();
    for (int delay = 0; delay < 8; delay++) begin
      test_reset_in_handshake(delay);
    end
    test_fab_reset(1'b0);
    test_fab_reset(1'b1);
    test_first_cycle_fab();
    test_both_resets();

    // Slow responders still within the wait state bound
    responder_delay = 12;
    test_stream_reads();

    $display("REGS: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #(200us);
    $error("time-out");
    $display("FAIL");
    $finish;
  end

endmodule
