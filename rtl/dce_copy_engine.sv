// =============================================================================
// dce_copy_engine.sv
// Output words from literals, recent-output registers and history
// =============================================================================

module dce_copy_engine
  import dce_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Command queue head
  input  logic                    cmd_valid,
  output logic                    cmd_ready,
  input  logic [1:0]              cmd_kind,
  input  logic                    cmd_stream,
  input  logic [DEST_BITS-1:0]    cmd_dest,
  input  logic [16:0]             cmd_decomp_len,
  input  logic                    cmd_hist_reset,
  input  logic [16:0]             cmd_lit_len,
  input  logic [16:0]             cmd_match_len,
  input  logic [12:0]             cmd_offset,
  input  logic [3:0]              cmd_error,

  // Literal queue head
  input  logic [4:0]              lit_count,
  input  logic [16*8-1:0]         lit_data,
  output logic [3:0]              lit_pop,

  // Output words
  output logic                    out_valid,
  input  logic                    out_ready,
  output logic [63:0]             out_data,
  output logic [3:0]              out_bytes,
  output logic                    out_first,
  output logic                    out_stream,
  output logic [DEST_BITS-1:0]    out_dest,
  output logic [16:0]             out_decomp_len,

  // Chunk end
  output logic                    end_valid,
  output logic                    end_stream,
  output logic [3:0]              end_error,
  output logic [DEST_BITS-1:0]    end_dest,
  output logic                    end_empty,

  output logic                    idle
);

endmodule
