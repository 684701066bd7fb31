// =============================================================================
// dce_parser.sv
// Chunk header and LZ4 sequence parser of a channel's two streams
// =============================================================================

module dce_parser
  import dce_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Lines from the input buffer
  input  logic [1:0]              line_valid,
  input  logic [1:0][LINE_BITS-1:0] line_data,
  output logic [1:0]              line_take,

  // Command queue head, popped by the copy engine
  output logic                    cmd_valid,
  input  logic                    cmd_ready,
  output logic [1:0]              cmd_kind,
  output logic                    cmd_stream,
  output logic [DEST_BITS-1:0]    cmd_dest,
  output logic [16:0]             cmd_decomp_len,
  output logic                    cmd_hist_reset,
  output logic [16:0]             cmd_lit_len,
  output logic [16:0]             cmd_match_len,
  output logic [12:0]             cmd_offset,
  output logic [3:0]              cmd_error,

  // Literal queue head, popped by the copy engine
  output logic [4:0]              lit_count,
  output logic [16*8-1:0]         lit_data,
  input  logic [3:0]              lit_pop,

  // Header errors, restart and status
  output logic                    hdr_error_valid,
  output logic                    hdr_error_stream,
  output logic [3:0]              hdr_error_code,
  input  logic [1:0]              restart,
  input  logic [PTR_BITS-1:0]     restart_line,
  output logic [1:0]              stopped,
  output logic [1:0][PTR_BITS-1:0] line_number,
  output logic [1:0]              busy,

  output logic                    idle
);

endmodule
