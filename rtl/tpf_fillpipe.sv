// ------------------------------------------------------------------
// tpf_fillpipe.sv
// Two register stages for the L2 fill bus
// ------------------------------------------------------------------

module tpf_fillpipe (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [575:0] fill_in_data,
  input  logic [15:0]  fill_in_ctrl,
  output logic [575:0] fill_out_data,
  output logic [15:0]  fill_out_ctrl
);

  // The fill pipe has no reset, so beats pass through any reset of
  // the block. Only the control stages run on the ungated clock.
  logic [15:0]  stage1_ctrl;
  logic [15:0]  stage2_ctrl;
  logic [575:0] stage1_data;
  logic [575:0] stage2_data;
  logic         stage1_clk;
  logic         stage2_clk;

  // ----------------------------------------------------------------
  // Control
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    stage1_ctrl <= fill_in_ctrl;
    stage2_ctrl <= stage1_ctrl;
  end

  // ----------------------------------------------------------------
  // Data, loaded only with a beat
  // ----------------------------------------------------------------
  tpf_clkgate u_stage1_gate (
    .CLK  (clk),
    .EN   (fill_in_ctrl[0]),
    .SE   (scan_en),
    .GCLK (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= fill_in_data;
  end

  // Stage 2 follows the registered beat flag of stage 1
  tpf_clkgate u_stage2_gate (
    .CLK  (clk),
    .EN   (stage1_ctrl[0]),
    .SE   (scan_en),
    .GCLK (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_data <= stage1_data;
  end

  assign fill_out_ctrl = stage2_ctrl;
  assign fill_out_data = stage2_data;

endmodule
