// ============================================================================
// crossbar_intake.sv
// Crossbar intake with no reset of the pending count
// ============================================================================

module crossbar_intake (
  input  logic         clock,
  input  logic         region_clock,
  input  logic         reset,

  // Crossbar port
  input  logic [255:0] xbar_data,
  input  logic         xbar_valid,
  input  logic         xbar_sop,
  output logic         xbar_credit,
  output logic         xbar_ready,

  // Cell events
  output logic         cell_start,
  output logic [9:0]   cell_group,
  output logic         allocate,
  output logic         cell_complete,
  output logic         break_unallocated,
  output logic         break_allocated,
  output logic         protocol_error,

  // Beat writes to the buffer
  output logic         write_valid,
  output logic [1:0]   write_beat,
  output logic [255:0] write_data,
  output logic         write_next_valid,
  output logic [1:0]   write_next_beat,

  // Credit accounting
  input  logic [6:0]   column_free [4],
  input  logic         cell_leaves,
  output logic         busy
);

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  logic         port_valid_q;
  logic         port_sop_q;
  logic [255:0] port_data_q;
  logic         ready_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      port_valid_q <= 1'b0;
      port_sop_q   <= 1'b0;
      ready_q      <= 1'b0;
    end else begin
      port_valid_q <= xbar_valid;
      port_sop_q   <= xbar_sop;
      ready_q      <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    port_data_q <= xbar_data;
  end

  assign xbar_ready = ready_q;
  assign cell_group = port_data_q[73:64];

  // --------------------------------------------------------------------------
  // Beat counter and protocol check
  // --------------------------------------------------------------------------

  logic       in_cell_q;
  logic [1:0] expected_beat_q;
  logic       beat_accepted;
  logic       cell_break;

  assign cell_start    = port_valid_q && port_sop_q;
  assign cell_break    = in_cell_q && (!port_valid_q || port_sop_q);
  assign beat_accepted = port_valid_q && (port_sop_q || in_cell_q);

  assign allocate          = in_cell_q && port_valid_q && !port_sop_q && (expected_beat_q == 2'd2);
  assign cell_complete     = in_cell_q && port_valid_q && !port_sop_q && (expected_beat_q == 2'd3);
  assign break_unallocated = cell_break && (expected_beat_q != 2'd3);
  assign break_allocated   = cell_break && (expected_beat_q == 2'd3);
  assign protocol_error    = cell_break || (port_valid_q && !port_sop_q && !in_cell_q);

  always_ff @(posedge region_clock) begin
    if (reset) begin
      in_cell_q       <= 1'b0;
      expected_beat_q <= 2'd0;
    end else if (cell_start) begin
      in_cell_q       <= 1'b1;
      expected_beat_q <= 2'd1;
    end else if (in_cell_q) begin
      in_cell_q       <= port_valid_q && (expected_beat_q != 2'd3);
      expected_beat_q <= expected_beat_q + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Beat delay line
  // --------------------------------------------------------------------------

  // Beat k reaches the buffer four cycles after the port register, in the
  // slot that the allocator reserved for it. Beats of a cell that breaks
  // before its pointer is allocated are dropped from the line here.
  logic         delay1_valid_q;
  logic         delay2_valid_q;
  logic         delay3_valid_q;
  logic [1:0]   delay1_beat_q;
  logic [1:0]   delay2_beat_q;
  logic [1:0]   delay3_beat_q;
  logic [255:0] delay1_data_q;
  logic [255:0] delay2_data_q;
  logic [255:0] delay3_data_q;
  logic [1:0]   port_beat;

  assign port_beat = port_sop_q ? 2'd0 : expected_beat_q;

  always_ff @(posedge region_clock) begin
    if (reset) begin
      delay1_valid_q <= 1'b0;
      delay2_valid_q <= 1'b0;
      delay3_valid_q <= 1'b0;
    end else begin
      delay1_valid_q <= beat_accepted;
      delay2_valid_q <= delay1_valid_q && !break_unallocated;
      delay3_valid_q <= delay2_valid_q && !(break_unallocated && expected_beat_q == 2'd2);
    end
  end

  always_ff @(posedge region_clock) begin
    delay1_beat_q <= port_beat;
    delay2_beat_q <= delay1_beat_q;
    delay3_beat_q <= delay2_beat_q;
    delay1_data_q <= port_data_q;
    delay2_data_q <= delay1_data_q;
    delay3_data_q <= delay2_data_q;
  end

  assign write_valid      = delay3_valid_q;
  assign write_beat       = delay3_beat_q;
  assign write_data       = delay3_data_q;
  assign write_next_valid = delay2_valid_q;
  assign write_next_beat  = delay2_beat_q;

  // --------------------------------------------------------------------------
  // Credit return
  // --------------------------------------------------------------------------

  // The free counts beside each column reach the check three cycles after
  // the free bitmap changes, so an allocation leaves the reservation count
  // three cycles late to match them.
  logic [3:0] reserved_q;
  logic [3:0] pending_q;
  logic       credit_q;
  logic [2:0] allocate_delay_q;
  logic       credit_allowed;
  logic [8:0] free_outside_q [4];
  logic [3:0] columns_covered;
  logic [3:0] pending_leaving;
  logic [3:0] reserved_leaving;

  for (genvar column = 0; column < 4; column++) begin : g_cover
    always_ff @(posedge region_clock) begin
      if (reset) begin
        free_outside_q[column] <= 9'd0;
      end else begin
        free_outside_q[column] <= 9'(column_free[(column + 1) % 4])
                                + 9'(column_free[(column + 2) % 4])
                                + 9'(column_free[(column + 3) % 4]);
      end
    end

    assign columns_covered[column] = free_outside_q[column] > 9'(reserved_q);
  end

  assign credit_allowed   = ready_q && (pending_q < 4'd8) && (&columns_covered);
  assign pending_leaving  = 4'(cell_leaves) + 4'(cell_break);
  assign reserved_leaving = 4'(allocate_delay_q[2]) + 4'(break_unallocated);

  always_ff @(posedge region_clock) begin
    if (reset) begin
      reserved_q       <= 4'd0;
      credit_q         <= 1'b0;
      allocate_delay_q <= 3'd0;
    end else begin
      reserved_q       <= reserved_q + 4'(credit_allowed) - reserved_leaving;
      pending_q        <= pending_q + 4'(credit_allowed) - pending_leaving;
      credit_q         <= credit_allowed;
      allocate_delay_q <= {allocate_delay_q[1:0], allocate};
    end
  end

  assign xbar_credit = credit_q;

  assign busy = port_valid_q || in_cell_q || delay1_valid_q || delay2_valid_q || delay3_valid_q
             || credit_q || credit_allowed || (|allocate_delay_q);

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  assert property (@(posedge region_clock) disable iff (reset)
                   cell_start |-> pending_q != 4'd0)
    else $error("cell received without a credit");

  assert property (@(posedge region_clock) disable iff (reset)
                   allocate |-> reserved_q != 4'd0)
    else $error("allocation without a reservation");

endmodule
