// ------------------------------------------------------------------
// sram_enables_monitor.sv
// Clock edges and enables at one macro clock pin
// ------------------------------------------------------------------

`timescale 1ns/1ps

module sram_enables_monitor #(
  parameter string NAME = ""
) (
  input wire clk,
  input wire watching,
  input wire scan_en,
  input wire macro_clk,
  input wire access,
  input wire enables
);

  int edges = 0;
  int accesses = 0;
  int idle = 0;
  int scan = 0;

  // Sampled at the macro edge, before any register behind it moves
  always @(posedge macro_clk) begin
    if (watching) begin
      edges++;
      if (access === 1'b1) begin
        accesses++;
      end else begin
        idle++;
      end
    end
  end

  // Enables while shifting
  always @(negedge clk) begin
    if (watching && scan_en !== 1'b0 && enables !== 1'b0) begin
      scan++;
    end
  end

  final begin
    $display("SRAM %s edges %0d accesses %0d idle %0d scan %0d", NAME, edges, accesses, idle, scan);
  end

endmodule
