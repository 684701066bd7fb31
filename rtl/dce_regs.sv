// =============================================================================
// dce_regs.sv
// AHB-Lite register slave and handshakes into the channels
// =============================================================================

module dce_regs
  import dce_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    rst_hs_n,
  input  logic                    scan_en,

  // AHB-Lite slave
  input  logic                    ahb_hsel,
  input  logic [AHB_ADDR_BITS-1:0] ahb_haddr,
  input  logic [1:0]              ahb_htrans,
  input  logic                    ahb_hwrite,
  input  logic [2:0]              ahb_hsize,
  input  logic [31:0]             ahb_hwdata,
  input  logic                    ahb_hready,
  output logic                    ahb_hreadyout,
  output logic [31:0]             ahb_hrdata,
  output logic                    ahb_hresp,

  // Channel handshakes; the fields are shared and held while a request is open
  output logic [NUM_CHANNELS-1:0] hs_req,
  output logic                    hs_write,
  output logic                    hs_stream,
  output logic [1:0]              hs_index,
  output logic [31:0]             hs_wdata,
  input  logic [NUM_CHANNELS-1:0] hs_ack,
  input  logic [NUM_CHANNELS-1:0][31:0] hs_rdata,

  // Egress response error (clk_pcie level)
  input  logic                    bresp_error
);

  localparam logic [31:0] ID_VALUE = 32'h4443_4531;

  localparam logic [1:0] INDEX_CTRL   = 2'd0;

  localparam logic [2:0] SIZE_WORD    = 3'd2;

  // ---------------------------------------------------------------------------
  // Address phase decode
  // ---------------------------------------------------------------------------

  logic       take;
  logic       size_ok;
  logic       hit_id;
  logic       hit_status;
  logic       hit_stream;
  logic [2:0] stream;
  logic [1:0] index;

  assign take       = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign size_ok    = (ahb_hsize == SIZE_WORD);
  assign hit_id     = (ahb_haddr[11:2] == 10'h000);
  assign hit_status = (ahb_haddr[11:2] == 10'h001);
  assign hit_stream = (ahb_haddr[11:7] == 5'b00010);
  assign stream     = ahb_haddr[6:4];
  assign index      = ahb_haddr[3:2];

  // ---------------------------------------------------------------------------
  // Synchronisers
  // ---------------------------------------------------------------------------

  logic [NUM_CHANNELS-1:0] hs_ack_fab;
  logic                    bresp_error_fab;
  logic                    status_rst_n;

  for (genvar n = 0; n < NUM_CHANNELS; n++) begin : g_ack_sync
    dce_sync u_ack_sync (
      .clk      (clk),
      .rst_n    (rst_hs_n),
      .async_in (hs_ack[n]),
      .sync_out (hs_ack_fab[n])
    );
  end

  // BRESP_ERR is cleared by a core or pcie reset through egress, never by a
  // fab reset, so this synchroniser keeps sampling while rst_n is asserted.
  assign status_rst_n = rst_hs_n || !rst_n;

  dce_sync u_bresp_sync (
    .clk      (clk),
    .rst_n    (status_rst_n),
    .async_in (bresp_error),
    .sync_out (bresp_error_fab)
  );

  // ---------------------------------------------------------------------------
  // Transfer state
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    ERROR,
    WRITE_DATA,
    REQUEST,
    WAIT
  } state_t;

  state_t                  state;
  logic [1:0]              channel;
  logic [NUM_STREAMS-1:0][9:0] resume_line;
  logic                    ack_seen;

  assign ack_seen = (hs_ack_fab[channel] == hs_req[channel]);

  // ---------------------------------------------------------------------------
  // Gates
  // ---------------------------------------------------------------------------

  // The access gate holds every register of the transfer state and the
  // request toggles, and is open from the address phase to the end of the
  // response. The resume lines load only at the end of a STREAM_CTRL write.
  logic access_load;
  logic access_clk;
  logic resume_load;
  logic resume_clk;

  assign access_load = take
                     | (state != IDLE)
                     | ahb_hresp
                     | ~rst_n
                     | ~rst_hs_n;

  assign resume_load = ((state == WAIT) & rst_hs_n & ack_seen & hs_write)
                     | ~rst_n;

  dce_icg u_access_gate (
    .clk         (clk),
    .enable      (access_load),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  dce_icg u_resume_gate (
    .clk         (clk),
    .enable      (resume_load),
    .test_enable (scan_en),
    .gated_clk   (resume_clk)
  );

  // ---------------------------------------------------------------------------
  // Transfer registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge access_clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= 32'd0;
      channel       <= 2'd0;
      hs_write      <= 1'b0;
      hs_stream     <= 1'b0;
      hs_index      <= 2'd0;
      hs_wdata      <= 32'd0;
    end else begin
      unique case (state)

        // Zero-wait accesses answer here, and every access starts here
        IDLE: begin
          ahb_hresp <= 1'b0;
          if (take) begin
            if (!size_ok || (hit_stream && !rst_hs_n)) begin
              state         <= ERROR;
              ahb_hreadyout <= 1'b0;
              ahb_hresp     <= 1'b1;
            end else if (hit_stream && ahb_hwrite && index == INDEX_CTRL) begin
              state         <= WRITE_DATA;
              ahb_hreadyout <= 1'b0;
              channel       <= stream[2:1];
              hs_write      <= 1'b1;
              hs_stream     <= stream[0];
              hs_index      <= index;
            end else if (hit_stream && !ahb_hwrite && index != INDEX_CTRL) begin
              state         <= REQUEST;
              ahb_hreadyout <= 1'b0;
              channel       <= stream[2:1];
              hs_write      <= 1'b0;
              hs_stream     <= stream[0];
              hs_index      <= index;
            end else if (!ahb_hwrite) begin
              if (hit_id) begin
                ahb_hrdata <= ID_VALUE;
              end else if (hit_status) begin
                ahb_hrdata <= {31'd0, bresp_error_fab};
              end else if (hit_stream) begin
                ahb_hrdata <= {6'd0, resume_line[stream], 16'd0};
              end else begin
                ahb_hrdata <= 32'd0;
              end
            end
          end
        end

        // Second cycle of the ERROR response
        ERROR: begin
          state         <= IDLE;
          ahb_hreadyout <= 1'b1;
        end

        // Write data arrives in the first data phase cycle
        WRITE_DATA: begin
          hs_wdata <= ahb_hwdata;
          if (!rst_hs_n) begin
            state     <= ERROR;
            ahb_hresp <= 1'b1;
          end else begin
            state <= REQUEST;
          end
        end

        // The held fields settled one cycle before the toggle
        REQUEST: begin
          if (!rst_hs_n) begin
            state     <= ERROR;
            ahb_hresp <= 1'b1;
          end else begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (!rst_hs_n) begin
            state     <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (ack_seen) begin
            state         <= IDLE;
            ahb_hreadyout <= 1'b1;
            if (!hs_write) begin
              ahb_hrdata <= hs_rdata[channel];
            end
          end
        end

        default: begin
          state         <= IDLE;
          ahb_hreadyout <= 1'b1;
        end

      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Request toggles
  // ---------------------------------------------------------------------------

  // Resume lines of STREAM_CTRL
  always_ff @(posedge resume_clk) begin
    if (!rst_n) begin
      resume_line <= '0;
    end else begin
      resume_line[{channel, hs_stream}] <= hs_wdata[25:16];
    end
  end

  // A core or pcie reset clears both ends of the handshake, so the toggles
  // follow rst_hs_n rather than rst_n.
  always_ff @(posedge access_clk) begin
    if (!rst_hs_n) begin
      hs_req <= '0;
    end else if (state == REQUEST) begin
      hs_req[channel] <= !hs_req[channel];
    end
  end

endmodule
