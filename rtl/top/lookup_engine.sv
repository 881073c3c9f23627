// ============================================================================
// lookup_engine.sv
// Group table lookup and split sequencing
// ============================================================================

module lookup_engine (
  input  logic        clock,
  input  logic        reset,

  // Pending queue
  input  logic [3:0]  queue_count,
  input  logic [9:0]  head_group,
  input  logic [9:0]  next_group,
  input  logic [7:0]  head_pointer,
  input  logic        head_complete,
  input  logic        push,
  input  logic [9:0]  push_group,
  input  logic        remove_tail,
  input  logic        set_complete,

  // Split inputs
  input  logic [63:0] reachable [8],
  input  logic [7:0]  link_count [8],

  // Commit
  output logic        commit,
  output logic [7:0]  commit_pointer,
  output logic [7:0]  commit_links,
  output logic [3:0]  commit_copies,
  output logic [63:0] sub_bitmap [8],

  // Register port access to the group table
  input  logic        table_request,
  input  logic        table_write,
  input  logic [9:0]  table_group,
  input  logic [63:0] table_write_data,
  output logic        table_grant,
  output logic [63:0] table_read_data,

  output logic        busy
);

  // --------------------------------------------------------------------------
  // Lookup issue
  // --------------------------------------------------------------------------

  logic       read_q;
  logic [1:0] read_bank_q;
  logic       bitmap_valid_q;
  logic       split_valid_q;
  logic       stall;
  logic       engine_busy;
  logic       engine_free;
  logic       abort;
  logic [3:0] remaining;
  logic       queue_source;
  logic       issue;
  logic [9:0] lookup_group;

  assign commit      = split_valid_q && (head_complete || set_complete);
  assign engine_busy = read_q || bitmap_valid_q || split_valid_q;
  assign engine_free = !read_q && !bitmap_valid_q && (!split_valid_q || commit);
  assign abort       = engine_busy && remove_tail && (queue_count == 4'd1);

  // The oldest cell not yet split comes from the queue, or straight from the
  // port register when the queue holds nothing else.
  assign remaining    = queue_count - 4'(commit);
  assign queue_source = (remaining != 4'd0) && !(remaining == 4'd1 && remove_tail);
  assign issue        = engine_free && (queue_source || push);
  assign lookup_group = !queue_source ? push_group : (commit ? next_group : head_group);

  // --------------------------------------------------------------------------
  // Group table banks
  // --------------------------------------------------------------------------

  logic [63:0] bank_read_data [4];
  logic [1:0]  table_bank_q;

  assign table_grant = table_request && !issue;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic       bank_lookup;
    logic       bank_table;
    logic [7:0] bank_address;

    assign bank_lookup  = issue && lookup_group[9:8] == 2'(bank);
    assign bank_table   = table_grant && table_group[9:8] == 2'(bank);
    assign bank_address = issue ? lookup_group[7:0] : table_group[7:0];

    sram_group u_table (
      .clock      (clock),
      .enable     (bank_lookup || bank_table),
      .write      (bank_table && table_write),
      .address    (bank_address),
      .write_data (table_write_data),
      .read_data  (bank_read_data[bank])
    );
  end

  always_ff @(posedge clock) begin
    if (table_grant) begin
      table_bank_q <= table_group[9:8];
    end
  end

  // Valid in the cycle after a granted read
  assign table_read_data = bank_read_data[table_bank_q];

  // --------------------------------------------------------------------------
  // Bitmap register and split
  // --------------------------------------------------------------------------

  logic [63:0] bitmap_q;

  always_ff @(posedge clock) begin
    if (issue) begin
      read_bank_q <= lookup_group[9:8];
    end
    if (read_q) begin
      bitmap_q <= bank_read_data[read_bank_q];
    end
  end

  always_ff @(posedge clock) begin
    if (reset || abort) begin
      read_q         <= 1'b0;
      bitmap_valid_q <= 1'b0;
      split_valid_q  <= 1'b0;
    end else begin
      read_q <= issue;

      if (read_q) begin
        bitmap_valid_q <= 1'b1;
      end else if (bitmap_valid_q && !stall) begin
        bitmap_valid_q <= 1'b0;
      end

      if (bitmap_valid_q && !stall) begin
        split_valid_q <= 1'b1;
      end else if (commit) begin
        split_valid_q <= 1'b0;
      end
    end
  end

  bitmap_split u_split (
    .clock      (clock),
    .reset      (reset),
    .bitmap     (bitmap_q),
    .load       (bitmap_valid_q),
    .rotate     (commit),
    .reachable  (reachable),
    .link_count (link_count),
    .stall      (stall),
    .sub_bitmap (sub_bitmap),
    .links      (commit_links),
    .copies     (commit_copies)
  );

  assign commit_pointer = head_pointer;
  assign busy           = engine_busy || (queue_count != 4'd0);

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  assert property (@(posedge clock) disable iff (reset)
                   commit |-> queue_count != 4'd0)
    else $error("commit without a pending cell");

endmodule
