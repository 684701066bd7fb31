// =============================================================================
// dce_reset_sync.sv
// Reset synchroniser, assert and release on clock edges
// =============================================================================

module dce_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  // No asynchronous clear: the output must change only at edges of clk,
  // because it reaches port outputs and the next state of registers that it
  // does not reset.
  always_ff @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
  end

  assign sync_rst_n = stage2;

endmodule
