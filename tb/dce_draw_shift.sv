// =============================================================================
// dce_draw_shift.sv
// Extra random draws that shift the bench's stimulus
// =============================================================================

// Draws of $urandom come from one generator per thread in Verilator, so the
// draws taken here at +shift_ns change every later draw of the bench's
// drivers: the write order, the burst lengths and the response delays. The bench and its checks
// are unchanged. In a simulator whose draws are stable per process, these
// draws change nothing.
module dce_draw_shift;

  int unsigned shift_ns;
  int unsigned draws;

  initial begin
    draws = 1;
    void'($value$plusargs("shift_draws=%d", draws));
    if ($value$plusargs("shift_ns=%d", shift_ns)) begin
      #(real'(shift_ns));
      repeat (draws) begin
        void'($urandom);
      end
    end
  end

endmodule

bind dce_tb dce_draw_shift u_draw_shift ();
