// =============================================================================
// dce_crc32c_tb.sv
// Unit testbench of the CRC-32C against a bit-serial reference
// =============================================================================

`timescale 1ns / 1ps

module dce_crc32c_tb;

  localparam logic [31:0] POLY   = 32'h82F6_3B78;
  localparam int          CHUNKS = 2000;

  // ---------------------------------------------------------------------------
  // Unit under test
  // ---------------------------------------------------------------------------

  logic        clk;
  logic        rst_n;
  logic        word_valid;
  logic        word_first;
  logic [63:0] word_data;
  logic [3:0]  word_bytes;
  logic [31:0] crc;

  dce_crc32c u_crc (
    .clk        (clk),
    .rst_n      (rst_n),
    .word_valid (word_valid),
    .word_first (word_first),
    .word_data  (word_data),
    .word_bytes (word_bytes),
    .crc        (crc)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Reference
  // ---------------------------------------------------------------------------

  logic [7:0] message [0:1023];
  int         errors;
  int         checked;

  function automatic logic [31:0] reference_crc(input int length);
    logic [31:0] state;
    state = 32'hFFFF_FFFF;
    for (int i = 0; i < length; i++) begin
      for (int b = 0; b < 8; b++) begin
        if (state[0] ^ message[i][b]) begin
          state = (state >> 1) ^ POLY;
        end else begin
          state = state >> 1;
        end
      end
    end
    return state ^ 32'hFFFF_FFFF;
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  // Bytes after the last valid one carry noise, which the unit must ignore.
  task automatic send_chunk(input int length, input bit gaps);
    int position;
    position = 0;
    while (position < length) begin
      if (gaps && ($urandom % 4 == 0)) begin
        word_valid = 1'b0;
        word_data  = {$urandom, $urandom};
        @(negedge clk);
        continue;
      end
      word_valid = 1'b1;
      word_first = (position == 0);
      word_bytes = 4'((length - position < 8) ? length - position : 8);
      for (int b = 0; b < 8; b++) begin
        word_data[8*b +: 8] = (position + b < length) ? message[position + b] : 8'($urandom);
      end
      position += 8;
      @(negedge clk);
    end
    word_valid = 1'b0;
    word_first = 1'b0;
  endtask

  task automatic check_chunk(input int length, input string name);
    logic [31:0] expected;
    expected = reference_crc(length);
    if (crc !== expected) begin
      $error("%s: length %0d, crc %08h, expected %08h", name, length, crc, expected);
      errors++;
    end
    checked++;
  endtask

  initial begin
    int length;
    int seed;
    string check_value;
    errors      = 0;
    checked     = 0;
    rst_n       = 1'b0;
    word_valid  = 1'b0;
    word_first  = 1'b0;
    word_data   = '0;
    word_bytes  = 4'd8;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Check value of the standard
    check_value = "123456789";
    for (int i = 0; i < 9; i++) begin
      message[i] = check_value[i];
    end
    send_chunk(9, 1'b0);
    @(negedge clk);
    if (crc !== 32'hE306_9283) begin
      $error("check value: crc %08h, expected e3069283", crc);
      errors++;
    end
    checked++;

    // Random lengths, back to back and with gaps
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      length = (chunk < 64) ? chunk + 1 : 1 + ($urandom % ((chunk % 3 == 0) ? 1024 : 40));
      for (int i = 0; i < length; i++) begin
        message[i] = 8'($urandom);
      end
      send_chunk(length, chunk[0]);
      @(negedge clk);
      check_chunk(length, "random");
      if ($urandom % 2 == 0) begin
        @(negedge clk);
      end else begin
        // The result must hold while no word is taken.
        repeat (3) @(negedge clk);
        check_chunk(length, "held");
        @(negedge clk);
      end
    end

    // Reset in the middle of a chunk, then a whole chunk
    for (int i = 0; i < 64; i++) begin
      message[i] = 8'($urandom);
    end
    fork
      send_chunk(64, 1'b0);
      begin
        repeat (3) @(negedge clk);
        rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    @(negedge clk);
    send_chunk(64, 1'b0);
    @(negedge clk);
    check_chunk(64, "after reset");

    $display("CRC: %0d chunks checked, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
