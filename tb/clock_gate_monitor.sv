// ============================================================================
// clock_gate_monitor.sv
// Closed regional gates while the slice is idle
// ============================================================================

`timescale 1ns/1ps

module clock_gate_monitor (
  input logic enable,
  input logic test_enable,
  input logic gated_clock
);

  import bulwark_model::*;

  // The test enable is not a condition, because the testbench holds scan_en
  // low, so a gate held open by a stuck test pin must fail too.
  always @(posedge gated_clock) begin
    if (idle_window) begin
      fail($sformatf("clock gate %m passed an edge in an idle window (enable %b, test enable %b)", enable, test_enable));
    end
  end

endmodule

// Attached to the kit's ICG cell, so that the same monitor sees every
// regional gate in the RTL and in a flattened netlist
bind ICGx1_ASAP7_75t_R clock_gate_monitor u_clock_gate_monitor (
  .enable      (ENA),
  .test_enable (SE),
  .gated_clock (GCLK)
);
