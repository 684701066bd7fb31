// =============================================================================
// dce_power_tb.sv
// Activity dump around the top-level testbench
// =============================================================================

// POWER_SCOPE names the instance whose nets are dumped, below the bench.
`ifndef POWER_SCOPE
  `define POWER_SCOPE bench.dut.u_channel0
`endif

module dce_power_tb;

  timeunit 1ns;
  timeprecision 1ps;

  dce_tb bench ();

  string test_name;
  string dump_file;

  // The dump opens with the run's measured window and is read over that
  // window only, so the run goes on to its own checks and verdict.
  initial begin : dump
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("power_dump=%s", dump_file)) begin
      dump_file = "activity.vcd";
    end

    if (test_name == "idle") begin
      wait (bench.quiet_check);
    end else begin
      wait (bench.window_open);
    end

    $dumpfile(dump_file);
    $dumpvars(1, `POWER_SCOPE);
    $display("POWER DUMP from %0.3f ns", $realtime);
  end

endmodule
