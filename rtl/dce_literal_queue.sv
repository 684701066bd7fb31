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

  // The head shifter below is built for 64 slots
  localparam int DEPTH    = 64;
  localparam int PTR_BITS = 6;

  logic [DEPTH-1:0][7:0]    slots;
  logic [PTR_BITS-1:0]      write_ptr;
  logic [PTR_BITS-1:0]      read_ptr;
  logic [15:0][7:0]         push_bytes;
  logic [15:0][7:0]         rotated;
  logic [DEPTH-1:0]         write_enable;
  logic [PTR_BITS-1:0]      slot_offset [DEPTH];
  logic [2*DEPTH-1:0][7:0]  doubled;
  logic [15:0][7:0]         head_bytes;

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots <= '0;
    end else begin
      for (int s = 0; s < DEPTH; s++) begin
        if (write_enable[s]) begin
          slots[s] <= rotated[s%16];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  assign doubled = {slots, slots};

  // Log shifter over the doubled ring, widest shift first
  logic [16+31:0][7:0] shift_32;
  logic [16+15:0][7:0] shift_16;
  logic [16+7:0][7:0]  shift_8;
  logic [16+3:0][7:0]  shift_4;
  logic [16+1:0][7:0]  shift_2;

  always_comb begin
    for (int i = 0; i < 48; i++) begin
      shift_32[i] = read_ptr[5] ? doubled[i+32] : doubled[i];
    end
    for (int i = 0; i < 32; i++) begin
      shift_16[i] = read_ptr[4] ? shift_32[i+16] : shift_32[i];
    end
    for (int i = 0; i < 24; i++) begin
      shift_8[i] = read_ptr[3] ? shift_16[i+8] : shift_16[i];
    end
    for (int i = 0; i < 20; i++) begin
      shift_4[i] = read_ptr[2] ? shift_8[i+4] : shift_8[i];
    end
    for (int i = 0; i < 18; i++) begin
      shift_2[i] = read_ptr[1] ? shift_4[i+2] : shift_4[i];
    end
    for (int i = 0; i < 16; i++) begin
      head_bytes[i] = read_ptr[0] ? shift_2[i+1] : shift_2[i];
    end
  end

  assign head_data  = head_bytes;
  assign head_count = count > (PTR_BITS+1)'(16) ? 5'd16 : 5'(count);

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
      count     <= count + (PTR_BITS+1)'(push_count) - (PTR_BITS+1)'(pop_count);
    end
  end

endmodule
