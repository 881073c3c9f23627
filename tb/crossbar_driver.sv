// ============================================================================
// crossbar_driver.sv
// Crossbar side of the cell intake port
// ============================================================================

`timescale 1ns/1ps

module crossbar_driver (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         checking,
  input  logic         ready,
  input  logic         credit,
  output logic [255:0] data,
  output logic         valid,
  output logic         sop
);

  import bulwark_model::*;

  // ==========================================================================
  // Cell kinds
  // ==========================================================================

  localparam int NORMAL     = 0;
  localparam int SOP_INSIDE = 1;
  localparam int GAP        = 2;
  localparam int STRAY      = 3;
  localparam int FORCED     = 4;

  localparam int QUEUE_DEPTH = 8;

  // ==========================================================================
  // State
  // ==========================================================================

  cell_record queue[$];
  int         kinds[$];

  int         credits    = 0;
  int         beat       = 0;
  int         kind       = 0;
  int         idle_beats = 0;
  bit         sending    = 0;
  cell_record current;
  realtime    start_time = 0.0;

  int         started    = 0;
  realtime    last_start = 0.0;

  logic [255:0] next_data  = '0;
  logic         next_valid = 0;
  logic         next_sop   = 0;

  initial begin
    data  = '0;
    valid = 0;
    sop   = 0;
  end

  // ==========================================================================
  // Stimulus entry
  // ==========================================================================

  // A forced cell ignores credits and ready, so it goes ahead of the queue.
  function automatic void send(cell_record record, int cell_kind);
    if (cell_kind == FORCED) begin
      queue.push_front(record);
      kinds.push_front(cell_kind);
    end else begin
      queue.push_back(record);
      kinds.push_back(cell_kind);
    end
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && !sending && idle_beats == 0;
  endfunction

  function automatic int waiting();
    return queue.size();
  endfunction

  // ==========================================================================
  // Port, sampled at the rising edge and driven at the falling edge
  // ==========================================================================

  always @(posedge clock) begin
    // Credits
    if (checking && credit && !ready) begin
      fail("xbar_credit pulsed while xbar_ready was low");
    end
    // The crossbar shares the core reset and takes nothing as accepted
    // while it is asserted, because xbar_ready can fall one edge late.
    if (!ready || !reset_n) begin
      credits = 0;
    end else if (credit) begin
      credits++;
      if (checking && credits > QUEUE_DEPTH) begin
        fail($sformatf("crossbar holds %0d credits, more than the %0d pending-queue entries", credits, QUEUE_DEPTH));
      end
    end

    // Beat captured at this edge
    if (valid && sending && beat == 1) begin
      start_time = $realtime;
      if (kind == NORMAL) begin
        started++;
        last_start = $realtime;
      end
    end
    if (valid && sending && kind == NORMAL && beat == 4) begin
      if (ready && reset_n) begin
        model.accept(current, start_time);
      end
      sending = 0;
    end

    // Ready low cuts a cell short and costs its credit
    if ((!ready || !reset_n) && sending && kind != FORCED) begin
      sending = 0;
    end

    // Next beat
    next_valid = 0;
    next_sop   = 0;
    next_data  = '0;
    if (idle_beats > 0) begin
      idle_beats--;
    end else if (sending && beat < 4) begin
      next_valid = 1;
      next_data  = current.data[256*beat +: 256];
      beat++;
      if (kind == SOP_INSIDE && beat == 2) begin
        sending = 0;
      end
      if (kind == GAP && beat == 2) begin
        sending    = 0;
        idle_beats = 3;
      end
      if (kind == FORCED && beat == 4) begin
        sending = 0;
      end
    end else begin
      sending = 0;
    end

    // Next cell. A cell broken by a start needs a second credit for the cell
    // that starts inside it.
    if (!sending && !next_valid && queue.size() > 0 && idle_beats == 0) begin
      if (kinds[0] == FORCED) begin
        start_cell();
      end else if (ready && reset_n && kinds[0] == STRAY) begin
        current    = queue.pop_front();
        kind       = kinds.pop_front();
        next_valid = 1;
        next_data  = current.data[255:0];
        idle_beats = 2;
        model.protocol_error();
      end else if (ready && reset_n && credits >= (kinds[0] == SOP_INSIDE ? 2 : 1)) begin
        credits--;
        start_cell();
      end
    end
  end

  task automatic start_cell();
    current    = queue.pop_front();
    kind       = kinds.pop_front();
    sending    = 1;
    beat       = 1;
    next_valid = 1;
    next_sop   = 1;
    next_data  = current.data[255:0];
    if (kind == SOP_INSIDE || kind == GAP) begin
      model.protocol_error();
    end
  endtask

  always @(negedge clock) begin
    data  <= next_data;
    valid <= next_valid;
    sop   <= next_sop;
  end

endmodule
