// =============================================================================
// dce_egress_fifo_tb.sv
// Unit testbench of line assembly, held lines and the FIFO crossing
// =============================================================================

`timescale 1ns / 1ps

module dce_egress_fifo_tb;

  import dce_pkg::*;

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------

  // mode 0: random traffic, random eg_ready and resets
  // mode 1: full-rate words, eg_ready one cycle in four, no resets
  // mode 2: full-rate words, last lines of 1 to 8 words, eg_ready always
  int    mode;
  int    seed;
  int    chunk_limit;
  real   pcie_phase;
  time   warmup_end;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic clk_core;
  logic clk_pcie;
  logic reset_request_n;
  logic rst_core_raw_n;
  logic rst_pcie_raw_n;
  logic rst_core_n;
  logic rst_pcie_n;
  int   core_release_delay;
  int   pcie_release_delay;
  int   core_release_count;
  int   pcie_release_count;

  initial begin
    clk_core = 1'b0;
    forever #0.5 clk_core = ~clk_core;
  end

  initial begin
    clk_pcie = 1'b0;
    #1;
    #(pcie_phase);
    forever #1.0 clk_pcie = ~clk_pcie;
  end

  dce_reset_sync u_core_reset (
    .clk         (clk_core),
    .async_rst_n (reset_request_n),
    .sync_rst_n  (rst_core_raw_n)
  );

  dce_reset_sync u_pcie_reset (
    .clk         (clk_pcie),
    .async_rst_n (reset_request_n),
    .sync_rst_n  (rst_pcie_raw_n)
  );

  // Each side's release is stretched by a random number of its own cycles,
  // so that either side runs for a while with the other still in reset.
  always @(posedge clk_core or negedge rst_core_raw_n) begin
    if (!rst_core_raw_n) begin
      core_release_count <= 0;
    end else if (core_release_count < core_release_delay) begin
      core_release_count <= core_release_count + 1;
    end
  end

  always @(posedge clk_pcie or negedge rst_pcie_raw_n) begin
    if (!rst_pcie_raw_n) begin
      pcie_release_count <= 0;
    end else if (pcie_release_count < pcie_release_delay) begin
      pcie_release_count <= pcie_release_count + 1;
    end
  end

  assign rst_core_n = rst_core_raw_n && (core_release_count >= core_release_delay);
  assign rst_pcie_n = rst_pcie_raw_n && (pcie_release_count >= pcie_release_delay);

  // ---------------------------------------------------------------------------
  // Units under test
  // ---------------------------------------------------------------------------

  logic                   out_valid;
  logic                   out_ready;
  logic [63:0]            out_data;
  logic [3:0]             out_bytes;
  logic                   out_first;
  logic                   out_stream;
  logic [DEST_BITS-1:0]   out_dest;
  logic [16:0]            out_decomp_len;
  logic                   end_valid;
  logic                   end_offer;
  logic                   end_stream;
  logic [3:0]             end_error;
  logic [DEST_BITS-1:0]   end_dest;
  logic                   end_empty;
  logic [31:0]            crc;
  logic                   done_valid;
  logic                   done_stream;
  logic [3:0]             done_error;
  logic [31:0]            done_crc;
  logic                   eg_valid;
  logic                   eg_ready;
  logic                   eg_stream;
  logic [DEST_BITS-1:0]   eg_addr;
  logic [LINE_BITS-1:0]   eg_data;
  logic [LINE_BYTES-1:0]  eg_strb;
  logic [M_USER_BITS-1:0] eg_user;
  logic                   fifo_idle;

  dce_egress_fifo u_fifo (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .rst_check_n    (rst_core_n),
    .clk_pcie       (clk_pcie),
    .rst_pcie_n     (rst_pcie_n),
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

  dce_crc32c u_crc (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .word_valid (out_valid && out_ready),
    .word_first (out_first),
    .word_data  (out_data),
    .word_bytes (out_bytes),
    .crc        (crc)
  );

  // ---------------------------------------------------------------------------
  // Expected lines and chunk ends
  // ---------------------------------------------------------------------------

  typedef struct {
    logic                   stream;
    logic [DEST_BITS-1:0]   addr;
    logic [LINE_BITS-1:0]   data;
    logic [LINE_BYTES-1:0]  strb;
    logic [M_USER_BITS-1:0] user;
  } line_t;

  typedef struct {
    logic        stream;
    logic [3:0]  error;
    logic [31:0] crc;
  } done_t;

  line_t      expected_lines [$];
  done_t      expected_done  [$];
  logic [7:0] chunk_bytes    [0:65535];

  int errors;
  int lines_checked;
  int chunks_checked;
  int chunks_started;
  int resets_done;
  int empty_lines;
  int marked_partial;
  longint wait_cycles;
  longint wait_cycles_steady;
  longint word_cycles_steady;

  function automatic logic [31:0] reference_crc(input int length);
    logic [31:0] state;
    state = 32'hFFFF_FFFF;
    for (int i = 0; i < length; i++) begin
      for (int b = 0; b < 8; b++) begin
        if (state[0] ^ chunk_bytes[i][b]) begin
          state = (state >> 1) ^ 32'h82F6_3B78;
        end else begin
          state = state >> 1;
        end
      end
    end
    return state ^ 32'hFFFF_FFFF;
  endfunction

  // A chunk that wrote N of its D bytes: every line is written, the one with
  // byte N-1 is marked when it is partial or N is D, and otherwise one
  // empty marked line goes to the destination.
  task automatic expect_chunk(input logic stream, input logic [DEST_BITS-1:0] dest,
                              input int length, input int written, input logic [3:0] error);
    line_t       line;
    done_t       done;
    int          line_count;
    logic [31:0] chunk_crc;
    logic [M_USER_BITS-1:0] mark;
    chunk_crc  = (written == 0) ? 32'h0 : reference_crc(written);
    mark       = {error != 4'd0, 1'b1, chunk_crc};
    line_count = (written + 63) / 64;
    for (int k = 0; k < line_count; k++) begin
      line.stream = stream;
      line.addr   = dest + DEST_BITS'(k);
      line.data   = '0;
      line.strb   = '0;
      for (int b = 0; b < 64; b++) begin
        if (64 * k + b < written) begin
          line.data[8*b +: 8] = chunk_bytes[64 * k + b];
          line.strb[b]        = 1'b1;
        end
      end
      line.user = '0;
      if ((k == line_count - 1) && ((written == length) || (written % 64 != 0))) begin
        line.user = mark;
        if (written != length) begin
          marked_partial++;
        end
      end
      expected_lines.push_back(line);
    end
    if ((written < length) && (written % 64 == 0)) begin
      line.stream = stream;
      line.addr   = dest;
      line.data   = '0;
      line.strb   = '0;
      line.user   = mark;
      expected_lines.push_back(line);
      empty_lines++;
    end
    done.stream = stream;
    done.error  = error;
    done.crc    = chunk_crc;
    expected_done.push_back(done);
  endtask

  // ---------------------------------------------------------------------------
  // Copy engine model (clk_core)
  // ---------------------------------------------------------------------------

  typedef enum int {IDLE, WORDS, END_WAIT, END_OFFER} driver_state_t;

  driver_state_t        driver_state;
  int                   position;
  int                   length;
  int                   written;
  int                   end_delay;
  logic [3:0]           error_code;
  logic                 stream;
  logic [DEST_BITS-1:0] dest;

  task automatic new_chunk();
    int pick;
    if (mode == 1) begin
      length = 4096;
    end else if (mode == 2) begin
      length = 4096 + 8 * (1 + chunks_started % 8);
    end else begin
      pick = $urandom % 10;
      if (pick < 5) begin
        length = 1 + $urandom % 200;
      end else if (pick < 8) begin
        length = 64 * (1 + $urandom % 4) + ($urandom % 3) - 1;
      end else begin
        length = 1 + $urandom % 2000;
      end
    end
    if (length < 1) begin
      length = 1;
    end
    written    = length;
    error_code = 4'd0;
    pick       = (mode != 0) ? 0 : $urandom % 10;
    if (pick == 7) begin
      written    = $urandom % length;
      error_code = 4'd8 + 4'($urandom % 2);
    end else if (pick == 8) begin
      written    = 64 * ($urandom % ((length + 63) / 64));
      error_code = 4'd13;
    end else if (pick == 9) begin
      error_code = 4'd12;
    end
    stream = 1'($urandom);
    dest   = DEST_BITS'({$urandom, $urandom});
    for (int i = 0; i < written; i++) begin
      chunk_bytes[i] = 8'($urandom);
    end
    end_delay = (mode != 0 || $urandom % 2 == 0) ? 0 : 1 + $urandom % 6;
    position  = 0;
    expect_chunk(stream, dest, length, written, error_code);
    chunks_started++;
  endtask

  task automatic offer_word();
    int bytes;
    bytes          = (written - position < 8) ? written - position : 8;
    out_valid      <= 1'b1;
    out_bytes      <= 4'(bytes);
    out_first      <= (position == 0);
    out_stream     <= stream;
    out_dest       <= dest;
    out_decomp_len <= 17'(length);
    for (int b = 0; b < 8; b++) begin
      out_data[8*b +: 8] <= (b < bytes) ? chunk_bytes[position + b] : 8'($urandom);
    end
    end_offer  <= (position + bytes >= written) && (end_delay == 0);
    end_stream <= stream;
    end_error  <= error_code;
    end_dest   <= dest;
    end_empty  <= 1'b0;
  endtask

  task automatic offer_end();
    out_valid  <= 1'b0;
    end_offer  <= 1'b1;
    end_stream <= stream;
    end_error  <= error_code;
    end_dest   <= dest;
    end_empty  <= (written == 0);
  endtask

  task automatic offer_nothing();
    out_valid <= 1'b0;
    end_offer <= 1'b0;
  endtask

  // Picks the next offer once the previous one has been taken.
  task automatic advance_driver(input logic word_taken, input logic end_taken);
    if (word_taken) begin
      position += (written - position < 8) ? written - position : 8;
    end
    if (end_taken) begin
      driver_state = IDLE;
    end else if (driver_state == WORDS && position >= written) begin
      driver_state = END_WAIT;
    end
    if (driver_state == IDLE) begin
      if (chunks_started >= chunk_limit || (mode == 0 && $urandom % 8 == 0)) begin
        offer_nothing();
        return;
      end
      new_chunk();
      driver_state = (written == 0) ? END_WAIT : WORDS;
    end
    if (driver_state == END_WAIT) begin
      if (end_delay > 1) begin
        end_delay--;
        offer_nothing();
        return;
      end
      driver_state = END_OFFER;
    end
    if (driver_state == END_OFFER) begin
      offer_end();
    end else if (mode == 0 && $urandom % 6 == 0) begin
      offer_nothing();
    end else begin
      offer_word();
    end
  endtask

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      driver_state <= IDLE;
      out_valid <= 1'b0;
      end_offer <= 1'b0;
    end else begin
      if (out_valid && !out_ready && $time > warmup_end) begin
        wait_cycles_steady++;
      end
      if (out_valid && !out_ready) begin
        wait_cycles++;
      end
      if (out_valid && $time > warmup_end) begin
        word_cycles_steady++;
      end
      if (!((out_valid || end_offer) && !out_ready)) begin
        advance_driver(out_valid, end_offer);
      end
    end
  end

  // An end is only given in a cycle with out_ready high.
  assign end_valid = end_offer && out_ready;

  // ---------------------------------------------------------------------------
  // Egress model and checks (clk_pcie)
  // ---------------------------------------------------------------------------

  int ready_phase;
  int ready_offset;

  always @(posedge clk_pcie) begin
    if (!rst_pcie_n) begin
      eg_ready    <= 1'b0;
      ready_phase <= ready_offset;
    end else begin
      ready_phase <= (ready_phase + 1) % 4;
      if (mode == 1) begin
        eg_ready <= (ready_phase == 3);
      end else if (mode == 2) begin
        eg_ready <= 1'b1;
      end else begin
        eg_ready <= ($urandom % 3 != 0);
      end
    end
  end

  always @(posedge clk_pcie) begin
    line_t line;
    if (rst_pcie_n && eg_valid && eg_ready) begin
      if (expected_lines.size() == 0) begin
        $error("line at %h with nothing expected", eg_addr);
        errors++;
      end else begin
        line = expected_lines.pop_front();
        if (eg_addr !== line.addr || eg_strb !== line.strb || eg_user !== line.user
            || eg_stream !== line.stream || ((eg_data ^ line.data) & strobe_bits(line.strb)) != '0) begin
          $error("line %0d: got addr %h strb %h user %h stream %0d, expected addr %h strb %h user %h stream %0d",
                 lines_checked, eg_addr, eg_strb, eg_user, eg_stream, line.addr, line.strb, line.user, line.stream);
          errors++;
        end
        lines_checked++;
      end
    end
  end

  function automatic logic [LINE_BITS-1:0] strobe_bits(input logic [LINE_BYTES-1:0] strb);
    for (int b = 0; b < LINE_BYTES; b++) begin
      strobe_bits[8*b +: 8] = {8{strb[b]}};
    end
  endfunction

  always @(posedge clk_core) begin
    done_t done;
    if (rst_core_n && done_valid) begin
      if (expected_done.size() == 0) begin
        $error("chunk end with nothing expected");
        errors++;
      end else begin
        done = expected_done.pop_front();
        if (done_stream !== done.stream || done_error !== done.error || done_crc !== done.crc) begin
          $error("chunk %0d: done stream %0d error %0d crc %h, expected %0d %0d %h",
                 chunks_checked, done_stream, done_error, done_crc, done.stream, done.error, done.crc);
          errors++;
        end
        chunks_checked++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Round trip of an entry
  // ---------------------------------------------------------------------------

  // From the edge that writes an entry to the first write side edge that
  // sees it free again.
  realtime write_time [0:1];
  realtime round_trip_max;
  logic [1:0] freed_gray;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      freed_gray <= 2'b00;
    end else begin
      if (u_fifo.fifo_write) begin
        write_time[u_fifo.write_index] <= $realtime;
      end
      if (u_fifo.read_gray_core != freed_gray) begin
        freed_gray <= u_fifo.read_gray_core;
        if ($realtime - write_time[freed_gray[1] ^ freed_gray[0]] > round_trip_max) begin
          round_trip_max = $realtime - write_time[freed_gray[1] ^ freed_gray[0]];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Resets in mid-traffic
  // ---------------------------------------------------------------------------

  // Chunks in flight are dropped, so their expected lines go once both sides
  // are in reset, and their ends when the write side is. A line that leaves
  // before then was written before the reset and still counts.
  logic both_in_reset;

  assign both_in_reset = !rst_core_n && !rst_pcie_n;

  always @(posedge both_in_reset) begin
    expected_lines.delete();
  end

  always @(negedge rst_core_n) begin
    expected_done.delete();
  end

  initial begin
    int reset_count;
    errors             = 0;
    lines_checked      = 0;
    chunks_checked     = 0;
    chunks_started     = 0;
    resets_done        = 0;
    empty_lines        = 0;
    marked_partial     = 0;
    wait_cycles        = 0;
    wait_cycles_steady = 0;
    word_cycles_steady = 0;
    round_trip_max     = 0.0;
    core_release_delay = 0;
    pcie_release_delay = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("mode=%d", mode)) begin
      mode = 0;
    end
    void'($urandom(seed));
    pcie_phase      = real'($urandom % 2000) / 1000.0;
    ready_offset    = $urandom % 4;
    chunk_limit     = (mode != 0) ? 40 : 3000;
    reset_count     = (mode != 0) ? 0 : 12;
    warmup_end      = 200ns;
    reset_request_n = 1'b0;
    #(10.0 + pcie_phase);
    reset_request_n = 1'b1;

    for (int r = 0; r < reset_count; r++) begin
      #(real'(200 + $urandom % 3000) + real'($urandom % 1000) / 1000.0);
      reset_request_n    = 1'b0;
      core_release_delay = ($urandom % 2 == 0) ? 0 : $urandom % 6;
      pcie_release_delay = ($urandom % 2 == 0) ? 0 : $urandom % 6;
      #(real'(4 + $urandom % 40) + real'($urandom % 1000) / 1000.0);
      reset_request_n = 1'b1;
      resets_done++;
    end

    wait (chunks_started >= chunk_limit && driver_state == IDLE);
    wait (fifo_idle && !eg_valid && expected_lines.size() == 0);
    repeat (20) @(posedge clk_core);
    if (expected_lines.size() != 0 || expected_done.size() != 0) begin
      $error("%0d lines and %0d chunk ends never came", expected_lines.size(), expected_done.size());
      errors++;
    end

    $display("FIFO mode %0d, seed %0d, pcie phase %.3f ns", mode, seed, pcie_phase);
    $display("  chunks %0d, chunk ends checked %0d, lines checked %0d, resets %0d",
             chunks_started, chunks_checked, lines_checked, resets_done);
    $display("  marked partial lines %0d, empty marked lines %0d", marked_partial, empty_lines);
    $display("  longest round trip of an entry: %.1f ns", round_trip_max);
    $display("  cycles waiting for the FIFO: %0d in all, %0d of %0d after warm-up",
             wait_cycles, wait_cycles_steady, word_cycles_steady);
    if (mode != 0 && wait_cycles_steady != 0) begin
      $error("the writer waited in steady state");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("timeout");
    $finish;
  end

endmodule
