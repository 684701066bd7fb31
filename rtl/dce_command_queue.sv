// =============================================================================
// dce_command_queue.sv
// Parser command FIFO read by the copy engine
// =============================================================================

module dce_command_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 79
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   push,
  input  logic [WIDTH-1:0]       push_entry,

  input  logic                   pop,
  output logic                   head_valid,
  output logic [WIDTH-1:0]       head_entry,

  output logic [$clog2(DEPTH):0] count
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [PTR_BITS-1:0]         write_ptr;
  logic [PTR_BITS-1:0]         read_ptr;

  assign head_valid = count != '0;
  assign head_entry = entries[read_ptr];

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entries <= '0;
    end else if (push) begin
      entries[write_ptr] <= push_entry;
    end
  end

  // ---------------------------------------------------------------------------
  // Pointers and count
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + (PTR_BITS+1)'(push) - (PTR_BITS+1)'(pop);
    end
  end

endmodule
