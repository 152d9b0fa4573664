// ------------------------------------------------------------------
// fakeregfile_64x64.v
// Behavioural model, 1R1W register file 64x64
// ------------------------------------------------------------------

module fakeregfile_64x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:63];

  // Read port, old data on a same-address write
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  // Write port, masked by bit
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
