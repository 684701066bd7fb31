// =============================================================================
// dce_top.sv
// Read engine top: ingress, reorder, dispatch, channels, egress
// =============================================================================

module dce_top
  import dce_pkg::*;
(
  // Clocks, resets and scan
  input  logic                     clk_core,
  input  logic                     core_rst_n,
  input  logic                     clk_pcie,
  input  logic                     pcie_rst_n,
  input  logic                     clk_fab,
  input  logic                     fab_rst_n,
  input  logic                     scan_clk,
  input  logic                     scan_mode,
  input  logic                     scan_en,
  input  logic [19:0]              scan_in,
  output logic [19:0]              scan_out,

  // Ingress AXI4 write slave
  input  logic                     s_axi_awvalid,
  output logic                     s_axi_awready,
  input  logic [S_ID_BITS-1:0]     s_axi_awid,
  input  logic [S_ADDR_BITS-1:0]   s_axi_awaddr,
  input  logic [7:0]               s_axi_awlen,
  input  logic [2:0]               s_axi_awsize,
  input  logic [1:0]               s_axi_awburst,
  input  logic                     s_axi_wvalid,
  output logic                     s_axi_wready,
  input  logic [LINE_BITS-1:0]     s_axi_wdata,
  input  logic [LINE_BYTES-1:0]    s_axi_wstrb,
  input  logic                     s_axi_wlast,
  output logic                     s_axi_bvalid,
  input  logic                     s_axi_bready,
  output logic [S_ID_BITS-1:0]     s_axi_bid,
  output logic [1:0]               s_axi_bresp,

  // Window credit
  output logic                     credit_valid,
  input  logic                     credit_ready,
  output logic [31:0]              credit_data,

  // Egress AXI4 write master
  output logic                     m_axi_awvalid,
  input  logic                     m_axi_awready,
  output logic [M_ID_BITS-1:0]     m_axi_awid,
  output logic [M_ADDR_BITS-1:0]   m_axi_awaddr,
  output logic [7:0]               m_axi_awlen,
  output logic [2:0]               m_axi_awsize,
  output logic [1:0]               m_axi_awburst,
  output logic [M_USER_BITS-1:0]   m_axi_awuser,
  output logic                     m_axi_wvalid,
  input  logic                     m_axi_wready,
  output logic [LINE_BITS-1:0]     m_axi_wdata,
  output logic [LINE_BYTES-1:0]    m_axi_wstrb,
  output logic                     m_axi_wlast,
  input  logic                     m_axi_bvalid,
  output logic                     m_axi_bready,
  input  logic [M_ID_BITS-1:0]     m_axi_bid,
  input  logic [1:0]               m_axi_bresp,

  // AHB-Lite registers
  input  logic                     ahb_hsel,
  input  logic [AHB_ADDR_BITS-1:0] ahb_haddr,
  input  logic [1:0]               ahb_htrans,
  input  logic                     ahb_hwrite,
  input  logic [2:0]               ahb_hsize,
  input  logic [31:0]              ahb_hwdata,
  input  logic                     ahb_hready,
  output logic                     ahb_hreadyout,
  output logic [31:0]              ahb_hrdata,
  output logic                     ahb_hresp
);

  // ---------------------------------------------------------------------------
  // Clocks, gates and resets
  // ---------------------------------------------------------------------------

  logic                    core_clk;
  logic                    pcie_clk;
  logic                    fab_clk;
  logic [NUM_CHANNELS-1:0] ch_core_clk;
  logic [NUM_CHANNELS-1:0] ch_pcie_clk;
  logic                    rob_read_clk;

  logic [NUM_CHANNELS-1:0] ch_gate_req;
  logic [NUM_CHANNELS-1:0] ch_gate_on;
  logic                    rob_gate_req;
  logic                    rob_gate_on;

  logic                    rst_core_n;
  logic                    rst_core_hs_n;
  logic                    rst_pcie_n;
  logic                    rst_pcie_link_n;
  logic                    rst_fab_n;
  logic                    rst_fab_hs_n;

  logic [NUM_CHANNELS-1:0]        hs_req;
  logic                           hs_write;
  logic                           hs_stream;
  logic [1:0]                     hs_index;
  logic [31:0]                    hs_wdata;
  logic [NUM_CHANNELS-1:0]        hs_ack;
  logic [NUM_CHANNELS-1:0][31:0]  hs_rdata;

  logic [NUM_CHANNELS-1:0]                  eg_valid;
  logic [NUM_CHANNELS-1:0]                  eg_ready;
  logic [NUM_CHANNELS-1:0]                  eg_stream;
  logic [NUM_CHANNELS-1:0][DEST_BITS-1:0]   eg_addr;
  logic [NUM_CHANNELS-1:0][LINE_BITS-1:0]   eg_data;
  logic [NUM_CHANNELS-1:0][LINE_BYTES-1:0]  eg_strb;
  logic [NUM_CHANNELS-1:0][M_USER_BITS-1:0] eg_user;

  dce_clock_ctrl u_clock_ctrl (
    .clk_core        (clk_core),
    .clk_pcie        (clk_pcie),
    .clk_fab         (clk_fab),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .core_rst_n      (core_rst_n),
    .pcie_rst_n      (pcie_rst_n),
    .fab_rst_n       (fab_rst_n),
    .core_clk        (core_clk),
    .pcie_clk        (pcie_clk),
    .fab_clk         (fab_clk),
    .ch_core_clk     (ch_core_clk),
    .ch_pcie_clk     (ch_pcie_clk),
    .rob_read_clk    (rob_read_clk),
    .ch_gate_req     (ch_gate_req),
    .rob_gate_req    (rob_gate_req),
    .ch_gate_on      (ch_gate_on),
    .rob_gate_on     (rob_gate_on),
    .hs_req          (hs_req),
    .hs_ack          (hs_ack),
    .eg_valid        (eg_valid),
    .rst_core_n      (rst_core_n),
    .rst_core_hs_n   (rst_core_hs_n),
    .rst_pcie_n      (rst_pcie_n),
    .rst_pcie_link_n (rst_pcie_link_n),
    .rst_fab_n       (rst_fab_n),
    .rst_fab_hs_n    (rst_fab_hs_n)
  );

  // ---------------------------------------------------------------------------
  // Ingress and reorder buffer
  // ---------------------------------------------------------------------------

  logic                                 rob_write;
  logic                                 rob_group;
  logic [6:0]                           rob_addr;
  logic [LINE_BITS-1:0]                 rob_data;
  logic [15:0]                          rob_read;
  logic [15:0][6:0]                     rob_read_addr;
  logic [15:0][63:0]                    rob_read_data;
  logic [NUM_STREAMS-1:0][PTR_BITS-1:0] frontier_gray;
  logic [NUM_STREAMS-1:0][PTR_BITS-1:0] freed_gray;
  logic [NUM_STREAMS-1:0][PTR_BITS-1:0] release_gray;

  dce_ingress u_ingress (
    .clk           (pcie_clk),
    .rst_n         (rst_pcie_n),
    .rst_link_n    (rst_pcie_link_n),
    .scan_en       (scan_en),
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
    .write_clk   (pcie_clk),
    .write       (rob_write),
    .write_group (rob_group),
    .write_addr  (rob_addr),
    .write_data  (rob_data),
    .read_clk    (rob_read_clk),
    .read        (rob_read),
    .read_addr   (rob_read_addr),
    .read_data   (rob_read_data)
  );

  // ---------------------------------------------------------------------------
  // Dispatch
  // ---------------------------------------------------------------------------

  logic [NUM_CHANNELS-1:0]                   ch_in_valid;
  logic [NUM_CHANNELS-1:0]                   ch_in_stream;
  logic [NUM_CHANNELS-1:0][1:0]              ch_in_quarter;
  logic [NUM_CHANNELS-1:0][QUARTER_BITS-1:0] ch_in_data;
  logic [NUM_CHANNELS-1:0][3:0]              ch_in_taken;
  logic [NUM_CHANNELS-1:0]                   ch_idle;

  dce_dispatch u_dispatch (
    .clk           (core_clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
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

  // ---------------------------------------------------------------------------
  // Channel partitions
  // ---------------------------------------------------------------------------

  dce_channel u_channel0 (
    .clk_core      (ch_core_clk[0]),
    .clk_pcie      (ch_pcie_clk[0]),
    .rst_core_n    (rst_core_n),
    .rst_core_hs_n (rst_core_hs_n),
    .rst_pcie_n    (rst_pcie_n),
    .in_valid      (ch_in_valid[0]),
    .in_stream     (ch_in_stream[0]),
    .in_quarter    (ch_in_quarter[0]),
    .in_data       (ch_in_data[0]),
    .in_taken      (ch_in_taken[0]),
    .ch_idle       (ch_idle[0]),
    .hs_req        (hs_req[0]),
    .hs_write      (hs_write),
    .hs_stream     (hs_stream),
    .hs_index      (hs_index),
    .hs_wdata      (hs_wdata),
    .hs_ack        (hs_ack[0]),
    .hs_rdata      (hs_rdata[0]),
    .eg_valid      (eg_valid[0]),
    .eg_ready      (eg_ready[0]),
    .eg_stream     (eg_stream[0]),
    .eg_addr       (eg_addr[0]),
    .eg_data       (eg_data[0]),
    .eg_strb       (eg_strb[0]),
    .eg_user       (eg_user[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  dce_channel u_channel1 (
    .clk_core      (ch_core_clk[1]),
    .clk_pcie      (ch_pcie_clk[1]),
    .rst_core_n    (rst_core_n),
    .rst_core_hs_n (rst_core_hs_n),
    .rst_pcie_n    (rst_pcie_n),
    .in_valid      (ch_in_valid[1]),
    .in_stream     (ch_in_stream[1]),
    .in_quarter    (ch_in_quarter[1]),
    .in_data       (ch_in_data[1]),
    .in_taken      (ch_in_taken[1]),
    .ch_idle       (ch_idle[1]),
    .hs_req        (hs_req[1]),
    .hs_write      (hs_write),
    .hs_stream     (hs_stream),
    .hs_index      (hs_index),
    .hs_wdata      (hs_wdata),
    .hs_ack        (hs_ack[1]),
    .hs_rdata      (hs_rdata[1]),
    .eg_valid      (eg_valid[1]),
    .eg_ready      (eg_ready[1]),
    .eg_stream     (eg_stream[1]),
    .eg_addr       (eg_addr[1]),
    .eg_data       (eg_data[1]),
    .eg_strb       (eg_strb[1]),
    .eg_user       (eg_user[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  dce_channel u_channel2 (
    .clk_core      (ch_core_clk[2]),
    .clk_pcie      (ch_pcie_clk[2]),
    .rst_core_n    (rst_core_n),
    .rst_core_hs_n (rst_core_hs_n),
    .rst_pcie_n    (rst_pcie_n),
    .in_valid      (ch_in_valid[2]),
    .in_stream     (ch_in_stream[2]),
    .in_quarter    (ch_in_quarter[2]),
    .in_data       (ch_in_data[2]),
    .in_taken      (ch_in_taken[2]),
    .ch_idle       (ch_idle[2]),
    .hs_req        (hs_req[2]),
    .hs_write      (hs_write),
    .hs_stream     (hs_stream),
    .hs_index      (hs_index),
    .hs_wdata      (hs_wdata),
    .hs_ack        (hs_ack[2]),
    .hs_rdata      (hs_rdata[2]),
    .eg_valid      (eg_valid[2]),
    .eg_ready      (eg_ready[2]),
    .eg_stream     (eg_stream[2]),
    .eg_addr       (eg_addr[2]),
    .eg_data       (eg_data[2]),
    .eg_strb       (eg_strb[2]),
    .eg_user       (eg_user[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  dce_channel u_channel3 (
    .clk_core      (ch_core_clk[3]),
    .clk_pcie      (ch_pcie_clk[3]),
    .rst_core_n    (rst_core_n),
    .rst_core_hs_n (rst_core_hs_n),
    .rst_pcie_n    (rst_pcie_n),
    .in_valid      (ch_in_valid[3]),
    .in_stream     (ch_in_stream[3]),
    .in_quarter    (ch_in_quarter[3]),
    .in_data       (ch_in_data[3]),
    .in_taken      (ch_in_taken[3]),
    .ch_idle       (ch_idle[3]),
    .hs_req        (hs_req[3]),
    .hs_write      (hs_write),
    .hs_stream     (hs_stream),
    .hs_index      (hs_index),
    .hs_wdata      (hs_wdata),
    .hs_ack        (hs_ack[3]),
    .hs_rdata      (hs_rdata[3]),
    .eg_valid      (eg_valid[3]),
    .eg_ready      (eg_ready[3]),
    .eg_stream     (eg_stream[3]),
    .eg_addr       (eg_addr[3]),
    .eg_data       (eg_data[3]),
    .eg_strb       (eg_strb[3]),
    .eg_user       (eg_user[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // ---------------------------------------------------------------------------
  // Egress
  // ---------------------------------------------------------------------------

  logic bresp_error;

  dce_egress u_egress (
    .clk           (pcie_clk),
    .rst_n         (rst_pcie_n),
    .rst_link_n    (rst_pcie_link_n),
    .scan_en       (scan_en),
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

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  dce_regs u_regs (
    .clk           (fab_clk),
    .rst_n         (rst_fab_n),
    .rst_hs_n      (rst_fab_hs_n),
    .scan_en       (scan_en),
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
  // Scan
  // ---------------------------------------------------------------------------

  // The top's own chains are stitched in the layout
  assign scan_out[19:16] = 4'd0;

endmodule
