// ============================================================================
// netlist.v
// Netlist with a behavioural statement
// ============================================================================

module slvt_unread (clock, a, y);
 input clock;
 input a;
 output y;

 reg held;

 INVx1_ASAP7_75t_R u_invert (.A(held), .Y(y));
 always @(posedge clock) held <= a;
endmodule
