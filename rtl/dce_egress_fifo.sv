// =============================================================================
// dce_egress_fifo.sv
// Line assembly and two-line FIFO from clk_core into clk_pcie
// =============================================================================

module dce_egress_fifo
  import dce_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    rst_core_n,
  input  logic                    clk_pcie,
  input  logic                    rst_pcie_n,

  // Output words
  input  logic                    out_valid,
  output logic                    out_ready,
  input  logic [63:0]             out_data,
  input  logic [3:0]              out_bytes,
  input  logic                    out_first,
  input  logic                    out_stream,
  input  logic [DEST_BITS-1:0]    out_dest,
  input  logic [16:0]             out_decomp_len,

  // Chunk end and its CRC
  input  logic                    end_valid,
  input  logic                    end_stream,
  input  logic [3:0]              end_error,
  input  logic [DEST_BITS-1:0]    end_dest,
  input  logic                    end_empty,
  input  logic [31:0]             crc,

  // Finished chunks, for the status registers
  output logic                    done_valid,
  output logic                    done_stream,
  output logic [3:0]              done_error,
  output logic [31:0]             done_crc,

  // Egress lines
  output logic                    eg_valid,
  input  logic                    eg_ready,
  output logic                    eg_stream,
  output logic [DEST_BITS-1:0]    eg_addr,
  output logic [LINE_BITS-1:0]    eg_data,
  output logic [LINE_BYTES-1:0]   eg_strb,
  output logic [M_USER_BITS-1:0]  eg_user,

  output logic                    idle
);

endmodule
