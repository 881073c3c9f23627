// ============================================================================
// read_hub.sv
// Fetch windows, beat rotator and read paths
// ============================================================================

module read_hub (
  input  logic         clock,
  input  logic         region_clock,
  input  logic         reset,
  input  logic [1:0]   slot,

  // Fetch ports of the partitions
  input  logic [3:0]   fetch_valid,
  input  logic [7:0]   fetch_pointer [4],
  input  logic [3:0]   fetch_discard,
  output logic [3:0]   fetch_accept,

  // Bank reads for the coming edge
  output logic [3:0]   read_enable,
  output logic [7:0]   read_pointer [4],
  output logic         commit_read,

  // Column that the next window's partition reads
  output logic         avoid_valid,
  output logic [1:0]   avoid_column,

  // Window ends
  output logic         decrement,
  output logic [7:0]   decrement_pointer,

  // Beat buses and read paths
  input  logic [3:0]   bank_valid,
  input  logic [255:0] bank_data [4],
  output logic [3:0]   beat_valid,
  output logic [255:0] beat_data [4],

  output logic         busy
);

  // --------------------------------------------------------------------------
  // Fetch request registers
  // --------------------------------------------------------------------------

  logic [3:0] request_valid_q;
  logic [7:0] request_pointer_q [4];
  logic [3:0] request_discard_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      request_valid_q <= 4'd0;
    end else begin
      request_valid_q <= fetch_valid;
    end
    request_pointer_q <= fetch_pointer;
    request_discard_q <= fetch_discard;
  end

  // --------------------------------------------------------------------------
  // Window commit
  // --------------------------------------------------------------------------

  // Partition p reads bank (slot + p) mod 4, so its window starts where that
  // sum is zero, and it is committed one edge earlier.
  logic [1:0] committing;
  logic       commit;

  assign committing  = 2'd3 - slot;
  assign commit      = request_valid_q[committing];
  assign commit_read = commit && !request_discard_q[committing];

  // The allocator gets the column of the next commit from its own register,
  // taken from the same inputs as the request registers, to keep the slot
  // decode out of its path.
  logic [1:0] committing_next;
  logic       avoid_valid_q;
  logic [1:0] avoid_column_q;

  assign committing_next = 2'd2 - slot;

  always_ff @(posedge clock) begin
    if (reset) begin
      avoid_valid_q <= 1'b0;
    end else begin
      avoid_valid_q <= fetch_valid[committing_next] && !fetch_discard[committing_next];
    end
    avoid_column_q <= fetch_pointer[committing_next][7:6];
  end

  assign avoid_valid  = avoid_valid_q;
  assign avoid_column = avoid_column_q;

  logic [3:0] window_valid_q;
  logic [3:0] window_read_q;
  logic [7:0] window_pointer_q [4];
  logic [3:0] accept_q;
  logic       decrement_q;
  logic [7:0] decrement_pointer_q;

  always_ff @(posedge region_clock) begin
    if (reset) begin
      window_valid_q <= 4'd0;
      window_read_q  <= 4'd0;
      accept_q       <= 4'd0;
      decrement_q    <= 1'b0;
    end else begin
      for (int partition = 0; partition < 4; partition++) begin
        if (committing == 2'(partition)) begin
          window_valid_q[partition] <= commit;
          window_read_q[partition]  <= commit_read;
        end
        accept_q[partition] <= commit && committing == 2'(partition);
      end
      decrement_q <= window_valid_q[committing];
    end
  end

  // The last read of the partition's window is at the same edge as its next
  // commit, so the count comes down after every read of the cell is issued.
  always_ff @(posedge region_clock) begin
    for (int partition = 0; partition < 4; partition++) begin
      if (committing == 2'(partition)) begin
        window_pointer_q[partition] <= request_pointer_q[partition];
      end
    end
    decrement_pointer_q <= window_pointer_q[committing];
  end

  assign fetch_accept      = accept_q;
  assign decrement         = decrement_q;
  assign decrement_pointer = decrement_pointer_q;

  // --------------------------------------------------------------------------
  // Bank reads
  // --------------------------------------------------------------------------

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [1:0] reader;

    assign reader             = 2'(bank) - slot;
    assign read_enable[bank]  = window_read_q[reader];
    assign read_pointer[bank] = window_pointer_q[reader];
  end

  // --------------------------------------------------------------------------
  // Rotator and read paths
  // --------------------------------------------------------------------------

  // A beat on the bus was read two edges earlier, so its partition is found
  // from the slot two steps back.
  logic [3:0]   path1_valid_q;
  logic [255:0] path1_data_q [4];
  logic [3:0]   path2_valid_q;
  logic [255:0] path2_data_q [4];

  for (genvar partition = 0; partition < 4; partition++) begin : g_path
    logic [1:0] source_bank;

    assign source_bank = slot + 2'd2 + 2'(partition);

    always_ff @(posedge region_clock) begin
      if (reset) begin
        path1_valid_q[partition] <= 1'b0;
        path2_valid_q[partition] <= 1'b0;
      end else begin
        path1_valid_q[partition] <= bank_valid[source_bank];
        path2_valid_q[partition] <= path1_valid_q[partition];
      end
    end

    always_ff @(posedge region_clock) begin
      path1_data_q[partition] <= bank_data[source_bank];
      path2_data_q[partition] <= path1_data_q[partition];
    end
  end

  assign beat_valid = path2_valid_q;
  assign beat_data  = path2_data_q;

  assign busy = (|request_valid_q) || (|window_valid_q) || (|accept_q) || decrement_q
             || (|bank_valid) || (|path1_valid_q) || (|path2_valid_q);

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  assert property (@(posedge clock) disable iff (reset)
                   avoid_valid_q == commit_read && (!commit_read || avoid_column_q == request_pointer_q[committing][7:6]))
    else $error("allocator column differs from the committed window");

endmodule
