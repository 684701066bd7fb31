// =============================================================================
// fakeram_256x64.v
// Behavioural model of the single-port 256x64 SRAM
// =============================================================================

// Pins follow the macro's LEF and Liberty. With ce_in high at the clk edge, a
// write stores wd_in (no write mask) and a read returns the stored word on
// rd_out after the edge. A write cycle returns the old word. rd_out holds its
// value while ce_in is low.
module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
