// ============================================================================
// sync_bit.sv
// Two-flop synchronizer for one level signal
// ============================================================================

module sync_bit #(
  parameter int RESET_VALUE = 0
) (
  input  logic clock,
  input  logic reset,
  input  logic data_in,
  output logic data_out
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      stage1_q <= 1'(RESET_VALUE);
      stage2_q <= 1'(RESET_VALUE);
    end else begin
      stage1_q <= data_in;
      stage2_q <= stage1_q;
    end
  end

  assign data_out = stage2_q;

endmodule
