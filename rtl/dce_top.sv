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

endmodule
