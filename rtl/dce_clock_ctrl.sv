// =============================================================================
// dce_clock_ctrl.sv
// Scan clock muxes, regional gates and reset synchronisers
// =============================================================================

module dce_clock_ctrl
  import dce_pkg::*;
(
  // Pins
  input  logic                    clk_core,
  input  logic                    clk_pcie,
  input  logic                    clk_fab,
  input  logic                    scan_clk,
  input  logic                    scan_mode,
  input  logic                    scan_en,
  input  logic                    core_rst_n,
  input  logic                    pcie_rst_n,
  input  logic                    fab_rst_n,

  // Clock roots of the top's own logic
  output logic                    core_clk,
  output logic                    pcie_clk,
  output logic                    fab_clk,

  // Regional gates
  output logic [NUM_CHANNELS-1:0] ch_core_clk,
  output logic [NUM_CHANNELS-1:0] ch_pcie_clk,
  output logic                    rob_read_clk,

  // Gate requests (core domain) and gate state for dispatch
  input  logic [NUM_CHANNELS-1:0] ch_gate_req,
  input  logic                    rob_gate_req,
  output logic [NUM_CHANNELS-1:0] ch_gate_on,
  output logic                    rob_gate_on,

  // Handshakes in flight and FIFO read sides busy
  input  logic [NUM_CHANNELS-1:0] hs_req,
  input  logic [NUM_CHANNELS-1:0] hs_ack,
  input  logic [NUM_CHANNELS-1:0] eg_valid,

  // Synchronised resets
  output logic                    rst_core_n,
  output logic                    rst_core_hs_n,
  output logic                    rst_pcie_n,
  output logic                    rst_pcie_link_n,
  output logic                    rst_fab_n,
  output logic                    rst_fab_hs_n
);

endmodule
