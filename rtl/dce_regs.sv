// =============================================================================
// dce_regs.sv
// AHB-Lite register slave and handshakes into the channels
// =============================================================================

module dce_regs
  import dce_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    rst_hs_n,

  // AHB-Lite slave
  input  logic                    ahb_hsel,
  input  logic [AHB_ADDR_BITS-1:0] ahb_haddr,
  input  logic [1:0]              ahb_htrans,
  input  logic                    ahb_hwrite,
  input  logic [2:0]              ahb_hsize,
  input  logic [31:0]             ahb_hwdata,
  input  logic                    ahb_hready,
  output logic                    ahb_hreadyout,
  output logic [31:0]             ahb_hrdata,
  output logic                    ahb_hresp,

  // Channel handshakes; the fields are shared and held while a request is open
  output logic [NUM_CHANNELS-1:0] hs_req,
  output logic                    hs_write,
  output logic                    hs_stream,
  output logic [1:0]              hs_index,
  output logic [31:0]             hs_wdata,
  input  logic [NUM_CHANNELS-1:0] hs_ack,
  input  logic [NUM_CHANNELS-1:0][31:0] hs_rdata,

  // Egress response error (clk_pcie level)
  input  logic                    bresp_error
);

endmodule
