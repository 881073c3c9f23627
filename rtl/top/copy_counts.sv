// ============================================================================
// copy_counts.sv
// Outstanding copies of each buffered cell
// ============================================================================

module copy_counts (
  input  logic         clock,
  input  logic         reset,
  input  logic         set,
  input  logic [7:0]   set_pointer,
  input  logic [3:0]   set_copies,
  input  logic         decrement,
  input  logic [7:0]   decrement_pointer,
  output logic [255:0] release_cells
);

  // Each entry decrements and releases itself, which keeps a 256-way read
  // of the counts out of the path into the free bitmap.
  logic [3:0] count_q [256];

  for (genvar entry = 0; entry < 256; entry++) begin : g_entry
    logic hit;

    assign hit                  = decrement && decrement_pointer == 8'(entry);
    assign release_cells[entry] = hit && count_q[entry] == 4'd1;

    always_ff @(posedge clock) begin
      if (reset) begin
        count_q[entry] <= 4'd0;
      end else if (set && set_pointer == 8'(entry)) begin
        count_q[entry] <= set_copies;
      end else if (hit) begin
        count_q[entry] <= count_q[entry] - 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  assert property (@(posedge clock) disable iff (reset)
                   decrement |-> count_q[decrement_pointer] != 4'd0)
    else $error("copy count decremented below zero");

  assert property (@(posedge clock) disable iff (reset)
                   set |-> count_q[set_pointer] == 4'd0)
    else $error("copy count set on a live cell");

  assert property (@(posedge clock) disable iff (reset)
                   !(set && decrement && set_pointer == decrement_pointer))
    else $error("copy count set and decremented together");

endmodule
