// =============================================================================
// four_state_tb.sv
// Unknown values on the top's ports after power-up reset
// =============================================================================

module four_state_tb;

  import dce_pkg::*;

  localparam real CORE_PERIOD_NS = 1.0;
  localparam real PCIE_PERIOD_NS = 2.0;
  localparam real FAB_PERIOD_NS  = 4.0;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam real RESET_MIN_NS   = 32.0;
  localparam real RESET_AT_NS    = 20.3;
  localparam real SAMPLE_NS      = 0.1;
  localparam real DRIVE_NS       = 0.1;
  localparam real IDLE_TAIL_NS   = 300.0;
  localparam real RUN_LIMIT_NS   = 20000.0;

  // Each domain leaves reset within 4 cycles of its own clock; clk_fab is the
  // slowest, and one more nanosecond covers the last edge.
  localparam real SETTLE_NS      = 4.0 * FAB_PERIOD_NS + 1.0;

  localparam logic [11:0] REG_ID        = 12'h000;
  localparam logic [11:0] REG_STATUS    = 12'h004;
  localparam logic [11:0] REG_STREAM0   = 12'h100;
  localparam logic [31:0] ID_VALUE      = 32'h4443_4531;
  localparam logic [63:0] CHUNK_DEST    = 64'h0000_0000_0004_2000;
  localparam int          LITERALS      = 14;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic                     clk_core;
  logic                     core_rst_n;
  logic                     clk_pcie;
  logic                     pcie_rst_n;
  logic                     clk_fab;
  logic                     fab_rst_n;
  logic                     scan_clk;
  logic                     scan_mode;
  logic                     scan_en;
  logic [19:0]              scan_in;
  logic [19:0]              scan_out;

  logic                     s_axi_awvalid;
  logic                     s_axi_awready;
  logic [S_ID_BITS-1:0]     s_axi_awid;
  logic [S_ADDR_BITS-1:0]   s_axi_awaddr;
  logic [7:0]               s_axi_awlen;
  logic [2:0]               s_axi_awsize;
  logic [1:0]               s_axi_awburst;
  logic                     s_axi_wvalid;
  logic                     s_axi_wready;
  logic [LINE_BITS-1:0]     s_axi_wdata;
  logic [LINE_BYTES-1:0]    s_axi_wstrb;
  logic                     s_axi_wlast;
  logic                     s_axi_bvalid;
  logic                     s_axi_bready;
  logic [S_ID_BITS-1:0]     s_axi_bid;
  logic [1:0]               s_axi_bresp;

  logic                     credit_valid;
  logic                     credit_ready;
  logic [31:0]              credit_data;

  logic                     m_axi_awvalid;
  logic                     m_axi_awready;
  logic [M_ID_BITS-1:0]     m_axi_awid;
  logic [M_ADDR_BITS-1:0]   m_axi_awaddr;
  logic [7:0]               m_axi_awlen;
  logic [2:0]               m_axi_awsize;
  logic [1:0]               m_axi_awburst;
  logic [M_USER_BITS-1:0]   m_axi_awuser;
  logic                     m_axi_wvalid;
  logic                     m_axi_wready;
  logic [LINE_BITS-1:0]     m_axi_wdata;
  logic [LINE_BYTES-1:0]    m_axi_wstrb;
  logic                     m_axi_wlast;
  logic                     m_axi_bvalid;
  logic                     m_axi_bready;
  logic [M_ID_BITS-1:0]     m_axi_bid;
  logic [1:0]               m_axi_bresp;

  logic                     ahb_hsel;
  logic [AHB_ADDR_BITS-1:0] ahb_haddr;
  logic [1:0]               ahb_htrans;
  logic                     ahb_hwrite;
  logic [2:0]               ahb_hsize;
  logic [31:0]              ahb_hwdata;
  logic                     ahb_hready;
  logic                     ahb_hreadyout;
  logic [31:0]              ahb_hrdata;
  logic                     ahb_hresp;

  assign ahb_hready = ahb_hreadyout;

  dce_top dut (.*);

  // ===========================================================================
  // Reporting
  // ===========================================================================

  int  error_count;
  real reset_ns;
  real release_ns;
  bit  checking;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40) begin
      $display("FOUR STATE ERROR %0.1f ns: %s", $realtime, message);
    end
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================

  initial begin
    clk_core = 1'b0;
    clk_pcie = 1'b0;
    clk_fab  = 1'b0;
    scan_clk = 1'b0;
    fork
      forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
      begin
        #0.37;
        forever #(PCIE_PERIOD_NS / 2.0) clk_pcie = ~clk_pcie;
      end
      begin
        #1.13;
        forever #(FAB_PERIOD_NS / 2.0) clk_fab = ~clk_fab;
      end
      begin
        #2.9;
        forever #(SCAN_PERIOD_NS / 2.0) scan_clk = ~scan_clk;
      end
    join_none
  end

  // ===========================================================================
  // Checks of the outputs
  // ===========================================================================

  // Control outputs must be known at every sample once the resets have ended.
  // Data outputs are judged only while their valid is high.
  localparam int CONTROLS = 10;
  localparam int GROUPS   = 5;

  string control_names [CONTROLS] = '{
    "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "credit_valid", "m_axi_awvalid",
    "m_axi_wvalid", "m_axi_bready", "ahb_hreadyout", "ahb_hresp", "scan_out"};
  string group_names [GROUPS] = '{
    "s_axi_bid/bresp", "credit_data", "m_axi_aw_fields", "m_axi_wstrb/wlast", "m_axi_wdata_strobed"};

  int  control_unknown  [CONTROLS];
  real control_last_x   [CONTROLS];
  int  group_samples    [GROUPS];
  int  group_unknown    [GROUPS];
  int  samples;
  int  rdata_reads;
  int  rdata_unknown;

  function automatic logic [CONTROLS-1:0] controls_unknown();
    return {$isunknown(scan_out), $isunknown(ahb_hresp), $isunknown(ahb_hreadyout),
            $isunknown(m_axi_bready), $isunknown(m_axi_wvalid), $isunknown(m_axi_awvalid),
            $isunknown(credit_valid), $isunknown(s_axi_bvalid), $isunknown(s_axi_wready),
            $isunknown(s_axi_awready)};
  endfunction

  function automatic bit strobed_data_unknown();
    for (int byte_index = 0; byte_index < LINE_BYTES; byte_index++) begin
      if (m_axi_wstrb[byte_index] === 1'b1 && $isunknown(m_axi_wdata[8 * byte_index +: 8])) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void count_group(input int group, input logic valid, input bit unknown);
    if (valid === 1'b1) begin
      group_samples[group]++;
      if (unknown) begin
        group_unknown[group]++;
        if (group_unknown[group] == 1) begin
          fail($sformatf("%s unknown while its valid is high", group_names[group]));
        end
      end
    end
  endfunction

  initial begin : sampler
    logic [CONTROLS-1:0] unknown;
    for (int index = 0; index < CONTROLS; index++) begin
      control_last_x[index] = -SAMPLE_NS;
    end
    wait (reset_ns > 0.0);
    forever begin
      #(SAMPLE_NS);
      unknown = controls_unknown();
      for (int index = 0; index < CONTROLS; index++) begin
        if (unknown[index]) begin
          control_last_x[index] = $realtime - reset_ns;
        end
      end
      if (checking) begin
        samples++;
        for (int index = 0; index < CONTROLS; index++) begin
          if (unknown[index]) begin
            control_unknown[index]++;
            if (control_unknown[index] == 1) begin
              fail($sformatf("%s is unknown after the resets ended", control_names[index]));
            end
          end
        end
        count_group(0, s_axi_bvalid, $isunknown({s_axi_bid, s_axi_bresp}));
        count_group(1, credit_valid, $isunknown(credit_data));
        count_group(2, m_axi_awvalid, $isunknown({m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize,
                                                   m_axi_awburst, m_axi_awuser}));
        count_group(3, m_axi_wvalid, $isunknown({m_axi_wstrb, m_axi_wlast}));
        count_group(4, m_axi_wvalid, strobed_data_unknown());
      end
    end
  end

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================

  // Inputs change after a falling edge and ready is read just after that,
  // which is the value that the next rising edge samples.
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic response);
    int waits;
    @(negedge clk_fab);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = 3'd2;
    #(DRIVE_NS);
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge clk_fab);
      #(DRIVE_NS);
    end

    @(negedge clk_fab);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    #(DRIVE_NS);
    waits = 0;
    while (ahb_hreadyout !== 1'b1) begin
      waits++;
      if (waits > 200) begin
        fail($sformatf("AHB access to 0x%03h does not end", address));
        break;
      end
      @(negedge clk_fab);
      #(DRIVE_NS);
    end
    rdata    = ahb_hrdata;
    response = ahb_hresp;
    if (!write) begin
      rdata_reads++;
      if ($isunknown(rdata)) begin
        rdata_unknown++;
        fail($sformatf("ahb_hrdata unknown on the read of 0x%03h", address));
      end
    end
  endtask

  task automatic read_register(input logic [11:0] address, input string name, output logic [31:0] value);
    logic response;
    ahb_access(1'b0, address, 32'd0, value, response);
    $display("FOUR STATE READ %s 0x%03h = 0x%08h %s", name, address, value, response ? "ERROR" : "OKAY");
    if (response !== 1'b0) begin
      fail($sformatf("read of %s gets response %b", name, response));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input string name, input logic [31:0] value);
    logic [31:0] unused;
    logic        response;
    ahb_access(1'b1, address, value, unused, response);
    $display("FOUR STATE WRITE %s 0x%03h = 0x%08h %s", name, address, value, response ? "ERROR" : "OKAY");
    if (response !== 1'b0) begin
      fail($sformatf("write of %s gets response %b", name, response));
    end
  endtask

  // ===========================================================================
  // Chunk
  // ===========================================================================

  // One line of stream 0: a header and a body of one literal-only sequence.
  logic [7:0] literal_bytes [LITERALS];

  function automatic logic [LINE_BITS-1:0] chunk_line();
    logic [LINE_BITS-1:0] line;
    line = '0;
    line[31:0]    = CHUNK_MAGIC;
    line[47:32]   = 16'h0001;
    line[95:64]   = 32'(LITERALS + 1);
    line[127:96]  = 32'(LITERALS);
    line[191:128] = CHUNK_DEST;
    line[263:256] = 8'(LITERALS << 4);
    for (int index = 0; index < LITERALS; index++) begin
      line[264 + 8 * index +: 8] = literal_bytes[index];
    end
    return line;
  endfunction

  function automatic logic [31:0] crc32c(input int count);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int index = 0; index < count; index++) begin
      crc ^= 32'(literal_bytes[index]);
      for (int step = 0; step < 8; step++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'h82F6_3B78) : (crc >> 1);
      end
    end
    return crc ^ 32'hFFFF_FFFF;
  endfunction

  // A handshake is read just after the falling edge and the valid drops just
  // after the rising edge that takes it.
  task automatic write_chunk();
    bit take_address;
    bit take_data;
    int waits;
    @(negedge clk_pcie);
    s_axi_awvalid = 1'b1;
    s_axi_awid    = 4'd5;
    s_axi_awaddr  = '0;
    s_axi_awlen   = 8'd0;
    s_axi_awsize  = 3'd6;
    s_axi_awburst = 2'd1;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = chunk_line();
    s_axi_wstrb   = '1;
    s_axi_wlast   = 1'b1;
    waits = 0;
    while (s_axi_awvalid || s_axi_wvalid) begin
      #(DRIVE_NS);
      take_address = s_axi_awvalid && (s_axi_awready === 1'b1);
      take_data    = s_axi_wvalid && (s_axi_wready === 1'b1);
      @(posedge clk_pcie);
      #(DRIVE_NS);
      if (take_address) begin
        s_axi_awvalid = 1'b0;
      end
      if (take_data) begin
        s_axi_wvalid = 1'b0;
      end
      if (++waits > 500) begin
        fail("the ingress slave does not take the chunk's line");
        break;
      end
      @(negedge clk_pcie);
    end
  endtask

  // ===========================================================================
  // Egress slave, credit and response counts
  // ===========================================================================

  int          egress_writes;
  int          egress_data_beats;
  int          credit_messages;
  int          ingress_responses;
  logic [1:0]  ingress_response;
  logic [63:0] egress_address;
  logic [33:0] egress_user;
  logic [63:0] egress_strobes;
  logic [LINE_BITS-1:0] egress_data;

  // Addresses and data are always ready, and each response follows both.
  int address_count;
  int data_count;
  int response_count;

  always @(negedge clk_pcie) begin : egress_handshakes
    #(DRIVE_NS);
    if (m_axi_awvalid === 1'b1) begin
      address_count++;
      egress_writes++;
      egress_address = m_axi_awaddr;
      egress_user    = m_axi_awuser;
    end
    if (m_axi_wvalid === 1'b1) begin
      data_count++;
      egress_data_beats++;
      egress_strobes = m_axi_wstrb;
      egress_data    = m_axi_wdata;
    end
    if (m_axi_bvalid && m_axi_bready === 1'b1) begin
      response_count++;
    end
    if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
      ingress_responses++;
      ingress_response = s_axi_bresp;
    end
  end

  always @(posedge clk_pcie) begin : egress_responses
    #(DRIVE_NS);
    m_axi_bvalid = (address_count > response_count) && (data_count > response_count);
  end

  always @(negedge clk_core) begin : credit_counter
    #(DRIVE_NS);
    if (checking && credit_valid === 1'b1) begin
      credit_messages++;
    end
  end

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin : run
    string       skip;
    logic [31:0] value;
    real         wait_start;

    // Functional mode, every valid low, resets released while the design is
    // still unknown
    scan_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    core_rst_n    = 1'b1;
    pcie_rst_n    = 1'b1;
    fab_rst_n     = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awid    = '0;
    s_axi_awaddr  = '0;
    s_axi_awlen   = '0;
    s_axi_awsize  = '0;
    s_axi_awburst = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_wlast   = 1'b0;
    s_axi_bready  = 1'b1;
    credit_ready  = 1'b1;
    m_axi_awready = 1'b1;
    m_axi_wready  = 1'b1;
    m_axi_bvalid  = 1'b0;
    m_axi_bid     = '0;
    m_axi_bresp   = 2'd0;
    ahb_hsel      = 1'b0;
    ahb_haddr     = '0;
    ahb_htrans    = 2'b00;
    ahb_hwrite    = 1'b0;
    ahb_hsize     = 3'd2;
    ahb_hwdata    = '0;
    for (int index = 0; index < LITERALS; index++) begin
      literal_bytes[index] = 8'(8'h41 + 3 * index);
    end
    if (!$value$plusargs("skip_reset=%s", skip)) begin
      skip = "";
    end

    // Regional gates closed at power-up. Their enable registers hold 0 until
    // the resets fall, so the reset itself has to open every gate. The RTL's
    // own assertions wait for the reset, because every register is unknown
    // before it.
    force dut.u_clock_ctrl.core_enable = '0;
    force dut.u_clock_ctrl.pcie_enable = '0;
    force dut.u_clock_ctrl.rob_enable  = 1'b0;
    $assertoff(0, dut);

    // All three resets at the minimum length, together
    #(RESET_AT_NS);
    reset_ns = $realtime;
    release dut.u_clock_ctrl.core_enable;
    release dut.u_clock_ctrl.pcie_enable;
    release dut.u_clock_ctrl.rob_enable;
    $display("FOUR STATE NOTE regional gates at reset: core enables %b, pcie enables %b, reorder enable %b",
             dut.u_clock_ctrl.core_enable, dut.u_clock_ctrl.pcie_enable, dut.u_clock_ctrl.rob_enable);
    core_rst_n = (skip == "core");
    pcie_rst_n = (skip == "pcie");
    fab_rst_n  = (skip == "fab");
    if (skip != "") begin
      $display("FOUR STATE NOTE %s reset skipped", skip);
    end
    #(CORE_PERIOD_NS);
    $asserton(0, dut);
    #(RESET_MIN_NS - CORE_PERIOD_NS);
    core_rst_n = 1'b1;
    pcie_rst_n = 1'b1;
    fab_rst_n  = 1'b1;
    release_ns = $realtime;
    $display("FOUR STATE NOTE resets asserted at %0.1f ns for %0.1f ns, released at %0.1f ns",
             RESET_AT_NS, RESET_MIN_NS, release_ns);

    #(SETTLE_NS);
    checking = 1;
    $display("FOUR STATE NOTE checks from %0.1f ns", $realtime);

    // Registers, a chunk, then its count
    read_register(REG_ID, "ID", value);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID reads 0x%08h", value));
    end
    read_register(REG_STATUS, "STATUS", value);
    read_register(REG_STREAM0 + 12'h4, "STREAM_STATUS0", value);
    write_register(REG_STREAM0, "STREAM_CTRL0", 32'h0005_0000);
    read_register(REG_STREAM0, "STREAM_CTRL0", value);
    if (value !== 32'h0005_0000) begin
      fail($sformatf("STREAM_CTRL0 reads 0x%08h", value));
    end

    write_chunk();
    wait_start = $realtime;
    while (egress_data_beats == 0 && $realtime - wait_start < 4000.0) begin
      @(posedge clk_pcie);
    end
    if (egress_data_beats == 0) begin
      fail("no egress write within 4 us of the chunk");
    end else begin
      $display("FOUR STATE NOTE egress write at 0x%016h after %0.1f ns, user 0x%09h, strobes 0x%016h",
               egress_address, $realtime - wait_start, egress_user, egress_strobes);
      if (egress_address !== CHUNK_DEST || egress_user !== {2'b01, crc32c(LITERALS)}
          || egress_strobes !== 64'((65'd1 << LITERALS) - 1)) begin
        fail("the egress write differs from the chunk's expected output");
      end
      for (int index = 0; index < LITERALS; index++) begin
        if (egress_data[8 * index +: 8] !== literal_bytes[index]) begin
          fail($sformatf("egress byte %0d is 0x%02h", index, egress_data[8 * index +: 8]));
        end
      end
    end

    #(200.0);
    read_register(REG_STREAM0 + 12'h8, "STREAM_CRC0", value);
    if (value !== crc32c(LITERALS)) begin
      fail($sformatf("STREAM_CRC0 reads 0x%08h", value));
    end
    read_register(REG_STREAM0 + 12'hC, "STREAM_COUNT0", value);
    if (value !== 32'h0000_0001) begin
      fail($sformatf("STREAM_COUNT0 reads 0x%08h", value));
    end

    #(IDLE_TAIL_NS);
    if (ingress_responses != 1 || ingress_response !== 2'd0) begin
      fail($sformatf("%0d ingress responses, the last %b", ingress_responses, ingress_response));
    end
    if (credit_messages == 0) begin
      fail("no credit message after the line was freed");
    end
    finish_run();
  end

  initial begin : watchdog
    #(RUN_LIMIT_NS);
    fail("the run does not end");
    finish_run();
  end

  task automatic finish_run();
    logic [CONTROLS-1:0] unknown;
    checking = 0;
    unknown  = controls_unknown();
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index]) begin
        $display("FOUR STATE CONTROL %s %0d %0d never", control_names[index], samples, control_unknown[index]);
      end else begin
        $display("FOUR STATE CONTROL %s %0d %0d %0.1f", control_names[index], samples, control_unknown[index],
                 control_last_x[index] + SAMPLE_NS);
      end
    end
    for (int group = 0; group < GROUPS; group++) begin
      $display("FOUR STATE DATA %s %0d %0d", group_names[group], group_samples[group], group_unknown[group]);
    end
    $display("FOUR STATE DATA ahb_hrdata %0d %0d", rdata_reads, rdata_unknown);
    if ($isunknown(scan_out)) begin
      $display("FOUR STATE NOTE scan_out at the end of the run: %b", scan_out);
    end
    $display("FOUR STATE TRAFFIC %0d egress writes, %0d credit messages, %0d ingress responses, run %0.1f ns",
             egress_writes, credit_messages, ingress_responses, $realtime);
    if (error_count == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL");
      $error("%0d errors", error_count);
    end
    $finish;
  endtask

endmodule
