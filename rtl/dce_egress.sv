// =============================================================================
// dce_egress.sv
// Round-robin over the channel FIFOs onto the AXI4 write master
// =============================================================================

module dce_egress
  import dce_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Channel lines
  input  logic [NUM_CHANNELS-1:0]                 eg_valid,
  output logic [NUM_CHANNELS-1:0]                 eg_ready,
  input  logic [NUM_CHANNELS-1:0]                 eg_stream,
  input  logic [NUM_CHANNELS-1:0][DEST_BITS-1:0]  eg_addr,
  input  logic [NUM_CHANNELS-1:0][LINE_BITS-1:0]  eg_data,
  input  logic [NUM_CHANNELS-1:0][LINE_BYTES-1:0] eg_strb,
  input  logic [NUM_CHANNELS-1:0][M_USER_BITS-1:0] eg_user,

  // AXI4 write master
  output logic                    m_axi_awvalid,
  input  logic                    m_axi_awready,
  output logic [M_ID_BITS-1:0]    m_axi_awid,
  output logic [M_ADDR_BITS-1:0]  m_axi_awaddr,
  output logic [7:0]              m_axi_awlen,
  output logic [2:0]              m_axi_awsize,
  output logic [1:0]              m_axi_awburst,
  output logic [M_USER_BITS-1:0]  m_axi_awuser,
  output logic                    m_axi_wvalid,
  input  logic                    m_axi_wready,
  output logic [LINE_BITS-1:0]    m_axi_wdata,
  output logic [LINE_BYTES-1:0]   m_axi_wstrb,
  output logic                    m_axi_wlast,
  input  logic                    m_axi_bvalid,
  output logic                    m_axi_bready,
  input  logic [M_ID_BITS-1:0]    m_axi_bid,
  input  logic [1:0]              m_axi_bresp,

  // Sticky response error, to the registers
  output logic                    bresp_error
);

endmodule
