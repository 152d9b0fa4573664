// ------------------------------------------------------------------
// gated_flops_ungated.v
// Netlist with a fifth of its flops ungated
// ------------------------------------------------------------------

module zaurak_tpf(clk, pclk, enable, d, q);
  input clk;
  input pclk;
  input enable;
  input d;
  output [19:0] q;
  wire clk_buffered;
  wire block_clk;
  wire unit_clk;
  wire stream_clk;
  wire queue_clk;

  BUFx4_ASAP7_75t_R clkbuf_0 (.A(clk), .Y(clk_buffered));
  ICGx2_ASAP7_75t_R \u_block_gate.u_icg  (.CLK(clk_buffered), .ENA(enable), .SE(1'b0), .GCLK(block_clk));
  ICGx2_ASAP7_75t_R \u_match.u_unit_gate.u_icg  (.CLK(block_clk), .ENA(enable), .SE(1'b0), .GCLK(unit_clk));
  ICGx2_ASAP7_75t_R \u_stream_gen[0].u_stream.u_unit_gate.u_icg  (.CLK(block_clk), .ENA(enable), .SE(1'b0), .GCLK(stream_clk));
  ICGx2_ASAP7_75t_R \u_match.g_queue[0].u_lq_gate.u_icg  (.CLK(unit_clk), .ENA(enable), .SE(1'b0), .GCLK(queue_clk));
  DFFHQNx1_ASAP7_75t_SL \u_match.ctrl[0]$_DFF_P_  (.CLK(unit_clk), .D(d), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_SL \u_match.ctrl[1]$_DFF_P_  (.CLK(unit_clk), .D(d), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_SL \u_match.ctrl[2]$_DFF_P_  (.CLK(unit_clk), .D(d), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_SL \u_match.ctrl[3]$_DFF_P_  (.CLK(unit_clk), .D(d), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_SL \u_stream_gen[0].u_stream.head[4]$_DFF_P_  (.CLK(stream_clk), .D(d), .QN(q[4]));
  DFFHQNx1_ASAP7_75t_SL \u_stream_gen[0].u_stream.head[5]$_DFF_P_  (.CLK(stream_clk), .D(d), .QN(q[5]));
  DFFHQNx1_ASAP7_75t_SL \u_stream_gen[0].u_stream.head[6]$_DFF_P_  (.CLK(stream_clk), .D(d), .QN(q[6]));
  DFFHQNx1_ASAP7_75t_SL \u_stream_gen[0].u_stream.head[7]$_DFF_P_  (.CLK(stream_clk), .D(d), .QN(q[7]));
  DFFHQNx1_ASAP7_75t_SL \u_stream_gen[0].u_stream.head[8]$_DFF_P_  (.CLK(stream_clk), .D(d), .QN(q[8]));
  DFFHQNx1_ASAP7_75t_SL \u_stream_gen[0].u_stream.head[9]$_DFF_P_  (.CLK(stream_clk), .D(d), .QN(q[9]));
  DFFHQNx1_ASAP7_75t_SL \u_match.g_queue[0].queue_entry[10]$_DFF_P_  (.CLK(queue_clk), .D(d), .QN(q[10]));
  DFFHQNx1_ASAP7_75t_SL \u_match.g_queue[0].queue_entry[11]$_DFF_P_  (.CLK(queue_clk), .D(d), .QN(q[11]));
  DFFHQNx1_ASAP7_75t_SL \u_match.g_queue[0].queue_entry[12]$_DFF_P_  (.CLK(queue_clk), .D(d), .QN(q[12]));
  DFFHQNx1_ASAP7_75t_SL \u_match.g_queue[0].queue_entry[13]$_DFF_P_  (.CLK(queue_clk), .D(d), .QN(q[13]));
  DFFHQNx1_ASAP7_75t_SL \u_match.g_queue[0].queue_entry[14]$_DFF_P_  (.CLK(queue_clk), .D(d), .QN(q[14]));
  DFFHQNx1_ASAP7_75t_SL \u_match.g_queue[0].queue_entry[15]$_DFF_P_  (.CLK(queue_clk), .D(d), .QN(q[15]));
  DFFHQNx1_ASAP7_75t_SL \u_match.picked[16]$_DFF_P_  (.CLK(clk), .D(d), .QN(q[16]));
  DFFHQNx1_ASAP7_75t_SL \u_match.picked[17]$_DFF_P_  (.CLK(clk), .D(d), .QN(q[17]));
  DFFHQNx1_ASAP7_75t_SL \u_match.picked[18]$_DFF_P_  (.CLK(clk), .D(d), .QN(q[18]));
  DFFHQNx1_ASAP7_75t_SL \u_match.picked[19]$_DFF_P_  (.CLK(clk), .D(d), .QN(q[19]));
endmodule
