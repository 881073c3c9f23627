// ============================================================================
// descriptor_queue.sv
// Descriptor queues and pump of one port group
// ============================================================================

module descriptor_queue (
  input  logic        clock,
  input  logic        region_clock,
  input  logic        reset,

  // Split commit
  input  logic        commit,
  input  logic [1:0]  commit_links,
  input  logic [7:0]  commit_pointer,
  input  logic [63:0] sub_bitmap [2],
  output logic [7:0]  link_count [2],

  // Port group
  output logic        desc_wake,
  output logic        desc_valid,
  output logic        desc_link,
  output logic [7:0]  desc_pointer,
  output logic [63:0] desc_bitmap,
  input  logic [1:0]  desc_credit,

  output logic        busy
);

  // --------------------------------------------------------------------------
  // Queue state per link
  // --------------------------------------------------------------------------

  // Head and tail carry a wrap bit, so a queue of 128 written entries is
  // told apart from an empty one. count_q also holds entries reserved at
  // commit but not yet written, and is what the split sees.
  logic [7:0] head_q   [2];
  logic [7:0] tail_q   [2];
  logic [7:0] count_q  [2];
  logic [1:0] credits_q [2];
  logic [1:0] credit_edge_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      credit_edge_q <= 2'd0;
    end else begin
      credit_edge_q <= desc_credit;
    end
  end

  // --------------------------------------------------------------------------
  // Descriptor writes
  // --------------------------------------------------------------------------

  logic [1:0]   write_pending_q;
  logic [7:0]   write_pointer_q;
  logic [1:0]   write_parity_q;
  logic         write_now;
  logic         write_link;
  logic [127:0] write_entry;

  assign write_now   = |write_pending_q;
  assign write_link  = !write_pending_q[0];
  assign write_entry = {write_parity_q[write_link], 55'd0, sub_bitmap[write_link], write_pointer_q};

  always_ff @(posedge region_clock) begin
    if (reset) begin
      write_pending_q <= 2'd0;
    end else if (commit) begin
      write_pending_q <= commit_links;
    end else if (write_now) begin
      write_pending_q[write_link] <= 1'b0;
    end
  end

  // Parity is formed at commit, a cycle ahead of the memory's data pins
  always_ff @(posedge region_clock) begin
    if (commit) begin
      write_pointer_q   <= commit_pointer;
      write_parity_q[0] <= ^{sub_bitmap[0], commit_pointer};
      write_parity_q[1] <= ^{sub_bitmap[1], commit_pointer};
    end
  end

  // --------------------------------------------------------------------------
  // Pump
  // --------------------------------------------------------------------------

  // A read waits for a cycle without a write, and a new read is decided only
  // after the previous one has been tried.
  logic       issue_q;
  logic       issue_link_q;
  logic       last_link_q;
  logic       read_q;
  logic       read_link_q;
  logic [1:0] ready;
  logic       issue;
  logic       issue_link;
  logic       read_done;

  for (genvar link = 0; link < 2; link++) begin : g_ready
    assign ready[link] = credits_q[link] != 2'd0 && tail_q[link] != head_q[link];
  end

  assign issue      = !issue_q && (|ready);
  assign issue_link = (&ready) ? !last_link_q : ready[1];
  assign read_done  = issue_q && !write_now;

  always_ff @(posedge region_clock) begin
    if (reset) begin
      issue_q     <= 1'b0;
      last_link_q <= 1'b1;
      read_q      <= 1'b0;
    end else begin
      issue_q <= issue;
      if (issue) begin
        last_link_q <= issue_link;
      end
      read_q <= read_done;
    end
  end

  always_ff @(posedge region_clock) begin
    if (issue) begin
      issue_link_q <= issue_link;
    end
    read_link_q <= issue_link_q;
  end

  for (genvar link = 0; link < 2; link++) begin : g_link
    logic       written;
    logic       read;
    logic       reserved;
    logic [7:0] count_next;

    assign written  = write_now && write_link == 1'(link);
    assign read     = read_done && issue_link_q == 1'(link);
    assign reserved = commit && commit_links[link];

    // Both neighbours of the count are formed ahead, so the late read and
    // commit decisions only select one.
    always_comb begin
      case ({reserved, read})
        2'b10:   count_next = count_q[link] + 8'd1;
        2'b01:   count_next = count_q[link] - 8'd1;
        default: count_next = count_q[link];
      endcase
    end

    always_ff @(posedge region_clock) begin
      if (reset) begin
        head_q[link]    <= 8'd0;
        tail_q[link]    <= 8'd0;
        count_q[link]   <= 8'd0;
        credits_q[link] <= 2'd0;
      end else begin
        head_q[link]    <= head_q[link] + 8'(read);
        tail_q[link]    <= tail_q[link] + 8'(written);
        count_q[link]   <= count_next;
        credits_q[link] <= credits_q[link] + 2'(credit_edge_q[link]) - 2'(read);
      end
    end
  end

  assign link_count = count_q;

  // --------------------------------------------------------------------------
  // Descriptor memory
  // --------------------------------------------------------------------------

  logic [127:0] read_entry;
  logic [7:0]   memory_address;

  assign memory_address = write_now ? {write_link, tail_q[write_link][6:0]}
                                    : {issue_link_q, head_q[issue_link_q][6:0]};

  sram_descriptor u_memory (
    .clock      (region_clock),
    .enable     (write_now || issue_q),
    .write      (write_now),
    .address    (memory_address),
    .write_data (write_entry),
    .read_data  (read_entry)
  );

  // --------------------------------------------------------------------------
  // Descriptor output
  // --------------------------------------------------------------------------

  logic        wake_q;
  logic        valid_q;
  logic        link_q;
  logic [7:0]  pointer_q;
  logic [63:0] bitmap_q;

  always_ff @(posedge region_clock) begin
    if (reset) begin
      wake_q  <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      wake_q  <= issue_q || read_q;
      valid_q <= read_q;
    end
  end

  always_ff @(posedge region_clock) begin
    if (read_q) begin
      link_q    <= read_link_q;
      pointer_q <= read_entry[7:0];
      bitmap_q  <= read_entry[71:8];
    end
  end

  assign desc_wake    = wake_q;
  assign desc_valid   = valid_q;
  assign desc_link    = link_q;
  assign desc_pointer = pointer_q;
  assign desc_bitmap  = bitmap_q;

  assign busy = write_now || issue_q || read_q || wake_q || valid_q || (|credit_edge_q) || (|ready);

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  assert property (@(posedge region_clock) disable iff (reset)
                   commit |-> !write_now)
    else $error("descriptor writes of two cells overlap");

  assert property (@(posedge region_clock) disable iff (reset)
                   read_q |-> !(^read_entry))
    else $error("descriptor parity error");

  for (genvar link = 0; link < 2; link++) begin : g_check
    assert property (@(posedge region_clock) disable iff (reset)
                     !(credits_q[link] == 2'd2 && credit_edge_q[link]))
      else $error("descriptor credit beyond two");

    assert property (@(posedge region_clock) disable iff (reset)
                     !(count_q[link] == 8'd128 && commit && commit_links[link]))
      else $error("descriptor queue overflow");
  end

endmodule
