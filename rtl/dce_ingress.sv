// =============================================================================
// dce_ingress.sv
// AXI4 write slave, window check, landed bits and window pointers
// =============================================================================

module dce_ingress
  import dce_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    rst_link_n,

  // AXI4 write slave
  input  logic                    s_axi_awvalid,
  output logic                    s_axi_awready,
  input  logic [S_ID_BITS-1:0]    s_axi_awid,
  input  logic [S_ADDR_BITS-1:0]  s_axi_awaddr,
  input  logic [7:0]              s_axi_awlen,
  input  logic [2:0]              s_axi_awsize,
  input  logic [1:0]              s_axi_awburst,
  input  logic                    s_axi_wvalid,
  output logic                    s_axi_wready,
  input  logic [LINE_BITS-1:0]    s_axi_wdata,
  input  logic [LINE_BYTES-1:0]   s_axi_wstrb,
  input  logic                    s_axi_wlast,
  output logic                    s_axi_bvalid,
  input  logic                    s_axi_bready,
  output logic [S_ID_BITS-1:0]    s_axi_bid,
  output logic [1:0]              s_axi_bresp,

  // Reorder buffer write
  output logic                    rob_write,
  output logic                    rob_group,
  output logic [6:0]              rob_addr,
  output logic [LINE_BITS-1:0]    rob_data,

  // Window pointers, Gray coded
  output logic [NUM_STREAMS-1:0][PTR_BITS-1:0] frontier_gray,
  output logic [NUM_STREAMS-1:0][PTR_BITS-1:0] freed_gray,
  input  logic [NUM_STREAMS-1:0][PTR_BITS-1:0] release_gray
);

endmodule
