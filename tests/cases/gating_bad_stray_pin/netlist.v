// ============================================================================
// netlist.v
// Gated flops, and core_clk used as data
// ============================================================================

module gating_stray (core_clk, enable, d, q, y);
 input core_clk;
 input enable;
 input [1:0] d;
 output [1:0] q;
 output y;

 wire clock_gated;

 ICGx1_ASAP7_75t_R \u_core_clock_gate.u_icg  (.CLK(core_clk), .ENA(enable), .SE(1'b0), .GCLK(clock_gated));
 DFFHQNx1_ASAP7_75t_R u_flop0 (.CLK(clock_gated), .D(d[0]), .QN(q[0]));
 DFFHQNx1_ASAP7_75t_R u_flop1 (.CLK(clock_gated), .D(d[1]), .QN(q[1]));
 NAND2xp33_ASAP7_75t_R u_nand (.A(core_clk), .B(enable), .Y(y));
endmodule
