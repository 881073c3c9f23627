// ============================================================================
// netlist.v
// Four logic cells, two of them SLVT
// ============================================================================

module slvt_share (a, b, y);
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;

 TAPCELL_ASAP7_75t_R tap_0 ();
 NAND2xp33_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_SL u_invert (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_R u_buffer (.A(n2), .Y(n3));
 AND2x2_ASAP7_75t_L u_and (.A(n3), .B(a), .Y(y));
endmodule
