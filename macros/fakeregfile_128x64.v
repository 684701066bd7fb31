// =============================================================================
// fakeregfile_128x64.v
// Behavioural model of the two-clock 128x64 register file
// =============================================================================

// Pins follow the macro's LEF and Liberty. A read returns the word at raddr_in
// one rclk edge after ren_in is sampled high, and holds it otherwise. A write
// stores the bits that wmask_in selects at the wclk edge where wen_in is high.
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  // Write port
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // Read port
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
