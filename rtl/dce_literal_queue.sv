// =============================================================================
// dce_literal_queue.sv
// Byte FIFO of literals between parser and copy engine
// =============================================================================

module dce_literal_queue (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [4:0]             push_count,
  input  logic [16*8-1:0]        push_data,

  input  logic [3:0]             pop_count,
  output logic [4:0]             head_count,
  output logic [16*8-1:0]        head_data,

  output logic [6:0]             count
);

  // The shifters below are built for 64 slots
  localparam int DEPTH    = 64;
  localparam int PTR_BITS = 6;

  logic [DEPTH-1:0][7:0]    slots;
  logic [PTR_BITS-1:0]      write_ptr;
  logic [PTR_BITS-1:0]      read_ptr;
  logic [15:0][7:0]         push_bytes;
  logic [15:0][7:0]         rotated;
  logic [DEPTH-1:0]         write_enable;
  logic [DEPTH-1:0][7:0]    slots_next;
  logic [PTR_BITS-1:0]      slot_offset [DEPTH];

  assign push_bytes = push_data;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  // Push byte i lands in slot write_ptr + i. Rotating the push by the low
  // pointer bits lets every slot take rotated[slot mod 16], so only the
  // enables depend on the upper pointer bits.
  logic [15:0][7:0] rotate_1;
  logic [15:0][7:0] rotate_2;
  logic [15:0][7:0] rotate_4;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      rotate_1[i] = write_ptr[0] ? push_bytes[(i+15)%16] : push_bytes[i];
    end
    for (int i = 0; i < 16; i++) begin
      rotate_2[i] = write_ptr[1] ? rotate_1[(i+14)%16] : rotate_1[i];
    end
    for (int i = 0; i < 16; i++) begin
      rotate_4[i] = write_ptr[2] ? rotate_2[(i+12)%16] : rotate_2[i];
    end
    for (int i = 0; i < 16; i++) begin
      rotated[i] = write_ptr[3] ? rotate_4[(i+8)%16] : rotate_4[i];
    end
  end

  always_comb begin
    for (int s = 0; s < DEPTH; s++) begin
      slot_offset[s]  = PTR_BITS'(s) - write_ptr;
      write_enable[s] = (PTR_BITS+1)'(slot_offset[s]) < (PTR_BITS+1)'(push_count);
    end
  end

  always_comb begin
    for (int s = 0; s < DEPTH; s++) begin
      slots_next[s] = write_enable[s] ? rotated[s%16] : slots[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots <= '0;
    end else begin
      slots <= slots_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Head register
  // ---------------------------------------------------------------------------

  // The head leaves registers, because the copy engine needs most of the
  // cycle after lit_data. It is loaded from the slots alone, so bytes show
  // at the head one cycle after their write, and the parser delays the
  // command queue's push by the same cycle. The read pointer's rotation
  // comes first, and only the last four select stages wait for the pop,
  // which arrives late.
  logic [2*DEPTH-1:0][7:0] doubled;
  logic [30:0][7:0]        ahead;
  logic [15:0][7:0]        head_q;
  logic [15:0][7:0]        head_next;
  logic [4:0]              head_count_q;
  logic [6:0]              count_next;
  logic [6:0]              shown_next;

  assign doubled = {slots, slots};

  // Bytes 0 to 30 after the read pointer, widest shift first
  logic [62:0][7:0] shift_32;
  logic [46:0][7:0] shift_16;
  logic [38:0][7:0] shift_8;
  logic [34:0][7:0] shift_4;
  logic [32:0][7:0] shift_2;

  always_comb begin
    for (int i = 0; i < 63; i++) begin
      shift_32[i] = read_ptr[5] ? doubled[i+32] : doubled[i];
    end
    for (int i = 0; i < 47; i++) begin
      shift_16[i] = read_ptr[4] ? shift_32[i+16] : shift_32[i];
    end
    for (int i = 0; i < 39; i++) begin
      shift_8[i] = read_ptr[3] ? shift_16[i+8] : shift_16[i];
    end
    for (int i = 0; i < 35; i++) begin
      shift_4[i] = read_ptr[2] ? shift_8[i+4] : shift_8[i];
    end
    for (int i = 0; i < 33; i++) begin
      shift_2[i] = read_ptr[1] ? shift_4[i+2] : shift_4[i];
    end
    for (int i = 0; i < 31; i++) begin
      ahead[i] = read_ptr[0] ? shift_2[i+1] : shift_2[i];
    end
  end

  // Pop select
  logic [22:0][7:0] pop_8;
  logic [18:0][7:0] pop_4;
  logic [16:0][7:0] pop_2;

  always_comb begin
    for (int i = 0; i < 23; i++) begin
      pop_8[i] = pop_count[3] ? ahead[i+8] : ahead[i];
    end
    for (int i = 0; i < 19; i++) begin
      pop_4[i] = pop_count[2] ? pop_8[i+4] : pop_8[i];
    end
    for (int i = 0; i < 17; i++) begin
      pop_2[i] = pop_count[1] ? pop_4[i+2] : pop_4[i];
    end
    for (int i = 0; i < 16; i++) begin
      head_next[i] = pop_count[0] ? pop_2[i+1] : pop_2[i];
    end
  end

  assign count_next = count + (PTR_BITS+1)'(push_count) - (PTR_BITS+1)'(pop_count);
  assign shown_next = count - (PTR_BITS+1)'(pop_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q       <= '0;
      head_count_q <= 5'd0;
    end else begin
      head_q       <= head_next;
      head_count_q <= shown_next > (PTR_BITS+1)'(16) ? 5'd16 : 5'(shown_next);
    end
  end

  assign head_data  = head_q;
  assign head_count = head_count_q;

  // ---------------------------------------------------------------------------
  // Pointers and count
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      write_ptr <= write_ptr + PTR_BITS'(push_count);
      read_ptr  <= read_ptr + PTR_BITS'(pop_count);
      count     <= count_next;
    end
  end

endmodule
