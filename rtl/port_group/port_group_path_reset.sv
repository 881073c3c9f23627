// ============================================================================
// port_group_path_reset.sv
// Reset of the crossing FIFO and link path
// ============================================================================

module port_group_path_reset (
  input  logic core_clock,
  input  logic core_reset,
  input  logic pg_clock,
  input  logic pg_reset,
  output logic core_path_reset,
  output logic pg_path_reset
);

  logic pg_reset_in_core;
  logic pg_path_reset_in_core;
  logic core_path_reset_in_pg;
  logic core_hold_q;
  logic core_path_reset_q;
  logic pg_hold_q;
  logic pg_path_reset_echo_q;

  // ---------------------------------------------------------------------------
  // core_clk side
  // ---------------------------------------------------------------------------
  sync_bit #(
    .RESET_VALUE (1)
  ) u_pg_reset_sync (
    .clock    (core_clock),
    .reset    (core_reset),
    .data_in  (pg_reset),
    .data_out (pg_reset_in_core)
  );

  // The echo resets to 0, so the hold below is released only by a pg side
  // that entered its path reset after this core reset began.
  sync_bit #(
    .RESET_VALUE (0)
  ) u_pg_path_reset_sync (
    .clock    (core_clock),
    .reset    (core_reset),
    .data_in  (pg_path_reset_echo_q),
    .data_out (pg_path_reset_in_core)
  );

  // A short core reset is held until the pg side has reset its read pointer,
  // because the core side would otherwise sample the old pointer and then
  // see it jump.
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      core_hold_q       <= 1'b1;
      core_path_reset_q <= 1'b1;
    end else begin
      core_hold_q       <= core_hold_q & ~pg_path_reset_in_core;
      core_path_reset_q <= core_hold_q | pg_reset_in_core;
    end
  end

  assign core_path_reset = core_path_reset_q;

  // ---------------------------------------------------------------------------
  // pg_clk side
  // ---------------------------------------------------------------------------
  sync_bit #(
    .RESET_VALUE (0)
  ) u_core_path_reset_sync (
    .clock    (pg_clock),
    .reset    (pg_reset),
    .data_in  (core_path_reset_q),
    .data_out (core_path_reset_in_pg)
  );

  // A short pg reset is held until the core side has entered its path reset
  // and cleared the write pointer. The synchronizer resets to 0 for the same
  // reason as the echo on the core side.
  always_ff @(posedge pg_clock) begin
    if (pg_reset) begin
      pg_hold_q <= 1'b1;
    end else begin
      pg_hold_q <= pg_hold_q & ~core_path_reset_in_pg;
    end
  end

  assign pg_path_reset = pg_reset | pg_hold_q | core_path_reset_in_pg;

  // Echo to the core side
  always_ff @(posedge pg_clock) begin
    if (pg_reset) begin
      pg_path_reset_echo_q <= 1'b1;
    end else begin
      pg_path_reset_echo_q <= pg_path_reset;
    end
  end

endmodule
