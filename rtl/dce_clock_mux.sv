// =============================================================================
// dce_clock_mux.sv
// Scan clock multiplexer wrapper
// =============================================================================

// The kit has no clock mux cell, so the mux is an AO22 with an inverted select.
// Both cells are instantiated so that synthesis keeps the structure.
module dce_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic select_test,
  output logic clk_out
);

  logic select_func;

  INVx2_ASAP7_75t_R u_select_inv (
    .A (select_test),
    .Y (select_func)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (test_clk),
    .A2 (select_test),
    .B1 (func_clk),
    .B2 (select_func),
    .Y  (clk_out)
  );

endmodule
