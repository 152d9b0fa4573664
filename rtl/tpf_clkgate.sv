// ------------------------------------------------------------------
// tpf_clkgate.sv
// Latch-based integrated clock gate
// ------------------------------------------------------------------

module tpf_clkgate (
  input  logic CLK,
  input  logic EN,
  input  logic SE,
  output logic GCLK
);

  ICGx2_ASAP7_75t_R u_icg (
    .CLK  (CLK),
    .ENA  (EN),
    .SE   (SE),
    .GCLK (GCLK)
  );

endmodule
