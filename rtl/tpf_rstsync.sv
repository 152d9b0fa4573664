// ------------------------------------------------------------------
// tpf_rstsync.sv
// Reset synchronizer, active-high output
// ------------------------------------------------------------------

module tpf_rstsync (
  input  logic clk,
  input  logic arst_n,
  output logic rst
);

  // Plain flops without an asynchronous clear, because the ASAP7 scan
  // flops have none. Reset asserts and releases on the second edge.
  logic meta;
  logic held;

  always_ff @(posedge clk) begin
    meta <= arst_n;
    held <= meta;
  end

  assign rst = !held;

endmodule
