// ============================================================================
// pending_queue.sv
// Cells between intake and split, in arrival order
// ============================================================================

module pending_queue (
  input  logic       clock,
  input  logic       reset,

  // Intake side, always acting on the newest entry
  input  logic       push,
  input  logic [9:0] push_group,
  input  logic       remove_tail,
  input  logic       set_pointer,
  input  logic [7:0] pointer,
  input  logic       set_complete,

  // Split side
  input  logic       pop,
  output logic [3:0] count,
  output logic [9:0] head_group,
  output logic [7:0] head_pointer,
  output logic       head_complete,
  output logic [9:0] next_group
);

  logic [9:0] group_q    [8];
  logic [7:0] pointer_q  [8];
  logic [7:0] complete_q;
  logic [2:0] head_q;
  logic [2:0] tail_q;
  logic [3:0] count_q;
  logic [2:0] last_index;
  logic [2:0] write_index;
  logic [2:0] next_head;

  // The tail is the entry before tail_q. A broken cell is taken back before
  // the new cell, if any, is written in its place.
  assign last_index  = tail_q - 3'd1;
  assign write_index = remove_tail ? last_index : tail_q;
  assign next_head   = head_q + 3'(pop);

  always_ff @(posedge clock) begin
    if (reset) begin
      head_q  <= 3'd0;
      tail_q  <= 3'd0;
      count_q <= 4'd0;
    end else begin
      head_q  <= next_head;
      tail_q  <= write_index + 3'(push);
      count_q <= count_q + 4'(push) - 4'(remove_tail) - 4'(pop);
    end
  end

  // Entry fields
  always_ff @(posedge clock) begin
    if (reset) begin
      complete_q <= 8'd0;
    end else begin
      for (int index = 0; index < 8; index++) begin
        if (push && write_index == 3'(index)) begin
          complete_q[index] <= 1'b0;
        end else if (set_complete && last_index == 3'(index)) begin
          complete_q[index] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int index = 0; index < 8; index++) begin
      if (push && write_index == 3'(index)) begin
        group_q[index] <= push_group;
      end
      if (set_pointer && last_index == 3'(index)) begin
        pointer_q[index] <= pointer;
      end
    end
  end

  // The head pointer is kept in its own register because it feeds the
  // 256-way decoders of the copy counts and the free bitmap.
  logic [7:0] head_pointer_q;

  always_ff @(posedge clock) begin
    if (set_pointer && last_index == next_head) begin
      head_pointer_q <= pointer;
    end else begin
      head_pointer_q <= pointer_q[next_head];
    end
  end

  assign count         = count_q;
  assign head_group    = group_q[head_q];
  assign head_pointer  = head_pointer_q;
  assign head_complete = complete_q[head_q];
  assign next_group    = group_q[head_q + 3'd1];

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  assert property (@(posedge clock) disable iff (reset)
                   !(count_q == 4'd8 && push && !remove_tail && !pop))
    else $error("pending queue overflow");

  assert property (@(posedge clock) disable iff (reset)
                   (remove_tail || pop || set_pointer || set_complete) |-> count_q != 4'd0)
    else $error("pending queue used while empty");

  assert property (@(posedge clock) disable iff (reset)
                   pop |-> (head_complete || set_complete))
    else $error("incomplete cell left the pending queue");

endmodule
