// =============================================================================
// dce_pkg.sv
// Shared sizes, formats and codes of the engine
// =============================================================================

package dce_pkg;

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------

  // Depth of each stream's recent-output register (40 to 64, steps of 8).
  // DCE_RECENT_BYTES lets the short depth runs build the other accepted depths.
`ifdef DCE_RECENT_BYTES
  localparam int RECENT_BYTES  = `DCE_RECENT_BYTES;
`else
  localparam int RECENT_BYTES  = 48;
`endif

  localparam int NUM_STREAMS   = 8;
  localparam int NUM_CHANNELS  = 4;
  localparam int LINE_BYTES    = 64;
  localparam int LINE_BITS     = 512;
  localparam int QUARTER_BITS  = 128;
  localparam int WORD_BYTES    = 8;

  // ---------------------------------------------------------------------------
  // Window and pointers
  // ---------------------------------------------------------------------------

  localparam int WINDOW_LINES  = 32;
  localparam int PTR_BITS      = 10;
  localparam int SLOT_BITS     = 5;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  localparam int S_ADDR_BITS   = 19;
  localparam int S_ID_BITS     = 4;
  localparam int M_ADDR_BITS   = 64;
  localparam int M_ID_BITS     = 3;
  localparam int M_USER_BITS   = 34;
  localparam int AHB_ADDR_BITS = 12;
  localparam int DEST_BITS     = 58;

  // ---------------------------------------------------------------------------
  // History
  // ---------------------------------------------------------------------------

  localparam int HIST_BYTES    = 4096;
  localparam int HIST_WORDS    = 512;
  localparam int HIST_MACROS   = 4;

  // ---------------------------------------------------------------------------
  // Chunk header
  // ---------------------------------------------------------------------------

  localparam int          HEADER_BYTES   = 32;
  localparam logic [31:0] CHUNK_MAGIC    = 32'h4443_5A34;
  localparam int          MAX_COMP_LEN   = 65536;
  localparam int          MAX_DECOMP_LEN = 65536;
  localparam int          MAX_OFFSET     = 4096;
  localparam int          MIN_MATCH      = 4;

  // ---------------------------------------------------------------------------
  // Command queue kinds and length limit
  // ---------------------------------------------------------------------------

  localparam logic [1:0] KIND_START     = 2'd0;
  localparam logic [1:0] KIND_SEQ       = 2'd1;
  localparam logic [1:0] KIND_END       = 2'd2;
  localparam int         LEN_MAX        = 131071;

  // ---------------------------------------------------------------------------
  // Error codes (STREAM_STATUS.ERROR)
  // ---------------------------------------------------------------------------

  localparam logic [3:0] ERR_NONE         = 4'd0;
  localparam logic [3:0] ERR_MAGIC        = 4'd1;
  localparam logic [3:0] ERR_COMP_LEN     = 4'd2;
  localparam logic [3:0] ERR_DECOMP_LEN   = 4'd3;
  localparam logic [3:0] ERR_DEST_ALIGN   = 4'd4;
  localparam logic [3:0] ERR_OFFSET_RANGE = 4'd8;
  localparam logic [3:0] ERR_OFFSET_HIST  = 4'd9;
  localparam logic [3:0] ERR_OVERRUN      = 4'd10;
  localparam logic [3:0] ERR_LAST_MATCH   = 4'd11;
  localparam logic [3:0] ERR_OUT_LONG     = 4'd12;
  localparam logic [3:0] ERR_OUT_SHORT    = 4'd13;

  // ---------------------------------------------------------------------------
  // Egress user field
  // ---------------------------------------------------------------------------

  localparam int USER_CRC_LSB  = 0;
  localparam int USER_LAST_BIT = 32;
  localparam int USER_ERR_BIT  = 33;

endpackage
