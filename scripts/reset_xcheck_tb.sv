// ------------------------------------------------------------------
// reset_xcheck_tb.sv
// Four-state reset harness for zaurak_tpf
// ------------------------------------------------------------------

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLK_HALF_NS   = 0.476;
  localparam real PCLK_HALF_NS  = 5.0;
  localparam int  RESET_PCLKS   = 4;
  localparam int  SWEEP_CYCLES  = 256;
  localparam int  SETTLE_CYCLES = 6;
  localparam int  TAIL_CYCLES   = 64;

  // ----------------------------------------------------------------
  // Clocks, resets and quiet inputs
  // ----------------------------------------------------------------
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #(CLK_HALF_NS) clk = ~clk;
  always #(PCLK_HALF_NS) pclk = ~pclk;

  wire         trig_ready;
  wire         pf_valid;
  wire  [45:0] pf_addr;
  wire  [3:0]  pf_tag;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         axi_awvalid;
  wire  [3:0]  axi_awid;
  wire  [51:0] axi_awaddr;
  wire  [7:0]  axi_awlen;
  wire  [2:0]  axi_awsize;
  wire  [1:0]  axi_awburst;
  wire         axi_wvalid;
  wire [255:0] axi_wdata;
  wire  [31:0] axi_wstrb;
  wire         axi_wlast;
  wire         axi_bready;
  wire         axi_arvalid;
  wire  [3:0]  axi_arid;
  wire  [51:0] axi_araddr;
  wire  [7:0]  axi_arlen;
  wire  [2:0]  axi_arsize;
  wire  [1:0]  axi_arburst;
  wire         axi_rready;
  wire [575:0] fill_out_data;
  wire  [15:0] fill_out_ctrl;
  wire  [31:0] scan_out;

  zaurak_tpf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .trig_valid    (1'b0),
    .trig_ready    (trig_ready),
    .trig_addr     (46'd0),
    .trig_hit      (1'b0),
    .pf_valid      (pf_valid),
    .pf_ready      (1'b1),
    .pf_addr       (pf_addr),
    .pf_tag        (pf_tag),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (1'b1),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (1'b1),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (1'b0),
    .axi_bready    (axi_bready),
    .axi_bid       (4'd0),
    .axi_bresp     (2'd0),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (1'b1),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_rvalid    (1'b0),
    .axi_rready    (axi_rready),
    .axi_rid       (4'd0),
    .axi_rdata     (256'd0),
    .axi_rresp     (2'd0),
    .axi_rlast     (1'b0),
    .fill_in_data  (576'd0),
    .fill_in_ctrl  (16'd0),
    .fill_out_data (fill_out_data),
    .fill_out_ctrl (fill_out_ctrl),
    .scan_en       (1'b0),
    .scan_in       (32'd0),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------
  // Control outputs by clock
  // ----------------------------------------------------------------
  // fill_out_ctrl is left out because the fill pipe has no reset.
  // Chain 31 holds the pclk flops, so scan_out[31] is judged by pclk
  wire [38:0] clk_outputs = {scan_out[30:0], trig_ready, pf_valid, axi_awvalid, axi_wvalid,
                             axi_wlast, axi_bready, axi_arvalid, axi_rready};
  wire [2:0]  pclk_outputs = {scan_out[31], apb_pready, apb_pslverr};

  function automatic string clk_output_name(int bit_index);
    string names [8] = '{"axi_rready", "axi_arvalid", "axi_bready", "axi_wlast", "axi_wvalid",
                         "axi_awvalid", "pf_valid", "trig_ready"};
    if (bit_index >= 8) return $sformatf("scan_out[%0d]", bit_index - 8);
    return names[bit_index];
  endfunction

  function automatic string pclk_output_name(int bit_index);
    string names [3] = '{"apb_pslverr", "apb_pready", "scan_out[31]"};
    return names[bit_index];
  endfunction

  int   unknown_bits;
  int   checked_cycles;
  int   checked_pclks;
  logic checking_clk = 1'b0;
  logic checking_pclk = 1'b0;
  logic [38:0] clk_reported = '0;
  logic [2:0]  pclk_reported = '0;

  // Sampled mid-cycle, away from either edge
  always @(negedge clk) begin
    if (checking_clk) begin
      checked_cycles++;
      for (int i = 0; i < 39; i++) begin
        if ($isunknown(clk_outputs[i]) && !clk_reported[i]) begin
          $display("UNKNOWN %s = %b at %0.3f ns", clk_output_name(i), clk_outputs[i], $realtime);
          clk_reported[i] = 1'b1;
          unknown_bits++;
        end
      end
    end
  end

  always @(negedge pclk) begin
    if (checking_pclk) begin
      checked_pclks++;
      for (int i = 0; i < 3; i++) begin
        if ($isunknown(pclk_outputs[i]) && !pclk_reported[i]) begin
          $display("UNKNOWN %s = %b at %0.3f ns", pclk_output_name(i), pclk_outputs[i], $realtime);
          pclk_reported[i] = 1'b1;
          unknown_bits++;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------
  initial begin
    int failures;

    // The synchronizers take two edges, so checks start a few cycles in
    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge clk);
        checking_clk = 1'b1;
      end
      begin
        repeat (3) @(posedge pclk);
        checking_pclk = 1'b1;
      end
    join

    repeat (RESET_PCLKS) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("reset released at %0.3f ns", $realtime);

    repeat (2 + SWEEP_CYCLES + TAIL_CYCLES) @(posedge clk);
    @(negedge clk);

    // Still unknown after the sweep
    for (int i = 0; i < 39; i++) begin
      if ($isunknown(clk_outputs[i])) $display("STILL UNKNOWN %s after the sweep", clk_output_name(i));
    end
    for (int i = 0; i < 3; i++) begin
      if ($isunknown(pclk_outputs[i])) $display("STILL UNKNOWN %s after the sweep", pclk_output_name(i));
    end

    // The block must also have left the sweep
    failures = unknown_bits;
    if (trig_ready !== 1'b1) begin
      $display("trig_ready is %b after the sweep, expected 1", trig_ready);
      failures++;
    end
    if ({axi_awvalid, axi_wvalid, axi_arvalid, pf_valid} !== 4'b0) begin
      $display("a valid is high with no traffic: aw %b w %b ar %b pf %b",
               axi_awvalid, axi_wvalid, axi_arvalid, pf_valid);
      failures++;
    end

    $display("checked %0d clk cycles and %0d pclk cycles, %0d unknown control outputs",
             checked_cycles, checked_pclks, unknown_bits);
    if (failures == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL: %0d faults", failures);
      $error("reset check failed");
    end
    $finish;
  end

endmodule
