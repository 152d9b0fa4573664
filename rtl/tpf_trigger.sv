// ------------------------------------------------------------------
// tpf_trigger.sv
// Trigger input register and match-stage pipeline
// ------------------------------------------------------------------

module tpf_trigger
  import tpf_pkg::*;
(
  input  logic              clk_raw,
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_early,
  input  logic              scan_en,

  input  logic              trig_valid,
  output logic              trig_ready,
  input  logic [LINE_W-1:0] trig_addr,
  input  logic              trig_hit,
  input  logic              ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic              learn,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic              t1_valid,
  output logic [LINE_W-1:0] t1_addr,
  output logic              t1_hit,
  output logic [SIG_W-1:0]  t1_sig,

  output logic              m_valid,
  output logic [SIG_W-1:0]  m_sig,

  output logic              busy
);

  // ----------------------------------------------------------------
  // Handshake
  // ----------------------------------------------------------------
  logic accept;
  logic ready_held;
  logic stage2_valid;
  logic stage3_valid;
  logic stage4_valid;

  assign accept     = trig_valid & trig_ready;
  assign trig_ready = ready_held;

  // Raw clock: the block clock may still be closed at the accepting edge.
  // The ready flop clears from the early reset, so trig_ready is low in
  // every cycle of the reset without a gate after the flop.
  always_ff @(posedge clk_raw) begin
    if (rst_early) begin
      ready_held <= 1'b0;
    end else begin
      ready_held <= ready & ~accept;
    end
  end

  always_ff @(posedge clk_raw) begin
    if (rst) begin
      t1_valid <= 1'b0;
    end else begin
      t1_valid <= accept;
    end
  end

  // Busy a cycle ahead, for the block and unit gates
  always_ff @(posedge clk_raw) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= accept | t1_valid | stage2_valid | stage3_valid | stage4_valid;
    end
  end

  // ----------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------
  logic input_clk;

  tpf_clkgate u_input_gate (
    .CLK  (clk_raw),
    .EN   (accept),
    .SE   (scan_en),
    .GCLK (input_clk)
  );

  always_ff @(posedge input_clk) begin
    t1_addr <= trig_addr;
    t1_hit  <= trig_hit;
  end

  assign t1_sig = line_sig(t1_addr);

  // ----------------------------------------------------------------
  // Unit clock gate
  // ----------------------------------------------------------------
  logic unit_clk;

  tpf_clkgate u_unit_gate (
    .CLK  (clk),
    .EN   (busy | ~ready),
    .SE   (scan_en),
    .GCLK (unit_clk)
  );

  // ----------------------------------------------------------------
  // Stages 2 to 4
  // ----------------------------------------------------------------
  logic [LINE_W-1:0] hold_addr;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      m_valid      <= 1'b0;
    end else begin
      stage2_valid <= t1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      m_valid      <= stage4_valid;
    end
  end

  // The input register may take the next trigger at the end of cycle 2,
  // so the address moves to the hold register at that edge and on to the
  // match stage at the end of cycle 4.
  always_ff @(posedge unit_clk) begin
    if (stage2_valid) begin
      hold_addr <= t1_addr;
    end
    if (stage4_valid) begin
      m_sig <= line_sig(hold_addr);
    end
  end

endmodule
