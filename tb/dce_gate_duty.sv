// =============================================================================
// dce_gate_duty.sv
// Edges passed by every clock gate in the bench windows
// =============================================================================

// Bound to the gate wrapper, so that it counts the regional and the leaf
// gates alike. Like the gate monitor, it is read only by the project's own
// runs.
module dce_gate_duty (
  input wire clk,
  input wire gated_clk
);

  int root_idle;
  int passed_idle;
  int root_steady;
  int passed_steady;
  int root_all;
  int passed_all;

  // Root edges
  always @(posedge clk) begin
    root_all++;
    if (dce_tb.quiet_check) begin
      root_idle++;
    end
    if (dce_tb.window_open && !dce_tb.window_closed) begin
      root_steady++;
    end
  end

  // Gated edges
  always @(posedge gated_clk) begin
    passed_all++;
    if (dce_tb.quiet_check) begin
      passed_idle++;
    end
    if (dce_tb.window_open && !dce_tb.window_closed) begin
      passed_steady++;
    end
  end

  final begin
    $display("DUTY %m idle %0d of %0d steady %0d of %0d run %0d of %0d", passed_idle, root_idle,
             passed_steady, root_steady, passed_all, root_all);
  end

endmodule

bind dce_icg dce_gate_duty u_duty (.clk(clk), .gated_clk(gated_clk));
