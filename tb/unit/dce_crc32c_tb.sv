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
  int         cycle;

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
  // Result checks
  // ---------------------------------------------------------------------------

  // A word driven after edge c is taken at edge c + 1 and shows from edge
  // c + 3. With the next chunk right behind, that is its only valid cycle.
  typedef struct {
    int          due;
    logic [31:0] value;
    string       name;
    int          length;
  } check_t;

  check_t checks [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    while (checks.size() != 0 && checks[0].due <= cycle) begin
      if (checks[0].due < cycle) begin
        $error("%s: check of length %0d missed its cycle", checks[0].name, checks[0].length);
        errors++;
      end else if (crc !== checks[0].value) begin
        $error("%s: length %0d, crc %08h, expected %08h", checks[0].name, checks[0].length, crc, checks[0].value);
        errors++;
      end
      checked++;
      void'(checks.pop_front());
    end
  end

  task automatic expect_crc(input int length, input int wait_cycles, input string name);
    check_t check;
    check.value  = reference_crc(length);
    check.length = length;
    for (int k = 0; k <= wait_cycles; k++) begin
      check.due  = cycle + 3 + k;
      check.name = (k == 0) ? name : "held";
      checks.push_back(check);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  // Bytes after the last valid one carry noise, which the unit must ignore.
  // The result is checked for the cycles of the idle gap that follows.
  task automatic send_chunk(input int length, input bit gaps, input int idle_after, input string name);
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
      if (position >= length) begin
        expect_crc(length, idle_after, name);
      end
      @(negedge clk);
    end
    word_valid = 1'b0;
    word_first = 1'b0;
    repeat (idle_after) @(negedge clk);
  endtask

  initial begin
    int length;
    int seed;
    string check_value;
    errors      = 0;
    checked     = 0;
    cycle       = 0;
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
    send_chunk(9, 1'b0, 3, "check value");
    if (reference_crc(9) !== 32'hE306_9283) begin
      $error("reference: crc %08h, expected e3069283", reference_crc(9));
      errors++;
    end

    // Random lengths, back to back and with gaps
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      length = (chunk < 64) ? chunk + 1 : 1 + ($urandom % ((chunk % 3 == 0) ? 1024 : 40));
      for (int i = 0; i < length; i++) begin
        message[i] = 8'($urandom);
      end
      send_chunk(length, chunk[0], ($urandom % 2 == 0) ? 0 : $urandom % 5, "random");
    end
    repeat (4) @(negedge clk);

    // Reset in the middle of a chunk, then a whole chunk
    for (int i = 0; i < 64; i++) begin
      message[i] = 8'($urandom);
    end
    fork
      begin
        word_valid = 1'b1;
        word_first = 1'b1;
        word_bytes = 4'd8;
        repeat (5) @(negedge clk);
        word_valid = 1'b0;
      end
      begin
        repeat (3) @(negedge clk);
        rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    @(negedge clk);
    send_chunk(64, 1'b0, 2, "after reset");
    repeat (4) @(negedge clk);
    if (checks.size() != 0) begin
      $error("%0d checks never ran", checks.size());
      errors++;
    end

    $display("CRC: %0d chunks checked, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
