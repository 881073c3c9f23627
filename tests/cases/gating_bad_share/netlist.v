// ============================================================================
// netlist.v
// Three core_clk flops, one behind a clock gate
// ============================================================================

module gating_share (core_clk, enable, d, q);
 input core_clk;
 input enable;
 input [2:0] d;
 output [2:0] q;

 wire clock_buffered;
 wire clock_gated;

 BUFx4_ASAP7_75t_R u_clock_buffer (.A(core_clk), .Y(clock_buffered));
 ICGx1_ASAP7_75t_R \u_core_clock_gate.u_icg  (.CLK(clock_buffered), .ENA(enable), .SE(1'b0), .GCLK(clock_gated));
 DFFHQNx1_ASAP7_75t_R u_flop0 (.CLK(clock_gated), .D(d[0]), .QN(q[0]));
 DFFHQNx1_ASAP7_75t_R u_flop1 (.CLK(clock_buffered), .D(d[1]), .QN(q[1]));
 SDFHx1_ASAP7_75t_L u_flop2 (.CLK(core_clk), .D(d[2]), .SE(1'b0), .SI(1'b0), .QN(q[2]));
endmodule
