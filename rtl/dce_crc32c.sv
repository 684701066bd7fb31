// =============================================================================
// dce_crc32c.sv
// CRC-32C of a chunk's output, 8 bytes a cycle
// =============================================================================

module dce_crc32c (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        word_valid,
  input  logic        word_first,
  input  logic [63:0] word_data,
  input  logic [3:0]  word_bytes,

  output logic [31:0] crc
);

endmodule
