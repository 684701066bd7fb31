// =============================================================================
// dce_channel.sv
// Channel partition: parse, copy, CRC and egress FIFO of two streams
// =============================================================================

module dce_channel
  import dce_pkg::*;
(
  // Clocks and resets
  input  logic                    clk_core,
  input  logic                    clk_pcie,
  input  logic                    rst_core_n,
  input  logic                    rst_core_hs_n,
  input  logic                    rst_pcie_n,

  // Dispatch quarters
  input  logic                    in_valid,
  input  logic                    in_stream,
  input  logic [1:0]              in_quarter,
  input  logic [QUARTER_BITS-1:0] in_data,
  output logic [3:0]              in_taken,
  output logic                    ch_idle,

  // Register handshake
  input  logic                    hs_req,
  input  logic                    hs_write,
  input  logic                    hs_stream,
  input  logic [1:0]              hs_index,
  input  logic [31:0]             hs_wdata,
  output logic                    hs_ack,
  output logic [31:0]             hs_rdata,

  // Egress lines
  output logic                    eg_valid,
  input  logic                    eg_ready,
  output logic                    eg_stream,
  output logic [DEST_BITS-1:0]    eg_addr,
  output logic [LINE_BITS-1:0]    eg_data,
  output logic [LINE_BYTES-1:0]   eg_strb,
  output logic [M_USER_BITS-1:0]  eg_user,

  // Scan
  input  logic                    scan_en,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out
);

  // ===========================================================================
  // Local resets
  // ===========================================================================

  // Each unit takes its own registered copy of the window reset, so that the
  // port drives only these flops and each copy drives its unit's tree in a
  // full cycle. The reset then acts one cycle later, which the regional
  // gates' 8 open cycles after a reset cover.
  logic rst_input_n;
  logic rst_parser_n;
  logic rst_copy_n;
  logic rst_crc_n;
  logic rst_fifo_core_n;
  logic rst_status_n;
  logic rst_fifo_pcie_n;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      rst_input_n     <= 1'b0;
      rst_parser_n    <= 1'b0;
      rst_copy_n      <= 1'b0;
      rst_crc_n       <= 1'b0;
      rst_fifo_core_n <= 1'b0;
      rst_status_n    <= 1'b0;
    end else begin
      rst_input_n     <= 1'b1;
      rst_parser_n    <= 1'b1;
      rst_copy_n      <= 1'b1;
      rst_crc_n       <= 1'b1;
      rst_fifo_core_n <= 1'b1;
      rst_status_n    <= 1'b1;
    end
  end

  always_ff @(posedge clk_pcie) begin
    if (!rst_pcie_n) begin
      rst_fifo_pcie_n <= 1'b0;
    end else begin
      rst_fifo_pcie_n <= 1'b1;
    end
  end

  // ===========================================================================
  // Units
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Input buffer
  // ---------------------------------------------------------------------------

  logic [1:0]                line_valid;
  logic [1:0][LINE_BITS-1:0] line_data;
  logic [1:0]                line_take;
  logic                      input_idle;

  dce_channel_input u_input (
    .clk        (clk_core),
    .rst_n      (rst_input_n),
    .in_valid   (in_valid),
    .in_stream  (in_stream),
    .in_quarter (in_quarter),
    .in_data    (in_data),
    .in_taken   (in_taken),
    .line_valid (line_valid),
    .line_data  (line_data),
    .line_take  (line_take),
    .idle       (input_idle)
  );

  // ---------------------------------------------------------------------------
  // Parser
  // ---------------------------------------------------------------------------

  logic                       cmd_valid;
  logic                       cmd_ready;
  logic [1:0]                 cmd_kind;
  logic                       cmd_stream;
  logic [DEST_BITS-1:0]       cmd_dest;
  logic [16:0]                cmd_decomp_len;
  logic                       cmd_hist_reset;
  logic [16:0]                cmd_lit_len;
  logic [16:0]                cmd_match_len;
  logic [12:0]                cmd_offset;
  logic [3:0]                 cmd_error;
  logic [4:0]                 lit_count;
  logic [16*8-1:0]            lit_data;
  logic [3:0]                 lit_pop;
  logic                       hdr_error_valid;
  logic                       hdr_error_stream;
  logic [3:0]                 hdr_error_code;
  logic [1:0]                 restart;
  logic [PTR_BITS-1:0]        restart_line;
  logic [1:0]                 stopped;
  logic [1:0][PTR_BITS-1:0]   line_number;
  logic [1:0]                 busy;
  logic                       parser_idle;

  dce_parser u_parser (
    .clk              (clk_core),
    .rst_n            (rst_parser_n),
    .line_valid       (line_valid),
    .line_data        (line_data),
    .line_take        (line_take),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_kind         (cmd_kind),
    .cmd_stream       (cmd_stream),
    .cmd_dest         (cmd_dest),
    .cmd_decomp_len   (cmd_decomp_len),
    .cmd_hist_reset   (cmd_hist_reset),
    .cmd_lit_len      (cmd_lit_len),
    .cmd_match_len    (cmd_match_len),
    .cmd_offset       (cmd_offset),
    .cmd_error        (cmd_error),
    .lit_count        (lit_count),
    .lit_data         (lit_data),
    .lit_pop          (lit_pop),
    .hdr_error_valid  (hdr_error_valid),
    .hdr_error_stream (hdr_error_stream),
    .hdr_error_code   (hdr_error_code),
    .restart          (restart),
    .restart_line     (restart_line),
    .stopped          (stopped),
    .line_number      (line_number),
    .busy             (busy),
    .idle             (parser_idle)
  );

  // ---------------------------------------------------------------------------
  // Copy engine
  // ---------------------------------------------------------------------------

  logic                 out_valid;
  logic                 out_ready;
  logic [63:0]          out_data;
  logic [3:0]           out_bytes;
  logic                 out_first;
  logic                 out_stream;
  logic [DEST_BITS-1:0] out_dest;
  logic [16:0]          out_decomp_len;
  logic                 end_valid;
  logic                 end_stream;
  logic [3:0]           end_error;
  logic [DEST_BITS-1:0] end_dest;
  logic                 end_empty;
  logic                 copy_idle;

  dce_copy_engine u_copy (
    .clk            (clk_core),
    .rst_n          (rst_copy_n),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_kind       (cmd_kind),
    .cmd_stream     (cmd_stream),
    .cmd_dest       (cmd_dest),
    .cmd_decomp_len (cmd_decomp_len),
    .cmd_hist_reset (cmd_hist_reset),
    .cmd_lit_len    (cmd_lit_len),
    .cmd_match_len  (cmd_match_len),
    .cmd_offset     (cmd_offset),
    .cmd_error      (cmd_error),
    .lit_count      (lit_count),
    .lit_data       (lit_data),
    .lit_pop        (lit_pop),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_bytes      (out_bytes),
    .out_first      (out_first),
    .out_stream     (out_stream),
    .out_dest       (out_dest),
    .out_decomp_len (out_decomp_len),
    .end_valid      (end_valid),
    .end_stream     (end_stream),
    .end_error      (end_error),
    .end_dest       (end_dest),
    .end_empty      (end_empty),
    .idle           (copy_idle)
  );

  // ---------------------------------------------------------------------------
  // CRC and egress FIFO
  // ---------------------------------------------------------------------------

  logic [31:0] crc;
  logic        done_valid;
  logic        done_stream;
  logic [3:0]  done_error;
  logic [31:0] done_crc;
  logic        fifo_idle;

  dce_crc32c u_crc (
    .clk        (clk_core),
    .rst_n      (rst_crc_n),
    .word_valid (out_valid && out_ready),
    .word_first (out_first),
    .word_data  (out_data),
    .word_bytes (out_bytes),
    .crc        (crc)
  );

  dce_egress_fifo u_fifo (
    .clk_core       (clk_core),
    .rst_core_n     (rst_fifo_core_n),
    .rst_check_n    (rst_core_n),
    .clk_pcie       (clk_pcie),
    .rst_pcie_n     (rst_fifo_pcie_n),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_bytes      (out_bytes),
    .out_first      (out_first),
    .out_stream     (out_stream),
    .out_dest       (out_dest),
    .out_decomp_len (out_decomp_len),
    .end_valid      (end_valid),
    .end_stream     (end_stream),
    .end_error      (end_error),
    .end_dest       (end_dest),
    .end_empty      (end_empty),
    .crc            (crc),
    .done_valid     (done_valid),
    .done_stream    (done_stream),
    .done_error     (done_error),
    .done_crc       (done_crc),
    .eg_valid       (eg_valid),
    .eg_ready       (eg_ready),
    .eg_stream      (eg_stream),
    .eg_addr        (eg_addr),
    .eg_data        (eg_data),
    .eg_strb        (eg_strb),
    .eg_user        (eg_user),
    .idle           (fifo_idle)
  );

  // ===========================================================================
  // Stream status
  // ===========================================================================

  logic [1:0][31:0] stream_crc;
  logic [1:0][15:0] stream_chunks;
  logic [1:0][15:0] stream_errors;
  logic [1:0][3:0]  stream_error_code;
  logic [1:0]       stop_shown;

  for (genvar s = 0; s < 2; s++) begin : g_status

    logic       finished;
    logic       failed;
    logic       header_failed;
    logic       started;
    logic       busy_before;
    logic [3:0] in_flight;
    logic [3:0] in_flight_next;
    logic [3:0] older;

    assign finished      = done_valid && (done_stream == 1'(s));
    assign failed        = finished && (done_error != ERR_NONE);
    assign header_failed = hdr_error_valid && (hdr_error_stream == 1'(s));

    // The parser's busy flag rises once for each header that it accepts, and
    // chunks of a stream finish in that order. The chunks still in flight
    // when a header fails are older than it, so their codes must not
    // replace the header's, even when software restarts the stream first.
    assign started        = busy[s] && !busy_before;
    assign in_flight_next = in_flight + 4'(started) - 4'(finished && (in_flight != 4'd0));

    always_ff @(posedge clk_core) begin
      if (!rst_status_n) begin
        busy_before <= 1'b0;
        in_flight   <= 4'd0;
        older       <= 4'd0;
      end else begin
        busy_before <= busy[s];
        in_flight   <= in_flight_next;
        if (header_failed) begin
          older <= in_flight_next;
        end else if (finished && (older != 4'd0)) begin
          older <= older - 4'd1;
        end
      end
    end

    // Counters and codes
    always_ff @(posedge clk_core) begin
      if (!rst_status_n) begin
        stream_crc[s]        <= 32'h0;
        stream_chunks[s]     <= 16'h0;
        stream_errors[s]     <= 16'h0;
        stream_error_code[s] <= ERR_NONE;
      end else begin
        if (finished) begin
          stream_crc[s] <= done_crc;
        end
        stream_chunks[s] <= stream_chunks[s] + 16'(finished) + 16'(header_failed);
        stream_errors[s] <= stream_errors[s] + 16'(failed) + 16'(header_failed);
        if (header_failed) begin
          stream_error_code[s] <= hdr_error_code;
        end else if (failed && (older == 4'd0)) begin
          stream_error_code[s] <= done_error;
        end
      end
    end

    // The parser may stop a stream some cycles before it reports the header's
    // code, so STOPPED is shown only once the code is in place.
    always_ff @(posedge clk_core) begin
      if (!rst_status_n) begin
        stop_shown[s] <= 1'b0;
      end else if (!stopped[s]) begin
        stop_shown[s] <= 1'b0;
      end else if (header_failed) begin
        stop_shown[s] <= 1'b1;
      end
    end

`ifndef SYNTHESIS
    // Checks begin with the first reset, because after power-up the
    // synchronised resets take two edges to assert.
    bit checks_on = 1'b0;

    always @(posedge clk_core) begin
      if (rst_core_n === 1'b0) begin
        checks_on <= 1'b1;
      end
    end

    in_flight_bounded : assert property (
      @(posedge clk_core) disable iff (rst_core_n !== 1'b1 || rst_status_n !== 1'b1 || !checks_on)
      !(started && (in_flight == 4'd15) && !finished)
    );
`endif

  end

  // ===========================================================================
  // Register handshake (core end)
  // ===========================================================================

  logic        request_sync;
  logic        request_open;
  logic [31:0] read_value;
  logic [31:0] status_word;

  dce_sync u_request_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_hs_n),
    .async_in (hs_req),
    .sync_out (request_sync)
  );

  assign request_open = (request_sync != hs_ack);

  // The held fields have been stable for the synchroniser's two cycles at
  // least when the request is seen open, so they are read directly.
  assign status_word = {6'b0, line_number[hs_stream], 8'b0, stream_error_code[hs_stream],
                        2'b0, busy[hs_stream], stop_shown[hs_stream]};

  always_comb begin
    case (hs_index)
      2'd1:    read_value = status_word;
      2'd2:    read_value = stream_crc[hs_stream];
      2'd3:    read_value = {stream_errors[hs_stream], stream_chunks[hs_stream]};
      default: read_value = 32'h0;
    endcase
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_hs_n) begin
      hs_ack <= 1'b0;
    end else if (request_open) begin
      hs_ack <= ~hs_ack;
    end
  end

  // The read value has no reset. A core or pcie reset reaches this end some
  // cycles before the register block, which may still be taking the value of
  // an acknowledge sent just before the reset.
  always_ff @(posedge clk_core) begin
    if (request_open) begin
      hs_rdata <= read_value;
    end
  end

  // Restart of a stream
  always_ff @(posedge clk_core) begin
    if (!rst_status_n) begin
      restart <= 2'b00;
    end else begin
      restart <= '0;
      if (request_open && hs_write && (hs_index == 2'd0) && hs_wdata[0]) begin
        restart[hs_stream] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (request_open) begin
      restart_line <= hs_wdata[25:16];
    end
  end

  // ===========================================================================
  // Idle
  // ===========================================================================

  // Registered so that the port leaves a flop. A channel only turns busy on a
  // quarter or a handshake, and both keep its gate open for longer than this
  // cycle of delay.
  always_ff @(posedge clk_core) begin
    if (!rst_status_n) begin
      ch_idle <= 1'b0;
    end else begin
      ch_idle <= input_idle && parser_idle && copy_idle && fifo_idle && !in_valid && !request_open;
    end
  end

  // ===========================================================================
  // Scan
  // ===========================================================================

  // Chains are stitched in the layout, so the outputs stay low at RTL and the
  // scan inputs are not used here.
  assign scan_out = 4'h0;

endmodule
