// ============================================================================
// bulwark_fe.sv
// Multicast replication slice, top level
// ============================================================================

module bulwark_fe (
  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         pg_clk0,
  input  logic         pg_clk1,
  input  logic         pg_clk2,
  input  logic         pg_clk3,
  input  logic         pg_rst_n0,
  input  logic         pg_rst_n1,
  input  logic         pg_rst_n2,
  input  logic         pg_rst_n3,
  input  logic         mgmt_clk,
  input  logic         mgmt_rst_n,

  // Crossbar port
  input  logic [255:0] xbar_data,
  input  logic         xbar_valid,
  input  logic         xbar_sop,
  output logic         xbar_credit,
  output logic         xbar_ready,

  // Links
  output logic [127:0] link0_data,
  output logic         link0_valid,
  output logic         link0_sop,
  output logic         link0_ready,
  input  logic         link0_credit,

  output logic [127:0] link1_data,
  output logic         link1_valid,
  output logic         link1_sop,
  output logic         link1_ready,
  input  logic         link1_credit,

  output logic [127:0] link2_data,
  output logic         link2_valid,
  output logic         link2_sop,
  output logic         link2_ready,
  input  logic         link2_credit,

  output logic [127:0] link3_data,
  output logic         link3_valid,
  output logic         link3_sop,
  output logic         link3_ready,
  input  logic         link3_credit,

  output logic [127:0] link4_data,
  output logic         link4_valid,
  output logic         link4_sop,
  output logic         link4_ready,
  input  logic         link4_credit,

  output logic [127:0] link5_data,
  output logic         link5_valid,
  output logic         link5_sop,
  output logic         link5_ready,
  input  logic         link5_credit,

  output logic [127:0] link6_data,
  output logic         link6_valid,
  output logic         link6_sop,
  output logic         link6_ready,
  input  logic         link6_credit,

  output logic [127:0] link7_data,
  output logic         link7_valid,
  output logic         link7_sop,
  output logic         link7_ready,
  input  logic         link7_credit,

  // Reachability updates
  input  logic         reach_valid,
  input  logic [2:0]   reach_link,
  input  logic [63:0]  reach_row,
  output logic         reach_ready,

  // Register port
  input  logic         mgmt_req,
  input  logic         mgmt_write,
  input  logic [15:0]  mgmt_addr,
  input  logic [31:0]  mgmt_wdata,
  output logic         mgmt_ack,
  output logic [31:0]  mgmt_rdata,

  // Scan, with the top's own chains stitched after placement
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [49:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [49:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset_n;
  logic core_reset;
  logic mgmt_reset_n;
  logic mgmt_reset;

  reset_synchronizer u_core_reset (
    .clock         (core_clk),
    .async_reset_n (core_rst_n),
    .reset_n       (core_reset_n)
  );

  reset_synchronizer u_mgmt_reset (
    .clock         (mgmt_clk),
    .async_reset_n (mgmt_rst_n),
    .reset_n       (mgmt_reset_n)
  );

  assign core_reset = !core_reset_n;
  assign mgmt_reset = !mgmt_reset_n;

  // ==========================================================================
  // Slot counter and core status
  // ==========================================================================

  logic [1:0] slot_q;
  logic       core_ready_q;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      slot_q       <= 2'd0;
      core_ready_q <= 1'b0;
    end else begin
      slot_q       <= slot_q + 2'd1;
      core_ready_q <= 1'b1;
    end
  end

  // ==========================================================================
  // Regional clock gates
  // ==========================================================================

  // The enable flops open their gates for the edge after the one that
  // captures them, so each term has to appear a cycle before the work it
  // announces.
  logic       lookup_clock;
  logic [3:0] bank_clock;
  logic       lookup_enable_q;
  logic [3:0] bank_enable_q;
  logic       lookup_demand;
  logic       lookup_enable;
  logic [3:0] bank_enable;

  always_ff @(posedge core_clk) begin
    lookup_enable_q <= lookup_enable;
    bank_enable_q   <= bank_enable;
  end

  clock_gate u_gate_lookup (
    .clock       (core_clk),
    .enable      (lookup_enable_q),
    .test_enable (scan_en),
    .gated_clock (lookup_clock)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_gate
    clock_gate u_gate (
      .clock       (core_clk),
      .enable      (bank_enable_q[bank]),
      .test_enable (scan_en),
      .gated_clock (bank_clock[bank])
    );
  end

  // ==========================================================================
  // Intake and pending queue
  // ==========================================================================

  logic         cell_start;
  logic [9:0]   cell_group;
  logic         allocate;
  logic         cell_complete;
  logic         break_unallocated;
  logic         break_allocated;
  logic         protocol_error;
  logic         write_valid;
  logic [1:0]   write_beat;
  logic [255:0] write_data;
  logic         write_next_valid;
  logic [1:0]   write_next_beat;
  logic [6:0]   column_free [4];
  logic         commit;
  logic         intake_busy;

  crossbar_intake u_intake (
    .clock             (core_clk),
    .region_clock      (lookup_clock),
    .reset             (core_reset),
    .xbar_data         (xbar_data),
    .xbar_valid        (xbar_valid),
    .xbar_sop          (xbar_sop),
    .xbar_credit       (xbar_credit),
    .xbar_ready        (xbar_ready),
    .cell_start        (cell_start),
    .cell_group        (cell_group),
    .allocate          (allocate),
    .cell_complete     (cell_complete),
    .break_unallocated (break_unallocated),
    .break_allocated   (break_allocated),
    .protocol_error    (protocol_error),
    .write_valid       (write_valid),
    .write_beat        (write_beat),
    .write_data        (write_data),
    .write_next_valid  (write_next_valid),
    .write_next_beat   (write_next_beat),
    .column_free       (column_free),
    .cell_leaves       (commit),
    .busy              (intake_busy)
  );

  logic [3:0] pending_count;
  logic [9:0] head_group;
  logic [9:0] next_group;
  logic [7:0] head_pointer;
  logic       head_complete;
  logic [7:0] allocated_pointer;

  pending_queue u_pending (
    .clock         (lookup_clock),
    .reset         (core_reset),
    .push          (cell_start),
    .push_group    (cell_group),
    .remove_tail   (break_unallocated || break_allocated),
    .set_pointer   (allocate),
    .pointer       (allocated_pointer),
    .set_complete  (cell_complete),
    .pop           (commit),
    .count         (pending_count),
    .head_group    (head_group),
    .head_pointer  (head_pointer),
    .head_complete (head_complete),
    .next_group    (next_group)
  );

  // ==========================================================================
  // Reachability, lookup and split
  // ==========================================================================

  logic [63:0] reachable [8];
  logic        reach_busy;

  reach_matrix u_reach (
    .clock        (core_clk),
    .region_clock (lookup_clock),
    .reset        (core_reset),
    .reach_valid  (reach_valid),
    .reach_link   (reach_link),
    .reach_row    (reach_row),
    .reach_ready  (reach_ready),
    .reachable    (reachable),
    .busy         (reach_busy)
  );

  logic [7:0]  link_count [8];
  logic [7:0]  commit_pointer;
  logic [7:0]  commit_links;
  logic [3:0]  commit_copies;
  logic [63:0] sub_bitmap [8];
  logic        table_request;
  logic        table_write;
  logic [9:0]  table_group;
  logic [63:0] table_write_data;
  logic        table_grant;
  logic [63:0] table_read_data;
  logic        engine_busy;

  lookup_engine u_lookup (
    .clock            (lookup_clock),
    .reset            (core_reset),
    .queue_count      (pending_count),
    .head_group       (head_group),
    .next_group       (next_group),
    .head_pointer     (head_pointer),
    .head_complete    (head_complete),
    .push             (cell_start),
    .push_group       (cell_group),
    .remove_tail      (break_unallocated || break_allocated),
    .set_complete     (cell_complete),
    .reachable        (reachable),
    .link_count       (link_count),
    .commit           (commit),
    .commit_pointer   (commit_pointer),
    .commit_links     (commit_links),
    .commit_copies    (commit_copies),
    .sub_bitmap       (sub_bitmap),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_group      (table_group),
    .table_write_data (table_write_data),
    .table_grant      (table_grant),
    .table_read_data  (table_read_data),
    .busy             (engine_busy)
  );

  // ==========================================================================
  // Allocator and copy counts
  // ==========================================================================

  logic       cell_dropped;
  logic       avoid_valid;
  logic [1:0] avoid_column;
  logic [7:0] write_pointer;
  logic [255:0] release_cells;
  logic       decrement;
  logic [7:0] decrement_pointer;
  logic [8:0] free_cells;
  logic       allocator_busy;

  assign cell_dropped = commit && commit_copies == 4'd0;

  cell_allocator u_allocator (
    .clock                 (lookup_clock),
    .reset                 (core_reset),
    .allocate              (allocate),
    .avoid_valid           (avoid_valid),
    .avoid_column          (avoid_column),
    .allocated_pointer     (allocated_pointer),
    .write_pointer         (write_pointer),
    .decrement             (decrement),
    .release_cells         (release_cells),
    .release_drop          (cell_dropped),
    .release_drop_pointer  (commit_pointer),
    .release_break         (break_allocated),
    .column_free           (column_free),
    .free_cells            (free_cells),
    .busy                  (allocator_busy)
  );

  copy_counts u_copy_counts (
    .clock             (lookup_clock),
    .reset             (core_reset),
    .set               (commit),
    .set_pointer       (commit_pointer),
    .set_copies        (commit_copies),
    .decrement         (decrement),
    .decrement_pointer (decrement_pointer),
    .release_cells     (release_cells)
  );

  // ==========================================================================
  // Cell buffer
  // ==========================================================================

  logic [3:0]   bank_write;
  logic [3:0]   bank_read;
  logic [7:0]   bank_read_pointer [4];
  logic [3:0]   bank_valid;
  logic [255:0] bank_data [4];
  logic [3:0]   bank_pending;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign bank_write[bank] = write_valid && write_beat == 2'(bank);

    buffer_bank u_bank (
      .clock         (bank_clock[bank]),
      .reset         (core_reset),
      .write_enable  (bank_write[bank]),
      .write_pointer (write_pointer),
      .write_data    (write_data),
      .read_enable   (bank_read[bank]),
      .read_pointer  (bank_read_pointer[bank]),
      .beat_valid    (bank_valid[bank]),
      .beat_data     (bank_data[bank]),
      .pending       (bank_pending[bank])
    );
  end

  // ==========================================================================
  // Read hub
  // ==========================================================================

  logic [3:0]   fetch_valid;
  logic [7:0]   fetch_pointer [4];
  logic [3:0]   fetch_discard;
  logic [3:0]   fetch_accept;

  // The partition keeps the link of its own fetch, so the hub needs only the pointer
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]   fetch_link;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]   beat_valid;
  logic [255:0] beat_data [4];
  logic         commit_read;
  logic         hub_busy;

  read_hub u_hub (
    .clock             (core_clk),
    .region_clock      (lookup_clock),
    .reset             (core_reset),
    .slot              (slot_q),
    .fetch_valid       (fetch_valid),
    .fetch_pointer     (fetch_pointer),
    .fetch_discard     (fetch_discard),
    .fetch_accept      (fetch_accept),
    .read_enable       (bank_read),
    .read_pointer      (bank_read_pointer),
    .commit_read       (commit_read),
    .avoid_valid       (avoid_valid),
    .avoid_column      (avoid_column),
    .decrement         (decrement),
    .decrement_pointer (decrement_pointer),
    .bank_valid        (bank_valid),
    .bank_data         (bank_data),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .busy              (hub_busy)
  );

  // ==========================================================================
  // Descriptor queues
  // ==========================================================================

  logic [3:0]  desc_wake;
  logic [3:0]  desc_valid;
  logic [3:0]  desc_link;
  logic [7:0]  desc_pointer [4];
  logic [63:0] desc_bitmap [4];
  logic [1:0]  desc_credit [4];
  logic [3:0]  queue_busy;

  for (genvar partition = 0; partition < 4; partition++) begin : g_queue
    descriptor_queue u_queue (
      .clock          (core_clk),
      .region_clock   (lookup_clock),
      .reset          (core_reset),
      .commit         (commit),
      .commit_links   (commit_links[2 * partition +: 2]),
      .commit_pointer (commit_pointer),
      .sub_bitmap     (sub_bitmap[2 * partition +: 2]),
      .link_count     (link_count[2 * partition +: 2]),
      .desc_wake      (desc_wake[partition]),
      .desc_valid     (desc_valid[partition]),
      .desc_link      (desc_link[partition]),
      .desc_pointer   (desc_pointer[partition]),
      .desc_bitmap    (desc_bitmap[partition]),
      .desc_credit    (desc_credit[partition]),
      .busy           (queue_busy[partition])
    );
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data;
  logic        access_done;
  logic [31:0] access_read_data;
  logic        register_busy;
  logic        register_wake;

  register_port u_register_port (
    .mgmt_clock        (mgmt_clk),
    .mgmt_reset        (mgmt_reset),
    .core_clock        (core_clk),
    .region_clock      (lookup_clock),
    .core_reset        (core_reset),
    .mgmt_req          (mgmt_req),
    .mgmt_write        (mgmt_write),
    .mgmt_addr         (mgmt_addr),
    .mgmt_wdata        (mgmt_wdata),
    .mgmt_ack          (mgmt_ack),
    .mgmt_rdata        (mgmt_rdata),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .busy              (register_busy),
    .wake              (register_wake)
  );

  register_map u_register_map (
    .clock             (lookup_clock),
    .reset             (core_reset),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .table_request     (table_request),
    .table_write       (table_write),
    .table_group       (table_group),
    .table_write_data  (table_write_data),
    .table_grant       (table_grant),
    .table_read_data   (table_read_data),
    .reachable         (reachable),
    .free_cells        (free_cells),
    .pending_cells     (pending_count),
    .cell_in           (cell_complete),
    .cell_dropped      (cell_dropped),
    .protocol_error    (protocol_error),
    .copies_written    (commit),
    .copies            (commit_copies)
  );

  // ==========================================================================
  // Gate enables
  // ==========================================================================

  logic [3:0] credit_raw;

  for (genvar partition = 0; partition < 4; partition++) begin : g_credit
    assign credit_raw[partition] = |desc_credit[partition];
  end

  assign lookup_demand = intake_busy || reach_busy || engine_busy || allocator_busy
                      || hub_busy || (|queue_busy) || register_busy;

  // Transfers that are not announced a cycle ahead land in ungated edge
  // registers, and their raw inputs open the gate for the edge that follows.
  // A synchronized register request is a held level and is served one edge
  // after the gate opens.
  assign lookup_enable = core_reset || lookup_demand || xbar_valid || reach_valid
                      || (|fetch_valid) || (|credit_raw) || register_wake;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_enable
    logic read_ahead;

    if (bank == 0) begin : g_first
      assign read_ahead = commit_read;
    end else begin : g_later
      assign read_ahead = bank_read[bank - 1];
    end

    assign bank_enable[bank] = core_reset || read_ahead || bank_read[bank] || bank_pending[bank]
                            || (write_next_valid && write_next_beat == 2'(bank));
  end

  // ==========================================================================
  // Port groups
  // ==========================================================================

  port_group u_port_group0 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .pg_clk        (pg_clk0),
    .pg_rst_n      (pg_rst_n0),
    .core_ready    (core_ready_q),
    .desc_wake     (desc_wake[0]),
    .desc_valid    (desc_valid[0]),
    .desc_link     (desc_link[0]),
    .desc_pointer  (desc_pointer[0]),
    .desc_bitmap   (desc_bitmap[0]),
    .desc_credit   (desc_credit[0]),
    .fetch_valid   (fetch_valid[0]),
    .fetch_link    (fetch_link[0]),
    .fetch_pointer (fetch_pointer[0]),
    .fetch_discard (fetch_discard[0]),
    .fetch_accept  (fetch_accept[0]),
    .beat_valid    (beat_valid[0]),
    .beat_data     (beat_data[0]),
    .link0_data    (link0_data),
    .link0_valid   (link0_valid),
    .link0_sop     (link0_sop),
    .link0_ready   (link0_ready),
    .link0_credit  (link0_credit),
    .link1_data    (link1_data),
    .link1_valid   (link1_valid),
    .link1_sop     (link1_sop),
    .link1_ready   (link1_ready),
    .link1_credit  (link1_credit),
    .scan_en       (scan_en),
    .scan_in       (scan_in[10 +: 10]),
    .scan_out      (scan_out[10 +: 10])
  );

  port_group u_port_group1 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .pg_clk        (pg_clk1),
    .pg_rst_n      (pg_rst_n1),
    .core_ready    (core_ready_q),
    .desc_wake     (desc_wake[1]),
    .desc_valid    (desc_valid[1]),
    .desc_link     (desc_link[1]),
    .desc_pointer  (desc_pointer[1]),
    .desc_bitmap   (desc_bitmap[1]),
    .desc_credit   (desc_credit[1]),
    .fetch_valid   (fetch_valid[1]),
    .fetch_link    (fetch_link[1]),
    .fetch_pointer (fetch_pointer[1]),
    .fetch_discard (fetch_discard[1]),
    .fetch_accept  (fetch_accept[1]),
    .beat_valid    (beat_valid[1]),
    .beat_data     (beat_data[1]),
    .link0_data    (link2_data),
    .link0_valid   (link2_valid),
    .link0_sop     (link2_sop),
    .link0_ready   (link2_ready),
    .link0_credit  (link2_credit),
    .link1_data    (link3_data),
    .link1_valid   (link3_valid),
    .link1_sop     (link3_sop),
    .link1_ready   (link3_ready),
    .link1_credit  (link3_credit),
    .scan_en       (scan_en),
    .scan_in       (scan_in[20 +: 10]),
    .scan_out      (scan_out[20 +: 10])
  );

  port_group u_port_group2 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .pg_clk        (pg_clk2),
    .pg_rst_n      (pg_rst_n2),
    .core_ready    (core_ready_q),
    .desc_wake     (desc_wake[2]),
    .desc_valid    (desc_valid[2]),
    .desc_link     (desc_link[2]),
    .desc_pointer  (desc_pointer[2]),
    .desc_bitmap   (desc_bitmap[2]),
    .desc_credit   (desc_credit[2]),
    .fetch_valid   (fetch_valid[2]),
    .fetch_link    (fetch_link[2]),
    .fetch_pointer (fetch_pointer[2]),
    .fetch_discard (fetch_discard[2]),
    .fetch_accept  (fetch_accept[2]),
    .beat_valid    (beat_valid[2]),
    .beat_data     (beat_data[2]),
    .link0_data    (link4_data),
    .link0_valid   (link4_valid),
    .link0_sop     (link4_sop),
    .link0_ready   (link4_ready),
    .link0_credit  (link4_credit),
    .link1_data    (link5_data),
    .link1_valid   (link5_valid),
    .link1_sop     (link5_sop),
    .link1_ready   (link5_ready),
    .link1_credit  (link5_credit),
    .scan_en       (scan_en),
    .scan_in       (scan_in[30 +: 10]),
    .scan_out      (scan_out[30 +: 10])
  );

  port_group u_port_group3 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .pg_clk        (pg_clk3),
    .pg_rst_n      (pg_rst_n3),
    .core_ready    (core_ready_q),
    .desc_wake     (desc_wake[3]),
    .desc_valid    (desc_valid[3]),
    .desc_link     (desc_link[3]),
    .desc_pointer  (desc_pointer[3]),
    .desc_bitmap   (desc_bitmap[3]),
    .desc_credit   (desc_credit[3]),
    .fetch_valid   (fetch_valid[3]),
    .fetch_link    (fetch_link[3]),
    .fetch_pointer (fetch_pointer[3]),
    .fetch_discard (fetch_discard[3]),
    .fetch_accept  (fetch_accept[3]),
    .beat_valid    (beat_valid[3]),
    .beat_data     (beat_data[3]),
    .link0_data    (link6_data),
    .link0_valid   (link6_valid),
    .link0_sop     (link6_sop),
    .link0_ready   (link6_ready),
    .link0_credit  (link6_credit),
    .link1_data    (link7_data),
    .link1_valid   (link7_valid),
    .link1_sop     (link7_sop),
    .link1_ready   (link7_ready),
    .link1_credit  (link7_credit),
    .scan_en       (scan_en),
    .scan_in       (scan_in[40 +: 10]),
    .scan_out      (scan_out[40 +: 10])
  );

  assign scan_out[9:0] = 10'd0;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Beats written per cell, cleared when the cell is allocated again. Only
  // the assertion below reads it, so synthesis removes it.
  logic [3:0] written_q [256];
  logic       allocated_q;

  always_ff @(posedge core_clk) begin
    allocated_q <= allocate && !core_reset;
    for (int entry = 0; entry < 256; entry++) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (core_reset || (allocated_q && write_pointer == 8'(entry))) begin
          written_q[entry][bank] <= 1'b0;
        end
        if (bank_write[bank] && write_pointer == 8'(entry)) begin
          written_q[entry][bank] <= 1'b1;
        end
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_check
    assert property (@(posedge core_clk) disable iff (core_reset)
                     bank_read[bank] |-> written_q[bank_read_pointer[bank]][bank])
      else $error("beat read before it was written");

    assert property (@(posedge core_clk) disable iff (core_reset)
                     (bank_write[bank] || bank_read[bank] || bank_pending[bank]) |-> bank_enable_q[bank])
      else $error("buffer bank used while its gate is closed");
  end

  assert property (@(posedge core_clk) disable iff (core_reset)
                   lookup_demand |-> lookup_enable_q)
    else $error("lookup region busy while its gate is closed");

endmodule
