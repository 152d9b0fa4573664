// ------------------------------------------------------------------
// tpf_sram_256x128.sv
// Row data SRAM, 256 words of 128 bits
// ------------------------------------------------------------------

module tpf_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic macro_clk;
  logic macro_ce;
  logic macro_we;

  // Gate opens only for an access
  tpf_clkgate u_gate (
    .CLK  (clk),
    .EN   (ce),
    .SE   (scan_en),
    .GCLK (macro_clk)
  );

  // Enables held low in shift
  assign macro_ce = ce & ~scan_en;
  assign macro_we = we & ~scan_en;

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
