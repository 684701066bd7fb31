// =============================================================================
// dce_channel.sv
// Channel partition: parse, copy, CRC and egress FIFO of two streams
// =============================================================================

module dce_channel
  import dce_pkg::*;
(
  // Clocks and resets
  input  logic                    clk_core,
  input  logic                    clk_pcie,
  input  logic                    rst_core_n,
  input  logic                    rst_core_hs_n,
  input  logic                    rst_pcie_n,

  // Dispatch quarters
  input  logic                    in_valid,
  input  logic                    in_stream,
  input  logic [1:0]              in_quarter,
  input  logic [QUARTER_BITS-1:0] in_data,
  output logic [3:0]              in_taken,
  output logic                    ch_idle,

  // Register handshake
  input  logic                    hs_req,
  input  logic                    hs_write,
  input  logic                    hs_stream,
  input  logic [1:0]              hs_index,
  input  logic [31:0]             hs_wdata,
  output logic                    hs_ack,
  output logic [31:0]             hs_rdata,

  // Egress lines
  output logic                    eg_valid,
  input  logic                    eg_ready,
  output logic                    eg_stream,
  output logic [DEST_BITS-1:0]    eg_addr,
  output logic [LINE_BITS-1:0]    eg_data,
  output logic [LINE_BYTES-1:0]   eg_strb,
  output logic [M_USER_BITS-1:0]  eg_user,

  // Scan
  input  logic                    scan_mode,
  input  logic                    scan_en,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out
);

endmodule
