// ============================================================================
// port_group_prefetch.sv
// Two-entry descriptor prefetch and credit return of one link
// ============================================================================

module port_group_prefetch (
  input  logic        clock,
  input  logic        reset,
  input  logic        core_ready,
  input  logic        push,
  input  logic [7:0]  push_pointer,
  input  logic [63:0] push_bitmap,
  input  logic        pop,
  output logic        head_valid,
  output logic [7:0]  head_pointer,
  output logic [63:0] head_bitmap,
  output logic        busy,
  output logic        credit
);

  logic [1:0]  count_q;
  logic [7:0]  head_pointer_q;
  logic [63:0] head_bitmap_q;
  logic [7:0]  second_pointer_q;
  logic [63:0] second_bitmap_q;
  logic [1:0]  owed_q;
  logic        credit_q;
  logic        send_credit;
  logic        write_head;
  logic        write_second;
  logic        shift;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  assign shift        = pop & (count_q == 2'd2);
  assign write_head   = push & ((count_q == 2'd0) | ((count_q == 2'd1) & pop));
  assign write_second = push & ~write_head;

  always_ff @(posedge clock) begin
    if (write_head) begin
      head_pointer_q <= push_pointer;
      head_bitmap_q  <= push_bitmap;
    end else if (shift) begin
      head_pointer_q <= second_pointer_q;
      head_bitmap_q  <= second_bitmap_q;
    end
  end

  always_ff @(posedge clock) begin
    if (write_second) begin
      second_pointer_q <= push_pointer;
      second_bitmap_q  <= push_bitmap;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      count_q <= 2'd0;
    end else begin
      count_q <= count_q + {1'b0, push} - {1'b0, pop};
    end
  end

  assign head_valid   = count_q != 2'd0;
  assign head_pointer = head_pointer_q;
  assign head_bitmap  = head_bitmap_q;

  // ---------------------------------------------------------------------------
  // Credit return
  // ---------------------------------------------------------------------------
  // Both entries are owed to the top after reset, and each pop owes one more.
  assign send_credit = core_ready & (owed_q != 2'd0);

  always_ff @(posedge clock) begin
    if (reset) begin
      owed_q   <= 2'd2;
      credit_q <= 1'b0;
    end else begin
      owed_q   <= owed_q + {1'b0, pop} - {1'b0, send_credit};
      credit_q <= send_credit;
    end
  end

  assign credit = credit_q;
  assign busy   = head_valid | (owed_q != 2'd0);

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  no_push_when_full : assert property (@(posedge clock) disable iff (reset)
    push |-> count_q != 2'd2);

  no_pop_when_empty : assert property (@(posedge clock) disable iff (reset)
    pop |-> head_valid);

endmodule
