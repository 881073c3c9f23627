// ============================================================================
// reset_synchronizer.sv
// Asynchronous-assert, synchronous-release reset synchronizer
// ============================================================================

module reset_synchronizer (
  input  logic clock,
  input  logic async_reset_n,
  output logic reset_n
);

  logic stage1_qn;
  logic stage2_qn;

  // The kit flop has only an inverted output. The first stage is cleared and
  // the second is set by the reset, so both QN pins come out in the right
  // polarity without an inverter between them.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clock),
    .D      (1'b1),
    .RESETN (async_reset_n),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clock),
    .D      (stage1_qn),
    .RESETN (1'b1),
    .SETN   (async_reset_n),
    .QN     (stage2_qn)
  );

  assign reset_n = stage2_qn;

endmodule
