// =============================================================================
// dce_parser_extension.sv
// Scan of one step of 255-run length extension bytes
// =============================================================================

module dce_parser_extension (
  input  logic [16*8-1:0] bytes,
  input  logic [4:0]      limit,

  output logic            found,
  output logic [15:0]     first,
  output logic [4:0]      consumed,
  output logic [4:0]      run_count,
  output logic [7:0]      last_byte
);

  logic [15:0][7:0] byte_array;
  logic [15:0]      stops;
  logic [3:0]       stop_index;

  assign byte_array = bytes;

  // Bytes past the limit are outside the window or past the body
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      stops[i] = byte_array[i] != 8'hFF && 5'(i) < limit;
    end
  end

  // First stop, one-hot and as an index
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      first[i] = stops[i] && (stops & ((16'd1 << i) - 16'd1)) == 16'd0;
    end
  end

  always_comb begin
    stop_index = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (first[i]) begin
        stop_index = stop_index | 4'(i);
      end
    end
  end

  assign found     = stops != 16'd0;
  assign run_count = found ? {1'b0, stop_index} : limit;
  assign consumed  = found ? {1'b0, stop_index} + 5'd1 : limit;
  assign last_byte = found ? byte_array[stop_index] : 8'd0;

endmodule
