// =============================================================================
// dce_channel_input.sv
// Two line buffers per stream, filled from dispatch quarters
// =============================================================================

module dce_channel_input
  import dce_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Dispatch quarters
  input  logic                    in_valid,
  input  logic                    in_stream,
  input  logic [1:0]              in_quarter,
  input  logic [QUARTER_BITS-1:0] in_data,
  output logic [3:0]              in_taken,

  // Lines to the parser
  output logic [1:0]              line_valid,
  output logic [1:0][LINE_BITS-1:0] line_data,
  input  logic [1:0]              line_take,

  output logic                    idle
);

  logic [1:0][3:0]           head_filled;
  logic [1:0][3:0]           next_filled;
  logic [1:0][LINE_BITS-1:0] next_data;
  logic [1:0][1:0]           taken_count;
  logic [1:0]                partial;

  for (genvar s = 0; s < 2; s++) begin : g_stream

    logic [3:0] arriving;
    logic       to_next;
    logic       shift;

    always_comb begin
      for (int q = 0; q < 4; q++) begin
        arriving[q] = in_valid && (in_stream == 1'(s)) && (in_quarter == 2'(q));
      end
    end

    // A line goes to the next buffer while the head holds a line, and the
    // next buffer moves into the head when the parser takes the head.
    assign to_next = (|next_filled[s]) || ((&head_filled[s]) && !line_take[s]);
    assign shift   = line_take[s] && (|next_filled[s]);

    // Quarter data
    for (genvar q = 0; q < 4; q++) begin : g_quarter
      always_ff @(posedge clk) begin
        if (arriving[q] && (!to_next || shift)) begin
          line_data[s][QUARTER_BITS*q +: QUARTER_BITS] <= in_data;
        end else if (shift) begin
          line_data[s][QUARTER_BITS*q +: QUARTER_BITS] <= next_data[s][QUARTER_BITS*q +: QUARTER_BITS];
        end
      end

      always_ff @(posedge clk) begin
        if (arriving[q] && to_next && !shift) begin
          next_data[s][QUARTER_BITS*q +: QUARTER_BITS] <= in_data;
        end
      end
    end

    // Fill state and lines taken
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_filled[s] <= 4'h0;
        next_filled[s] <= 4'h0;
        taken_count[s] <= 2'd0;
      end else begin
        if (shift) begin
          head_filled[s] <= next_filled[s] | arriving;
          next_filled[s] <= 4'h0;
        end else if (line_take[s]) begin
          head_filled[s] <= arriving;
        end else if (to_next) begin
          next_filled[s] <= next_filled[s] | arriving;
        end else begin
          head_filled[s] <= head_filled[s] | arriving;
        end
        if (line_take[s]) begin
          taken_count[s] <= taken_count[s] + 2'd1;
        end
      end
    end

    assign line_valid[s] = &head_filled[s];
    assign partial[s]    = ((|head_filled[s]) && !(&head_filled[s]))
                         | ((|next_filled[s]) && !(&next_filled[s]));

  end

  assign in_taken = {taken_count[1], taken_count[0]};
  assign idle     = !partial[0] && !partial[1];

endmodule
