// ------------------------------------------------------------------
// tpf_rf_64x64.sv
// Log staging register file, 64 words of 64 bits
// ------------------------------------------------------------------

module tpf_rf_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata
);

  logic macro_clk;
  logic macro_ren;
  logic macro_wen;

  // Gate opens only for an access
  tpf_clkgate u_gate (
    .CLK  (clk),
    .EN   (ren | wen),
    .SE   (scan_en),
    .GCLK (macro_clk)
  );

  // Enables held low in shift
  assign macro_ren = ren & ~scan_en;
  assign macro_wen = wen & ~scan_en;

  // Both ports share the one gated clock
  fakeregfile_64x64 u_macro (
    .rclk      (macro_clk),
    .wclk      (macro_clk),
    .ren_in    (macro_ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wen_in    (macro_wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
