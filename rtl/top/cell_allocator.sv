// ============================================================================
// cell_allocator.sv
// Free bitmap of the cell buffer in four columns
// ============================================================================

module cell_allocator (
  input  logic         clock,
  input  logic         reset,

  // Allocation
  input  logic         allocate,
  input  logic         avoid_valid,
  input  logic [1:0]   avoid_column,
  output logic [7:0]   allocated_pointer,
  output logic [7:0]   write_pointer,

  // Releases
  input  logic         decrement,
  input  logic [255:0] release_cells,
  input  logic         release_drop,
  input  logic [7:0]   release_drop_pointer,
  input  logic         release_break,

  // Free cells per column, two cycles behind the bitmap
  output logic [6:0]   column_free [4],
  output logic [8:0]   free_cells,
  output logic         busy
);

  // --------------------------------------------------------------------------
  // Free bitmap
  // --------------------------------------------------------------------------

  logic [255:0] free_q;
  logic [7:0]   pointer_q;
  logic         changed_q;
  logic         changed_later_q;
  logic         changed_last_q;
  logic         chosen_valid;
  logic [7:0]   new_pointer;
  logic         release_any;

  // Every copy count decrement counts as a possible release, because the
  // 256-way reduction of the released cells is too slow for this flag. The
  // flag only holds the region's gate open.
  assign release_any = decrement || release_drop || release_break;

  always_ff @(posedge clock) begin
    for (int entry = 0; entry < 256; entry++) begin
      if (reset) begin
        free_q[entry] <= 1'b1;
      end else if (release_cells[entry]
                || (release_drop && release_drop_pointer == 8'(entry))
                || (release_break && pointer_q == 8'(entry))) begin
        free_q[entry] <= 1'b1;
      end else if (allocate && new_pointer == 8'(entry)) begin
        free_q[entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      changed_q       <= 1'b1;
      changed_later_q <= 1'b1;
      changed_last_q  <= 1'b1;
    end else begin
      changed_q       <= allocate || release_any;
      changed_later_q <= changed_q;
      changed_last_q  <= changed_later_q;
    end
  end

  always_ff @(posedge clock) begin
    if (allocate) begin
      pointer_q <= new_pointer;
    end
  end

  assign allocated_pointer = new_pointer;
  assign write_pointer     = pointer_q;

  // --------------------------------------------------------------------------
  // First free cell of each column
  // --------------------------------------------------------------------------

  logic [5:0] candidate_q [4];
  logic [3:0] candidate_valid_q;
  logic [5:0] candidate [4];

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      candidate[column] = 6'd0;
      for (int word = 63; word >= 0; word--) begin
        if (free_q[64 * column + word]) begin
          candidate[column] = 6'(word);
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int column = 0; column < 4; column++) begin
      if (reset) begin
        candidate_valid_q[column] <= 1'b0;
      end else begin
        candidate_valid_q[column] <= |free_q[64 * column +: 64];
      end
      candidate_q[column] <= candidate[column];
    end
  end

  // --------------------------------------------------------------------------
  // Column counts
  // --------------------------------------------------------------------------

  logic [4:0] chunk_free_q [16];
  logic [4:0] chunk_free [16];
  logic [6:0] column_free_q [4];

  always_comb begin
    for (int chunk = 0; chunk < 16; chunk++) begin
      chunk_free[chunk] = 5'd0;
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        chunk_free[chunk] = chunk_free[chunk] + 5'(free_q[16 * chunk + bit_index]);
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int chunk = 0; chunk < 16; chunk++) begin
      if (reset) begin
        chunk_free_q[chunk] <= 5'd0;
      end else begin
        chunk_free_q[chunk] <= chunk_free[chunk];
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int column = 0; column < 4; column++) begin
      if (reset) begin
        column_free_q[column] <= 7'd0;
      end else begin
        column_free_q[column] <= 7'(chunk_free_q[4 * column])
                               + 7'(chunk_free_q[4 * column + 1])
                               + 7'(chunk_free_q[4 * column + 2])
                               + 7'(chunk_free_q[4 * column + 3]);
      end
    end
  end

  assign column_free = column_free_q;
  assign free_cells  = 9'(column_free_q[0]) + 9'(column_free_q[1])
                     + 9'(column_free_q[2]) + 9'(column_free_q[3]);

  // --------------------------------------------------------------------------
  // Column choice for each column to avoid
  // --------------------------------------------------------------------------

  // Entry 4 is the choice when no reading partition shares the write. Among
  // the allowed columns the one with the most free cells is taken, to keep
  // the columns level for the credit rule. The comparison is registered, as
  // it only steers the choice.
  logic [3:0] beats_q [4];
  logic [7:0] choice_q [5];
  logic [4:0] choice_valid_q;
  logic [1:0] choice [5];
  logic [4:0] choice_valid;

  always_ff @(posedge clock) begin
    for (int column = 0; column < 4; column++) begin
      for (int other = 0; other < 4; other++) begin
        beats_q[column][other] <= (column_free_q[column] > column_free_q[other])
                               || (column_free_q[column] == column_free_q[other] && column < other);
      end
    end
  end

  always_comb begin
    for (int avoid = 0; avoid < 5; avoid++) begin
      choice[avoid]       = 2'd0;
      choice_valid[avoid] = 1'b0;
      for (int column = 0; column < 4; column++) begin
        logic best;
        best = column != avoid && candidate_valid_q[column];
        for (int other = 0; other < 4; other++) begin
          if (other != column && other != avoid && candidate_valid_q[other] && !beats_q[column][other]) begin
            best = 1'b0;
          end
        end
        if (best) begin
          choice[avoid]       = 2'(column);
          choice_valid[avoid] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      choice_valid_q <= 5'd0;
    end else begin
      choice_valid_q <= choice_valid;
    end
    for (int avoid = 0; avoid < 5; avoid++) begin
      choice_q[avoid] <= {choice[avoid], candidate_q[choice[avoid]]};
    end
  end

  logic [2:0] avoid_index;

  assign avoid_index   = avoid_valid ? {1'b0, avoid_column} : 3'd4;
  assign new_pointer   = choice_q[avoid_index];
  assign chosen_valid  = choice_valid_q[avoid_index];

  assign busy = changed_q || changed_later_q || changed_last_q;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  assert property (@(posedge clock) disable iff (reset)
                   allocate |-> chosen_valid)
    else $error("no legal cell for allocation");

  assert property (@(posedge clock) disable iff (reset)
                   allocate |-> free_q[new_pointer])
    else $error("allocated cell is not free");

  assert property (@(posedge clock) disable iff (reset)
                   allocate |-> !(avoid_valid && new_pointer[7:6] == avoid_column))
    else $error("allocation in the reading partition's column");

  assert property (@(posedge clock) disable iff (reset)
                   (release_cells & free_q) == 256'd0)
    else $error("free cell released");

  logic allocated_q;
  logic allocated_earlier_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      allocated_q         <= 1'b0;
      allocated_earlier_q <= 1'b0;
    end else begin
      allocated_q         <= allocate;
      allocated_earlier_q <= allocated_q;
    end
  end

  assert property (@(posedge clock) disable iff (reset)
                   allocate |-> !(allocated_q || allocated_earlier_q))
    else $error("allocations closer than three cycles");

endmodule
