// =============================================================================
// dce_rob.sv
// Reorder buffer: two groups of eight 128x64 macros
// =============================================================================

module dce_rob
  import dce_pkg::*;
(
  // Write side (clk_pcie)
  input  logic                    write_clk,
  input  logic                    write,
  input  logic                    write_group,
  input  logic [6:0]              write_addr,
  input  logic [LINE_BITS-1:0]    write_data,

  // Read side (gated clk_core), one port per macro
  input  logic                    read_clk,
  input  logic [15:0]             read,
  input  logic [15:0][6:0]        read_addr,
  output logic [15:0][63:0]       read_data
);

endmodule
