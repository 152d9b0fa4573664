// ------------------------------------------------------------------
// tpf_rstsync.sv
// Reset synchronizer, active-high output
// ------------------------------------------------------------------

module tpf_rstsync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic arst_n,
  output logic rst,
  output logic rst_early
);

  // Plain flops without an asynchronous clear, because the ASAP7 scan
  // flops have none. Reset asserts and releases on the second edge, or
  // on the third with three stages.
  logic meta;
  logic held;

  always_ff @(posedge clk) begin
    meta <= arst_n;
    held <= meta;
  end

  // A third stage lets the port flops clear from the second, one
  // cycle ahead of the logic behind them.
  if (STAGES > 2) begin : g_third
    logic late;

    always_ff @(posedge clk) begin
      late <= held;
    end

    assign rst_early = !held;
    assign rst       = !late;
  end else begin : g_second
    assign rst_early = !held;
    assign rst       = !held;
  end

endmodule
