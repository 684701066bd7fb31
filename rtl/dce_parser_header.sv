// =============================================================================
// dce_parser_header.sv
// Chunk header fields and header error code
// =============================================================================

module dce_parser_header
  import dce_pkg::*;
(
  input  logic [LINE_BITS-1:0] line,

  output logic [3:0]           error_code,
  output logic                 hist_reset,
  output logic [16:0]          comp_len,
  output logic [16:0]          decomp_len,
  output logic [DEST_BITS-1:0] dest
);

  logic [31:0] magic;
  logic [31:0] comp_field;
  logic [31:0] decomp_field;
  logic [63:0] dest_field;
  logic        comp_ok;
  logic        decomp_ok;

  assign magic        = line[31:0];
  assign hist_reset   = line[32];
  assign comp_field   = line[95:64];
  assign decomp_field = line[127:96];
  assign dest_field   = line[191:128];

  assign comp_ok   = comp_field != 32'd0 && comp_field <= 32'(MAX_COMP_LEN);
  assign decomp_ok = decomp_field != 32'd0 && decomp_field <= 32'(MAX_DECOMP_LEN);

  assign comp_len   = comp_field[16:0];
  assign decomp_len = decomp_field[16:0];
  assign dest       = dest_field[63:6];

  // First failing check wins
  always_comb begin
    if (magic != CHUNK_MAGIC) begin
      error_code = ERR_MAGIC;
    end else if (!comp_ok) begin
      error_code = ERR_COMP_LEN;
    end else if (!decomp_ok) begin
      error_code = ERR_DECOMP_LEN;
    end else if (dest_field[5:0] != 6'd0) begin
      error_code = ERR_DEST_ALIGN;
    end else begin
      error_code = ERR_NONE;
    end
  end

endmodule
