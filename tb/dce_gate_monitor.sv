// =============================================================================
// dce_gate_monitor.sv
// Gated clock edges of the regional gates
// =============================================================================

// The regional gates are the only instances of this kit cell in the RTL and
// in both netlists of the top, so the monitor is bound to the cell and finds
// them under any instance name. It reads the testbench's window and writes
// its tallies back. Sign-off refuses a bench that binds into the design, so
// the file is left out of its bench lists and is read only by the project's
// own runs with +watch_gates.
module dce_gate_monitor (
  input wire gated_clk
);

  int edges;
  bit reported;

  // New window
  always @(posedge dce_tb.gate_window) begin
    edges    = 0;
    reported = 0;
    dce_tb.gate_monitors++;
  end

  // Edges passed inside the window
  always @(posedge gated_clk) begin
    if (dce_tb.gate_window) begin
      edges++;
      if (edges > dce_tb.gate_edges_most) begin
        dce_tb.gate_edges_most = edges;
      end
      if (edges > dce_tb.gate_edges_allowed && !reported) begin
        reported = 1;
        dce_tb.gate_over++;
        $display("BENCH GATE %0.3f ns: %m passed %0d edges where %0d are allowed", $realtime, edges,
                 dce_tb.gate_edges_allowed);
      end
    end
  end

endmodule

bind ICGx2_ASAP7_75t_R dce_gate_monitor u_gate_monitor (.gated_clk(GCLK));
