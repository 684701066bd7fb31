// =============================================================================
// scan_shift_tb.sv
// Pattern shift through every scan chain of a netlist
// =============================================================================

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif

  localparam int  MAX_CYCLES     = 16384;
  localparam int  MIN_WINDOW     = 64;
  localparam real SCAN_PERIOD_NS = 10.0;

  logic              scan_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // ===========================================================================
  // Design in shift mode
  // ===========================================================================

  // Functional clocks stand still, resets are released and every other input
  // is held low.
`ifdef SCAN_TOP
  dce_top dut (
    .clk_core      (1'b0),
    .core_rst_n    (1'b1),
    .clk_pcie      (1'b0),
    .pcie_rst_n    (1'b1),
    .clk_fab       (1'b0),
    .fab_rst_n     (1'b1),
    .scan_clk      (scan_clk),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awid    ('0),
    .s_axi_awaddr  ('0),
    .s_axi_awlen   ('0),
    .s_axi_awsize  ('0),
    .s_axi_awburst ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wlast   (1'b0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bid     (),
    .s_axi_bresp   (),
    .credit_valid  (),
    .credit_ready  (1'b0),
    .credit_data   (),
    .m_axi_awvalid (),
    .m_axi_awready (1'b0),
    .m_axi_awid    (),
    .m_axi_awaddr  (),
    .m_axi_awlen   (),
    .m_axi_awsize  (),
    .m_axi_awburst (),
    .m_axi_awuser  (),
    .m_axi_wvalid  (),
    .m_axi_wready  (1'b0),
    .m_axi_wdata   (),
    .m_axi_wstrb   (),
    .m_axi_wlast   (),
    .m_axi_bvalid  (1'b0),
    .m_axi_bready  (),
    .m_axi_bid     ('0),
    .m_axi_bresp   ('0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     ()
  );
`else
  // The partition has no scan_clk port: the top's clock muxes put scan_clk
  // on both of its clock ports.
  dce_channel dut (
    .clk_core      (scan_clk),
    .clk_pcie      (scan_clk),
    .rst_core_n    (1'b1),
    .rst_core_hs_n (1'b1),
    .rst_pcie_n    (1'b1),
    .in_valid      (1'b0),
    .in_stream     (1'b0),
    .in_quarter    ('0),
    .in_data       ('0),
    .in_taken      (),
    .ch_idle       (),
    .hs_req        (1'b0),
    .hs_write      (1'b0),
    .hs_stream     (1'b0),
    .hs_index      ('0),
    .hs_wdata      ('0),
    .hs_ack        (),
    .hs_rdata      (),
    .eg_valid      (),
    .eg_ready      (1'b0),
    .eg_stream     (),
    .eg_addr       (),
    .eg_data       (),
    .eg_strb       (),
    .eg_user       (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // ===========================================================================
  // Chain table
  // ===========================================================================

  int listed_length [CHAINS];
  int traced_length [CHAINS];
  int traced_parity [CHAINS];

  task automatic read_table(input string path);
    int handle;
    int count;
    int chain;
    int listed;
    int length;
    int parity;
    int read_count;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("SCAN ERROR chain table %s cannot be read", path);
      $display("SCAN FAIL");
      $error("chain table missing");
      $finish;
    end
    count = 0;
    while (!$feof(handle)) begin
      read_count = $fscanf(handle, "%d %d %d %d\n", chain, listed, length, parity);
      if (read_count != 4) begin
        break;
      end
      if (chain >= 0 && chain < CHAINS) begin
        listed_length[chain] = listed;
        traced_length[chain] = length;
        traced_parity[chain] = parity;
        count++;
      end
    end
    $fclose(handle);
    if (count != CHAINS) begin
      $display("SCAN ERROR chain table %s holds %0d of %0d chains", path, count, CHAINS);
      $display("SCAN FAIL");
      $error("chain table incomplete");
      $finish;
    end
  endtask

  // ===========================================================================
  // Pattern
  // ===========================================================================

  bit   in_bits  [CHAINS][MAX_CYCLES];
  logic out_bits [CHAINS][MAX_CYCLES];
  int   cycles;

  function automatic int unsigned next_random(input int unsigned state);
    int unsigned value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // ===========================================================================
  // Comparison
  // ===========================================================================

  // The shortest delay at which every bit out of the window matches the input
  // at one parity; -1 if none does.
  task automatic measure(input int chain, output int delay, output int parity);
    bit match;
    delay  = -1;
    parity = -1;
    for (int candidate = 0; candidate <= cycles - MIN_WINDOW && delay < 0; candidate++) begin
      for (int invert = 0; invert < 2 && delay < 0; invert++) begin
        match = 1;
        for (int cycle = candidate; cycle < cycles && match; cycle++) begin
          if (out_bits[chain][cycle] !== (in_bits[chain][cycle - candidate] ^ bit'(invert))) begin
            match = 0;
          end
        end
        if (match) begin
          delay  = candidate;
          parity = invert;
        end
      end
    end
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    string       table_path;
    int unsigned seed;
    int unsigned state;
    int          longest;
    int          failures;
    int          mismatches;
    int          unknown;
    int          delay;
    int          parity;
    logic        expected;
    logic        seen;

    scan_clk = 1'b0;
    scan_in  = '0;

    if (!$value$plusargs("chains=%s", table_path)) begin
      table_path = "chains.txt";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    read_table(table_path);

    // Twice the longest chain plus a window, so the whole pattern that fills
    // the longest chain comes out again.
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (listed_length[chain] > longest) ? listed_length[chain] : longest;
      longest = (traced_length[chain] > longest) ? traced_length[chain] : longest;
    end
    cycles = 2 * longest + MIN_WINDOW;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN ERROR chains of %0d flops are longer than the testbench holds", longest);
      $display("SCAN FAIL");
      $error("chains too long");
      $finish;
    end

    state = (seed == 0) ? 32'h1234_5678 : seed;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state = next_random(state);
        in_bits[chain][cycle] = state[16];
      end
    end

    // Shift: sample while the clock is low, then drive the next input bit
    #(SCAN_PERIOD_NS / 2.0);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        out_bits[chain][cycle] = scan_out[chain];
        scan_in[chain] = in_bits[chain][cycle];
      end
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b0;
    end

    // Bit by bit against the listed length and the traced parity
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches = 0;
      unknown    = 0;
      for (int cycle = listed_length[chain]; cycle < cycles; cycle++) begin
        expected = in_bits[chain][cycle - listed_length[chain]] ^ bit'(traced_parity[chain]);
        seen     = out_bits[chain][cycle];
        if ($isunknown(seen)) begin
          unknown++;
        end else if (seen != expected) begin
          mismatches++;
        end
      end
      measure(chain, delay, parity);
      if (mismatches == 0 && unknown == 0 && delay == listed_length[chain] && parity == traced_parity[chain]) begin
        $display("SCAN CHAIN %0d %0d %0d %0d %0d %0d pass", chain, delay, parity, cycles, mismatches, unknown);
      end else begin
        failures++;
        $display("SCAN CHAIN %0d %0d %0d %0d %0d %0d fail", chain, delay, parity, cycles, mismatches, unknown);
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $error("%0d chains fail", failures);
    end
    $finish;
  end

endmodule
