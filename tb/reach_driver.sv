// ============================================================================
// reach_driver.sv
// Link receivers sending reachability rows
// ============================================================================

`timescale 1ns/1ps

module reach_driver (
  input  logic        clock,
  input  logic        ready,
  output logic        valid,
  output logic [2:0]  link,
  output logic [63:0] row
);

  import bulwark_model::*;

  // ==========================================================================
  // State
  // ==========================================================================

  bitmap_t rows [LINKS];
  bit      dirty [LINKS];
  bit      ready_before = 0;
  int      updates      = 0;

  logic        next_valid = 0;
  logic [2:0]  next_link  = '0;
  logic [63:0] next_row   = '0;

  initial begin
    valid = 0;
    link  = '0;
    row   = '0;
    for (int l = 0; l < LINKS; l++) begin
      rows[l]  = '0;
      dirty[l] = 0;
    end
  end

  // ==========================================================================
  // Rows to send
  // ==========================================================================

  function automatic void set_row(int index, bitmap_t value);
    rows[index]  = value;
    dirty[index] = 1;
  endfunction

  function automatic bit settled();
    if (valid) begin
      return 0;
    end
    for (int l = 0; l < LINKS; l++) begin
      if (dirty[l]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // ==========================================================================
  // Port, sampled at the rising edge and driven at the falling edge
  // ==========================================================================

  always @(posedge clock) begin
    // Row captured at this edge
    if (valid) begin
      if (ready) begin
        model.reach_captured(int'(link), row, $realtime);
        updates++;
      end else begin
        dirty[link] = 1;
      end
    end

    // Every row again when ready rises
    if (ready && !ready_before) begin
      for (int l = 0; l < LINKS; l++) begin
        dirty[l] = 1;
      end
    end
    ready_before = ready;

    // One row per cycle
    next_valid = 0;
    if (ready) begin
      for (int l = 0; l < LINKS; l++) begin
        if (dirty[l] && !next_valid) begin
          next_valid = 1;
          next_link  = 3'(l);
          next_row   = rows[l];
          dirty[l]   = 0;
        end
      end
    end
  end

  always @(negedge clock) begin
    valid <= next_valid;
    link  <= next_link;
    row   <= next_row;
  end

endmodule
