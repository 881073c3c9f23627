// ============================================================================
// port_group_link_credit.sv
// Credit counter of one link
// ============================================================================

module port_group_link_credit (
  input  logic clock,
  input  logic reset,
  input  logic credit_pulse,
  input  logic spend,
  output logic available
);

  // The partner grants at most 255 credits that are not yet spent
  logic       pulse_q;
  logic [7:0] count_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      pulse_q <= 1'b0;
      count_q <= '0;
    end else begin
      pulse_q <= credit_pulse;
      count_q <= count_q + {7'b0, pulse_q} - {7'b0, spend};
    end
  end

  assign available = count_q != '0;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  no_spend_at_zero : assert property (@(posedge clock) disable iff (reset)
    spend |-> available);

  no_count_overflow : assert property (@(posedge clock) disable iff (reset)
    pulse_q && !spend |-> count_q != 8'hFF);

endmodule
