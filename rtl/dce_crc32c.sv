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

  localparam logic [31:0] POLY = 32'h82F6_3B78;
  localparam logic [31:0] SEED = 32'hFFFF_FFFF;

  // ---------------------------------------------------------------------------
  // Bit steps
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] advance(input logic [31:0] state, input logic [63:0] data);
    logic [31:0] next;
    next = state;
    for (int i = 0; i < 64; i++) begin
      next = (next >> 1) ^ ((next[0] ^ data[i]) ? POLY : 32'h0);
    end
    return next;
  endfunction

  // Undoes the zero bytes that padded a short last word. A zero bit moves
  // the state's bit 0 into bit 31, so each step can be reversed exactly.
  function automatic logic [31:0] rewind(input logic [31:0] state, input int bytes);
    logic [31:0] previous;
    previous = state;
    for (int i = 0; i < 8 * bytes; i++) begin
      previous = ((previous ^ (previous[31] ? POLY : 32'h0)) << 1) | {31'h0, previous[31]};
    end
    return previous;
  endfunction

  // ---------------------------------------------------------------------------
  // Word update
  // ---------------------------------------------------------------------------

  logic [63:0] byte_mask;
  logic [63:0] masked_data;
  logic [31:0] state_in;
  logic [31:0] state;
  logic [2:0]  padding;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      byte_mask[8*b +: 8] = (4'(b) < word_bytes) ? 8'hFF : 8'h00;
    end
  end

  assign masked_data = word_data & byte_mask;
  assign state_in    = word_first ? SEED : state;

  // A short word is taken as 8 bytes with zeros after its valid bytes, and
  // the zeros are rewound at the output, off the state's loop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state   <= SEED;
      padding <= 3'd0;
    end else if (word_valid) begin
      state   <= advance(state_in, masked_data);
      padding <= 3'(4'd8 - word_bytes);
    end
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------

  logic [31:0] rewound1;
  logic [31:0] rewound2;
  logic [31:0] rewound4;

  assign rewound1 = padding[0] ? rewind(state, 1) : state;
  assign rewound2 = padding[1] ? rewind(rewound1, 2) : rewound1;
  assign rewound4 = padding[2] ? rewind(rewound2, 4) : rewound2;
  assign crc      = rewound4 ^ SEED;

endmodule
