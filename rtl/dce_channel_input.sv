// =============================================================================
// dce_channel_input.sv
// One line buffer per stream, filled from dispatch quarters
// =============================================================================

module dce_channel_input
  import dce_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Dispatch quarters
  input  logic                    in_valid,
  input  logic                    in_stream,
  input  logic [1:0]              in_quarter,
  input  logic [QUARTER_BITS-1:0] in_data,
  output logic [3:0]              in_taken,

  // Lines to the parser
  output logic [1:0]              line_valid,
  output logic [1:0][LINE_BITS-1:0] line_data,
  input  logic [1:0]              line_take,

  output logic                    idle
);

endmodule
