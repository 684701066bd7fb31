// =============================================================================
// dce_clock_ctrl.sv
// Scan clock muxes, regional gates and reset synchronisers
// =============================================================================

module dce_clock_ctrl
  import dce_pkg::*;
(
  // Pins
  input  logic                    clk_core,
  input  logic                    clk_pcie,
  input  logic                    clk_fab,
  input  logic                    scan_clk,
  input  logic                    scan_mode,
  input  logic                    scan_en,
  input  logic                    core_rst_n,
  input  logic                    pcie_rst_n,
  input  logic                    fab_rst_n,

  // Clock roots of the top's own logic
  output logic                    core_clk,
  output logic                    pcie_clk,
  output logic                    fab_clk,

  // Regional gates
  output logic [NUM_CHANNELS-1:0] ch_core_clk,
  output logic [NUM_CHANNELS-1:0] ch_pcie_clk,
  output logic                    rob_read_clk,

  // Gate requests (core domain) and gate state for dispatch
  input  logic [NUM_CHANNELS-1:0] ch_gate_req,
  input  logic                    rob_gate_req,
  output logic [NUM_CHANNELS-1:0] ch_gate_on,
  output logic                    rob_gate_on,

  // Handshakes in flight and FIFO read sides busy
  input  logic [NUM_CHANNELS-1:0] hs_req,
  input  logic [NUM_CHANNELS-1:0] hs_ack,
  input  logic [NUM_CHANNELS-1:0] eg_valid,

  // Synchronised resets
  output logic                    rst_core_n,
  output logic                    rst_core_hs_n,
  output logic                    rst_pcie_n,
  output logic                    rst_pcie_link_n,
  output logic                    rst_fab_n,
  output logic                    rst_fab_hs_n
);

  // Gates stay open this many cycles after a reset ends
  localparam int HOLD_CYCLES  = 8;
  // clk_pcie gates stay open this many cycles after the read side is idle
  localparam int DRAIN_CYCLES = 4;

  // ---------------------------------------------------------------------------
  // Scan clock muxes
  // ---------------------------------------------------------------------------

  dce_clock_mux u_core_mux (
    .func_clk    (clk_core),
    .test_clk    (scan_clk),
    .select_test (scan_mode),
    .clk_out     (core_clk)
  );

  dce_clock_mux u_pcie_mux (
    .func_clk    (clk_pcie),
    .test_clk    (scan_clk),
    .select_test (scan_mode),
    .clk_out     (pcie_clk)
  );

  dce_clock_mux u_fab_mux (
    .func_clk    (clk_fab),
    .test_clk    (scan_clk),
    .select_test (scan_mode),
    .clk_out     (fab_clk)
  );

  // ---------------------------------------------------------------------------
  // Reset synchronisers
  // ---------------------------------------------------------------------------

  logic core_in_core_n;
  logic pcie_in_core_n;
  logic fab_in_core_n;
  logic core_in_pcie_n;
  logic pcie_in_pcie_n;
  logic core_in_fab_n;
  logic pcie_in_fab_n;
  logic fab_in_fab_n;

  // clk_core
  dce_reset_sync u_core_in_core (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_in_core_n)
  );

  dce_reset_sync u_pcie_in_core (
    .clk         (core_clk),
    .async_rst_n (pcie_rst_n),
    .sync_rst_n  (pcie_in_core_n)
  );

  dce_reset_sync u_fab_in_core (
    .clk         (core_clk),
    .async_rst_n (fab_rst_n),
    .sync_rst_n  (fab_in_core_n)
  );

  // clk_pcie
  dce_reset_sync u_core_in_pcie (
    .clk         (pcie_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_in_pcie_n)
  );

  dce_reset_sync u_pcie_in_pcie (
    .clk         (pcie_clk),
    .async_rst_n (pcie_rst_n),
    .sync_rst_n  (pcie_in_pcie_n)
  );

  // clk_fab
  dce_reset_sync u_core_in_fab (
    .clk         (fab_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_in_fab_n)
  );

  dce_reset_sync u_pcie_in_fab (
    .clk         (fab_clk),
    .async_rst_n (pcie_rst_n),
    .sync_rst_n  (pcie_in_fab_n)
  );

  dce_reset_sync u_fab_in_fab (
    .clk         (fab_clk),
    .async_rst_n (fab_rst_n),
    .sync_rst_n  (fab_in_fab_n)
  );

  // Domain resets
  assign rst_core_n      = core_in_core_n & pcie_in_core_n;
  assign rst_core_hs_n   = core_in_core_n & pcie_in_core_n & fab_in_core_n;
  assign rst_pcie_n      = core_in_pcie_n & pcie_in_pcie_n;
  assign rst_pcie_link_n = pcie_in_pcie_n;
  assign rst_fab_n       = fab_in_fab_n;
  assign rst_fab_hs_n    = fab_in_fab_n & core_in_fab_n & pcie_in_fab_n;

  // ---------------------------------------------------------------------------
  // Hold after reset
  // ---------------------------------------------------------------------------

  logic [3:0] core_hold_count;
  logic       core_hold;
  logic [3:0] pcie_hold_count;
  logic       pcie_hold;

  always_ff @(posedge core_clk) begin
    if (!rst_core_hs_n) begin
      core_hold_count <= 4'(HOLD_CYCLES);
    end else if (core_hold) begin
      core_hold_count <= core_hold_count - 4'd1;
    end
  end

  assign core_hold = (core_hold_count != 4'd0);

  always_ff @(posedge pcie_clk) begin
    if (!rst_pcie_n) begin
      pcie_hold_count <= 4'(HOLD_CYCLES);
    end else if (pcie_hold) begin
      pcie_hold_count <= pcie_hold_count - 4'd1;
    end
  end

  assign pcie_hold = (pcie_hold_count != 4'd0);

  // ---------------------------------------------------------------------------
  // Handshakes in flight
  // ---------------------------------------------------------------------------

  logic [NUM_CHANNELS-1:0] hs_req_core;
  logic [NUM_CHANNELS-1:0] hs_busy;

  for (genvar n = 0; n < NUM_CHANNELS; n++) begin : g_hs_sync
    dce_sync u_req_sync (
      .clk      (core_clk),
      .rst_n    (rst_core_hs_n),
      .async_in (hs_req[n]),
      .sync_out (hs_req_core[n])
    );
  end

  assign hs_busy = hs_req_core ^ hs_ack;

  // ---------------------------------------------------------------------------
  // Gate requests into clk_pcie
  // ---------------------------------------------------------------------------

  logic [NUM_CHANNELS-1:0] gate_req_pcie;

  for (genvar n = 0; n < NUM_CHANNELS; n++) begin : g_req_sync
    dce_sync u_gate_req_sync (
      .clk      (pcie_clk),
      .rst_n    (rst_pcie_n),
      .async_in (ch_gate_req[n]),
      .sync_out (gate_req_pcie[n])
    );
  end

  // ---------------------------------------------------------------------------
  // Drain of the FIFO read sides
  // ---------------------------------------------------------------------------

  logic [NUM_CHANNELS-1:0][2:0] drain_count;
  logic [NUM_CHANNELS-1:0]      draining;

  for (genvar n = 0; n < NUM_CHANNELS; n++) begin : g_drain
    always_ff @(posedge pcie_clk) begin
      if (!rst_pcie_n) begin
        drain_count[n] <= 3'd0;
      end else if (gate_req_pcie[n] || eg_valid[n]) begin
        drain_count[n] <= 3'(DRAIN_CYCLES);
      end else if (draining[n]) begin
        drain_count[n] <= drain_count[n] - 3'd1;
      end
    end

    assign draining[n] = (drain_count[n] != 3'd0);
  end

  // ---------------------------------------------------------------------------
  // Gate enable registers
  // ---------------------------------------------------------------------------

  // Every enable drives its gate with no logic in between, so that the
  // register can be placed beside the gate and the enable needs no multicycle
  // exception. The enables open during reset and reset to 1.
  logic [NUM_CHANNELS-1:0] core_enable;
  logic [NUM_CHANNELS-1:0] pcie_enable;
  logic                    rob_enable;

  always_ff @(posedge core_clk) begin
    if (!rst_core_hs_n) begin
      core_enable <= '1;
      rob_enable  <= 1'b1;
    end else begin
      core_enable <= ch_gate_req | hs_busy | {NUM_CHANNELS{core_hold}};
      rob_enable  <= rob_gate_req | core_hold;
    end
  end

  always_ff @(posedge pcie_clk) begin
    if (!rst_pcie_n) begin
      pcie_enable <= '1;
    end else begin
      pcie_enable <= gate_req_pcie | eg_valid | draining | {NUM_CHANNELS{pcie_hold}};
    end
  end

  // ---------------------------------------------------------------------------
  // Regional gates
  // ---------------------------------------------------------------------------

  for (genvar n = 0; n < NUM_CHANNELS; n++) begin : g_gate
    dce_icg u_core_gate (
      .clk         (core_clk),
      .enable      (core_enable[n]),
      .test_enable (scan_en),
      .gated_clk   (ch_core_clk[n])
    );

    dce_icg u_pcie_gate (
      .clk         (pcie_clk),
      .enable      (pcie_enable[n]),
      .test_enable (scan_en),
      .gated_clk   (ch_pcie_clk[n])
    );
  end

  dce_icg u_rob_gate (
    .clk         (core_clk),
    .enable      (rob_enable),
    .test_enable (scan_en),
    .gated_clk   (rob_read_clk)
  );

  // ---------------------------------------------------------------------------
  // Gate state for dispatch
  // ---------------------------------------------------------------------------

  // One cycle behind the enable, so a 1 means the gate passed this cycle's edge
  always_ff @(posedge core_clk) begin
    if (!rst_core_hs_n) begin
      ch_gate_on  <= '1;
      rob_gate_on <= 1'b1;
    end else begin
      ch_gate_on  <= core_enable;
      rob_gate_on <= rob_enable;
    end
  end

endmodule
