// =============================================================================
// dce_gate_monitor.sv
// Gated clock edges of the regional gates
// =============================================================================

// The monitor is bound to the kit cell, so that it finds the regional gates
// under any instance name in the RTL and in both netlists of the top, and
// counts only those inside the clock control unit. It reads the testbench's window and writes
// its tallies back. Sign-off refuses a bench that binds into the design, so
// the file is left out of its bench lists and is read only by the project's
// own runs with +watch_gates.
module dce_gate_monitor (
  input wire gated_clk
);

  int    edges;
  bit    reported;
  bit    regional;
  string path;

  // The units' leaf gates are the same cell, so only the instances inside the
  // clock control unit are counted.
  initial begin
    path     = $sformatf("%m");
    regional = 0;
    for (int i = 0; i + 12 <= path.len(); i++) begin
      if (path.substr(i, i + 11) == "u_clock_ctrl") begin
        regional = 1;
      end
    end
  end

  // New window
  always @(posedge dce_tb.gate_window) begin
    edges    = 0;
    reported = 0;
    if (regional) begin
      dce_tb.gate_monitors++;
    end
  end

  // Edges passed inside the window
  always @(posedge gated_clk) begin
    if (dce_tb.gate_window && regional) begin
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
