// ============================================================================
// reach_matrix.sv
// Reachability update register and 8x64 matrix
// ============================================================================

module reach_matrix (
  input  logic        clock,
  input  logic        region_clock,
  input  logic        reset,
  input  logic        reach_valid,
  input  logic [2:0]  reach_link,
  input  logic [63:0] reach_row,
  output logic        reach_ready,
  output logic [63:0] reachable [8],
  output logic        busy
);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic        ready_q;
  logic        update_q;
  logic [2:0]  update_link_q;
  logic [63:0] update_row_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      ready_q  <= 1'b0;
      update_q <= 1'b0;
    end else begin
      ready_q  <= 1'b1;
      update_q <= reach_valid && ready_q;
    end
  end

  always_ff @(posedge clock) begin
    update_link_q <= reach_link;
    update_row_q  <= reach_row;
  end

  assign reach_ready = ready_q;

  // --------------------------------------------------------------------------
  // Matrix
  // --------------------------------------------------------------------------

  logic [63:0] row_q [8];

  always_ff @(posedge region_clock) begin
    for (int link = 0; link < 8; link++) begin
      if (reset) begin
        row_q[link] <= 64'd0;
      end else if (update_q && update_link_q == 3'(link)) begin
        row_q[link] <= update_row_q;
      end
    end
  end

  assign reachable = row_q;
  assign busy      = update_q;

endmodule
