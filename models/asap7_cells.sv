// ============================================================================
// asap7_cells.sv
// Simulation models of the kit's ICG and reset flop
// ============================================================================

/* verilator lint_off DECLFILENAME */

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

module DFFASRHQNx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  output logic QN
);

  logic state;

  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) begin
      state <= 1'b0;
    end else if (!SETN) begin
      state <= 1'b1;
    end else begin
      state <= D;
    end
  end

  // Drive the output from the reset levels as well, because a reset that is
  // already low when the simulation starts gives the process no edge.
  assign QN = !RESETN ? 1'b1 : (!SETN ? 1'b0 : ~state);

endmodule
