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
  // Matrices
  // ---------------------------------------------------------------------------

  // Both steps are linear, so each result bit is the parity of the input bits
  // that its row selects. Written as masked parities, they map to balanced
  // XOR trees instead of the 64 chained steps of the functions.
  function automatic logic [31:0][95:0] update_rows();
    logic [31:0][95:0] rows;
    logic [95:0]       unit;
    logic [31:0]       column;
    for (int j = 0; j < 96; j++) begin
      unit   = 96'h1 << j;
      column = advance(unit[95:64], unit[63:0]);
      for (int i = 0; i < 32; i++) begin
        rows[i][j] = column[i];
      end
    end
    return rows;
  endfunction

  function automatic logic [7:0][31:0][31:0] rewind_rows();
    logic [7:0][31:0][31:0] rows;
    logic [31:0]            column;
    for (int p = 0; p < 8; p++) begin
      for (int j = 0; j < 32; j++) begin
        column = rewind(32'h1 << j, p);
        for (int i = 0; i < 32; i++) begin
          rows[p][i][j] = column[i];
        end
      end
    end
    return rows;
  endfunction

  localparam logic [31:0][95:0]      UPDATE = update_rows();
  localparam logic [7:0][31:0][31:0] REWIND = rewind_rows();

  // ---------------------------------------------------------------------------
  // Word register
  // ---------------------------------------------------------------------------

  // The copy engine's output word is registered before the update, so the
  // byte mask stays out of the state's loop.
  logic [63:0] byte_mask;
  logic        take_valid;
  logic        take_first;
  logic [63:0] take_data;
  logic [2:0]  take_padding;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      byte_mask[8*b +: 8] = (4'(b) < word_bytes) ? 8'hFF : 8'h00;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_valid <= 1'b0;
    end else begin
      take_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      take_first   <= word_first;
      take_data    <= word_data & byte_mask;
      take_padding <= 3'(4'd8 - word_bytes);
    end
  end

  // ---------------------------------------------------------------------------
  // Word update
  // ---------------------------------------------------------------------------

  // A short word is taken as 8 bytes with zeros after its valid bytes, and
  // the zeros are rewound in the result stage, off the state's loop.
  logic [31:0] state_in;
  logic [31:0] state_next;
  logic [31:0] state;
  logic [2:0]  padding;
  logic        state_new;

  assign state_in = take_first ? SEED : state;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      state_next[i] = ^({state_in, take_data} & UPDATE[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_new <= 1'b0;
    end else begin
      state_new <= take_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take_valid) begin
      state   <= state_next;
      padding <= take_padding;
    end
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------

  // The result is registered, so a word taken at one edge shows in crc from
  // the second edge after it.
  logic [31:0][31:0] rewind_mask;
  logic [31:0]       rewound;

  assign rewind_mask = REWIND[padding];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      rewound[i] = ^(state & rewind_mask[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (state_new) begin
      crc <= rewound ^ SEED;
    end
  end

endmodule
