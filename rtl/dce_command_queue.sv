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
  logic [PTR_BITS:0]           count_next;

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
      count <= count_next;
    end
  end

  assign count_next = count + (PTR_BITS+1)'(push) - (PTR_BITS+1)'(pop);

  // ---------------------------------------------------------------------------
  // Head register
  // ---------------------------------------------------------------------------

  // The head leaves registers for the copy engine. Entry k after the read
  // pointer is in storage while k is below the count, else it is the push,
  // so the late pop only picks between entries 0 and 1.
  logic [WIDTH-1:0] first;
  logic [WIDTH-1:0] second;
  logic             head_valid_q;
  logic [WIDTH-1:0] head_q;

  assign first  = count != '0 ? entries[read_ptr] : push_entry;
  assign second = count > (PTR_BITS+1)'(1) ? entries[read_ptr + 1'b1] : push_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      head_q       <= '0;
    end else begin
      head_valid_q <= count_next != '0;
      head_q       <= pop ? second : first;
    end
  end

  assign head_valid = head_valid_q;
  assign head_entry = head_q;

endmodule
