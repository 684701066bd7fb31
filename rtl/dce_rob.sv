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

  // Macro 8g+m holds bytes 8m to 8m+7 of the lines of group g
  for (genvar g = 0; g < 2; g++) begin : g_group
    for (genvar m = 0; m < 8; m++) begin : g_macro
      dce_rf_128x64 u_macro (
        .wclk  (write_clk),
        .write (write & (write_group == 1'(g))),
        .waddr (write_addr),
        .wdata (write_data[64*m +: 64]),
        .rclk  (read_clk),
        .read  (read[8*g+m]),
        .raddr (read_addr[8*g+m]),
        .rdata (read_data[8*g+m])
      );
    end
  end

endmodule
