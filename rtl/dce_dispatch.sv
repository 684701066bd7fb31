// =============================================================================
// dce_dispatch.sv
// In-order release of landed lines to the channels, and window credit
// =============================================================================

module dce_dispatch
  import dce_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Window pointers, Gray coded
  input  logic [NUM_STREAMS-1:0][PTR_BITS-1:0] frontier_gray,
  input  logic [NUM_STREAMS-1:0][PTR_BITS-1:0] freed_gray,
  output logic [NUM_STREAMS-1:0][PTR_BITS-1:0] release_gray,

  // Reorder buffer read, one port per macro
  output logic [15:0]             rob_read,
  output logic [15:0][6:0]        rob_read_addr,
  input  logic [15:0][63:0]       rob_read_data,

  // Channel quarters
  output logic [NUM_CHANNELS-1:0]         ch_in_valid,
  output logic [NUM_CHANNELS-1:0]         ch_in_stream,
  output logic [NUM_CHANNELS-1:0][1:0]    ch_in_quarter,
  output logic [NUM_CHANNELS-1:0][QUARTER_BITS-1:0] ch_in_data,
  input  logic [NUM_CHANNELS-1:0][3:0]    ch_in_taken,
  input  logic [NUM_CHANNELS-1:0]         ch_idle,

  // Regional gates
  output logic [NUM_CHANNELS-1:0] ch_gate_req,
  input  logic [NUM_CHANNELS-1:0] ch_gate_on,
  output logic                    rob_gate_req,
  input  logic                    rob_gate_on,

  // Window credit
  output logic                    credit_valid,
  input  logic                    credit_ready,
  output logic [31:0]             credit_data
);

endmodule
