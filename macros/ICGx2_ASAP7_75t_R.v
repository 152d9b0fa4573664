// ------------------------------------------------------------------
// ICGx2_ASAP7_75t_R.v
// Behavioural model, latch-based clock gate
// ------------------------------------------------------------------

module ICGx2_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latched;

  // Transparent while CLK is low
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
