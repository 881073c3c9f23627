// ============================================================================
// netlist.v
// Inferred clock gates above and below the regional gate
// ============================================================================

module gating_inferred (core_clk, enable, load, d, q);
 input core_clk;
 input enable;
 input [1:0] load;
 input [10:0] d;
 output [10:0] q;

 wire clock_region;
 wire clock_direct;
 wire clock_word;
 wire clock_root_word;
 wire test_low;

 TIELOx1_ASAP7_75t_R u_tie (.L(test_low));

 // Regional gate and its region
 ICGx1_ASAP7_75t_R \u_core_clock_gate.u_icg  (.CLK(core_clk), .ENA(enable), .SE(test_low), .GCLK(clock_region));
 BUFx4_ASAP7_75t_R clock_direct_0 (.A(clock_region), .Y(clock_direct));
 DFFHQNx1_ASAP7_75t_R u_flop0 (.CLK(clock_direct), .D(d[0]), .QN(q[0]));
 DFFHQNx1_ASAP7_75t_R u_flop1 (.CLK(clock_direct), .D(d[1]), .QN(q[1]));
 DFFHQNx1_ASAP7_75t_R u_flop2 (.CLK(clock_direct), .D(d[2]), .QN(q[2]));
 ICGx1_ASAP7_75t_R clockgate$_1 (.CLK(clock_region), .ENA(load[0]), .SE(test_low), .GCLK(clock_word));
 DFFHQNx1_ASAP7_75t_R \u_word.q_reg[0]  (.CLK(clock_word), .D(d[3]), .QN(q[3]));
 DFFHQNx1_ASAP7_75t_R \u_word.q_reg[1]  (.CLK(clock_word), .D(d[4]), .QN(q[4]));
 DFFHQNx1_ASAP7_75t_R \u_word.q_reg[2]  (.CLK(clock_word), .D(d[5]), .QN(q[5]));
 DFFHQNx1_ASAP7_75t_R \u_word.q_reg[3]  (.CLK(clock_word), .D(d[6]), .QN(q[6]));
 DFFHQNx1_ASAP7_75t_R \u_word.q_reg[4]  (.CLK(clock_word), .D(d[7]), .QN(q[7]));
 DFFHQNx1_ASAP7_75t_R \u_word.q_reg[5]  (.CLK(clock_word), .D(d[8]), .QN(q[8]));

 // Inferred gate on core_clk
 ICGx1_ASAP7_75t_R clockgate$_2 (.CLK(core_clk), .ENA(load[1]), .SE(test_low), .GCLK(clock_root_word));
 DFFHQNx1_ASAP7_75t_R \u_root_word.q_reg[0]  (.CLK(clock_root_word), .D(d[9]), .QN(q[9]));
 DFFHQNx1_ASAP7_75t_R \u_root_word.q_reg[1]  (.CLK(clock_root_word), .D(d[10]), .QN(q[10]));
endmodule
