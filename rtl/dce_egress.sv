// =============================================================================
// dce_egress.sv
// Round-robin over the channel FIFOs onto the AXI4 write master
// =============================================================================

module dce_egress
  import dce_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    rst_link_n,
  input  logic                    scan_en,

  // Channel lines
  input  logic [NUM_CHANNELS-1:0]                 eg_valid,
  output logic [NUM_CHANNELS-1:0]                 eg_ready,
  input  logic [NUM_CHANNELS-1:0]                 eg_stream,
  input  logic [NUM_CHANNELS-1:0][DEST_BITS-1:0]  eg_addr,
  input  logic [NUM_CHANNELS-1:0][LINE_BITS-1:0]  eg_data,
  input  logic [NUM_CHANNELS-1:0][LINE_BYTES-1:0] eg_strb,
  input  logic [NUM_CHANNELS-1:0][M_USER_BITS-1:0] eg_user,

  // AXI4 write master
  output logic                    m_axi_awvalid,
  input  logic                    m_axi_awready,
  output logic [M_ID_BITS-1:0]    m_axi_awid,
  output logic [M_ADDR_BITS-1:0]  m_axi_awaddr,
  output logic [7:0]              m_axi_awlen,
  output logic [2:0]              m_axi_awsize,
  output logic [1:0]              m_axi_awburst,
  output logic [M_USER_BITS-1:0]  m_axi_awuser,
  output logic                    m_axi_wvalid,
  input  logic                    m_axi_wready,
  output logic [LINE_BITS-1:0]    m_axi_wdata,
  output logic [LINE_BYTES-1:0]   m_axi_wstrb,
  output logic                    m_axi_wlast,
  input  logic                    m_axi_bvalid,
  output logic                    m_axi_bready,
  input  logic [M_ID_BITS-1:0]    m_axi_bid,
  input  logic [1:0]              m_axi_bresp,

  // Sticky response error, to the registers
  output logic                    bresp_error
);

  localparam int MAX_OUTSTANDING = 32;

  typedef struct packed {
    logic [M_ID_BITS-1:0]   id;
    logic [DEST_BITS-1:0]   addr;
    logic [M_USER_BITS-1:0] user;
    logic [LINE_BYTES-1:0]  strb;
    logic [LINE_BITS-1:0]   data;
  } line_t;

  // ---------------------------------------------------------------------------
  // Incoming line
  // ---------------------------------------------------------------------------

  // eg_ready is a register and one-hot, so it selects the line directly
  logic  push;
  line_t incoming;

  always_comb begin
    incoming = '0;
    for (int n = 0; n < NUM_CHANNELS; n++) begin
      if (eg_ready[n]) begin
        incoming.id   = incoming.id   | {2'(n), eg_stream[n]};
        incoming.addr = incoming.addr | eg_addr[n];
        incoming.user = incoming.user | eg_user[n];
        incoming.strb = incoming.strb | eg_strb[n];
        incoming.data = incoming.data | eg_data[n];
      end
    end
  end

  assign push = |(eg_ready & eg_valid);

  // ---------------------------------------------------------------------------
  // Link gate
  // ---------------------------------------------------------------------------

  // Every register of the write link but the lines themselves: the skid
  // valids, the pending flags, the outstanding count, bready, the grant and
  // the sticky error. It is closed while no line or response is in sight.
  logic aw_pending;
  logic w_pending;
  logic head_valid;
  logic spare_valid;
  logic link_load;
  logic link_clk;

  assign link_load = head_valid
                   | spare_valid
                   | aw_pending
                   | w_pending
                   | (|eg_ready)
                   | (|eg_valid)
                   | m_axi_bvalid
                   | ~m_axi_bready
                   | ~rst_n
                   | ~rst_link_n;

  dce_icg u_link_gate (
    .clk         (clk),
    .enable      (link_load),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
  );

  // ---------------------------------------------------------------------------
  // Outstanding writes
  // ---------------------------------------------------------------------------

  logic       aw_done;
  logic       b_done;
  logic [5:0] outstanding;
  logic [5:0] outstanding_next;
  logic       credit;

  assign aw_done = aw_pending && m_axi_awready;
  assign b_done  = m_axi_bvalid && m_axi_bready;

  assign outstanding_next = outstanding + {5'd0, aw_done} - {5'd0, b_done};
  assign credit           = (outstanding_next < 6'(MAX_OUTSTANDING));

  always_ff @(posedge link_clk) begin
    if (!rst_link_n) begin
      outstanding  <= 6'd0;
      m_axi_bready <= 1'b0;
    end else begin
      outstanding  <= outstanding_next;
      m_axi_bready <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Output skid
  // ---------------------------------------------------------------------------

  line_t head;
  line_t spare;
  logic  complete;
  logic  head_free;
  logic  next_present;
  logic  spare_valid_next;

  assign complete     = head_valid && (aw_pending || w_pending) &&
                        (!aw_pending || m_axi_awready) &&
                        (!w_pending || m_axi_wready);
  assign head_free    = !head_valid || complete;
  assign next_present = spare_valid || push;

  always_comb begin
    if (head_free) begin
      spare_valid_next = spare_valid && push;
    end else begin
      spare_valid_next = spare_valid || push;
    end
  end

  // Line valids
  always_ff @(posedge link_clk) begin
    if (!rst_link_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= next_present;
      end
      spare_valid <= spare_valid_next;
    end
  end

  // Line registers, each behind a gate that opens exactly when it loads
  logic head_load;
  logic spare_load;
  logic head_clk;
  logic spare_clk;

  assign head_load  = (head_free & next_present) | ~rst_link_n;
  assign spare_load = (push & (spare_valid | ~head_free)) | ~rst_link_n;

  dce_icg u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  dce_icg u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_link_n) begin
      head <= '0;
    end else if (spare_valid) begin
      head <= spare;
    end else begin
      head <= incoming;
    end
  end

  always_ff @(posedge spare_clk) begin
    if (!rst_link_n) begin
      spare <= '0;
    end else begin
      spare <= incoming;
    end
  end

  // AW and W of the head line are offered together and complete separately.
  // A line that arrives without credit waits with both valids low.
  always_ff @(posedge link_clk) begin
    if (!rst_link_n) begin
      aw_pending <= 1'b0;
      w_pending  <= 1'b0;
    end else if (head_free) begin
      aw_pending <= next_present && credit;
      w_pending  <= next_present && credit;
    end else if (!aw_pending && !w_pending) begin
      aw_pending <= credit;
      w_pending  <= credit;
    end else begin
      aw_pending <= aw_pending && !m_axi_awready;
      w_pending  <= w_pending && !m_axi_wready;
    end
  end

  // ---------------------------------------------------------------------------
  // Round-robin grant
  // ---------------------------------------------------------------------------

  // eg_ready is registered, so a grant is made only when the skid can take
  // the line whatever the master does in the granted cycle.
  logic [NUM_CHANNELS-1:0] grant_next;
  logic [1:0]              last_index;
  logic [1:0]              last_index_next;
  logic                    grant_found;
  logic [1:0]              candidate;

  always_comb begin
    grant_next      = '0;
    last_index_next = last_index;
    grant_found     = 1'b0;
    candidate       = '0;
    if (!spare_valid_next) begin
      for (int offset = 1; offset <= NUM_CHANNELS; offset++) begin
        candidate = last_index + 2'(offset);
        if (!grant_found && eg_valid[candidate]) begin
          grant_found           = 1'b1;
          grant_next[candidate] = 1'b1;
          last_index_next       = candidate;
        end
      end
    end
  end

  always_ff @(posedge link_clk) begin
    if (!rst_n) begin
      eg_ready   <= '0;
      last_index <= 2'(NUM_CHANNELS - 1);
    end else begin
      eg_ready   <= grant_next;
      last_index <= last_index_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Response error
  // ---------------------------------------------------------------------------

  always_ff @(posedge link_clk) begin
    if (!rst_n) begin
      bresp_error <= 1'b0;
    end else if (b_done && m_axi_bresp != 2'b00) begin
      bresp_error <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // AXI4 outputs
  // ---------------------------------------------------------------------------

  assign m_axi_awvalid = aw_pending;
  assign m_axi_awid    = head.id;
  assign m_axi_awaddr  = {head.addr, 6'd0};
  assign m_axi_awlen   = 8'd0;
  assign m_axi_awsize  = 3'd6;
  assign m_axi_awburst = 2'b01;
  assign m_axi_awuser  = head.user;
  assign m_axi_wvalid  = w_pending;
  assign m_axi_wdata   = head.data;
  assign m_axi_wstrb   = head.strb;
  assign m_axi_wlast   = 1'b1;

endmodule
