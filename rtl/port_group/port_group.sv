// ============================================================================
// port_group.sv
// Port-group partition serving two links
// ============================================================================

module port_group #(
  parameter int FIFO_DEPTH = 11
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         pg_clk,
  input  logic         pg_rst_n,

  input  logic         core_ready,
  input  logic         desc_wake,
  input  logic         desc_valid,
  input  logic         desc_link,
  input  logic [7:0]   desc_pointer,
  input  logic [63:0]  desc_bitmap,
  output logic [1:0]   desc_credit,

  output logic         fetch_valid,
  output logic         fetch_link,
  output logic [7:0]   fetch_pointer,
  output logic         fetch_discard,
  input  logic         fetch_accept,
  input  logic         beat_valid,
  input  logic [255:0] beat_data,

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

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]   scan_out
);

  localparam int COUNT_WIDTH = $clog2(FIFO_DEPTH + 1);

  logic                        core_reset_n;
  logic                        core_reset;
  logic                        pg_reset_n;
  logic                        pg_reset;
  logic                        core_path_reset;
  logic                        pg_path_reset;
  logic                        busy_q;
  logic                        busy_next;
  logic                        gate_enable;
  logic                        core_gated_clk;

  logic [1:0]                  prefetch_push;
  logic [1:0]                  prefetch_pop;
  logic [1:0]                  head_valid;
  logic [1:0][7:0]             head_pointer;
  logic [1:0][63:0]            head_bitmap;
  logic [1:0]                  prefetch_busy;
  logic                        grant;
  logic                        grant_link;
  logic                        grant_discard;
  logic                        scheduler_busy;
  logic [63:0]                 fetch_bitmap;
  logic                        accepted;
  logic [1:0]                  write_valid;
  logic [256:0]                write_data;
  logic [1:0]                  beat_done;
  logic                        receive_busy;
  logic [1:0][COUNT_WIDTH-1:0] fill;

  logic [1:0]                  fifo_read;
  logic [1:0]                  fifo_not_empty;
  logic [1:0][256:0]           fifo_data;
  logic [1:0]                  credit_available;
  logic [1:0]                  credit_spend;
  logic [1:0]                  link_credit;
  logic [1:0][127:0]           link_data;
  logic [1:0]                  link_valid;
  logic [1:0]                  link_sop;
  logic [1:0]                  link_ready;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  reset_synchronizer u_core_reset_sync (
    .clock         (core_clk),
    .async_reset_n (core_rst_n),
    .reset_n       (core_reset_n)
  );

  reset_synchronizer u_pg_reset_sync (
    .clock         (pg_clk),
    .async_reset_n (pg_rst_n),
    .reset_n       (pg_reset_n)
  );

  assign core_reset = ~core_reset_n;
  assign pg_reset   = ~pg_reset_n;

  port_group_path_reset u_path_reset (
    .core_clock      (core_clk),
    .core_reset      (core_reset),
    .pg_clock        (pg_clk),
    .pg_reset        (pg_reset),
    .core_path_reset (core_path_reset),
    .pg_path_reset   (pg_path_reset)
  );

  // ---------------------------------------------------------------------------
  // Regional clock gate
  // ---------------------------------------------------------------------------
  // busy_q covers every state that needs the next edge. A descriptor in
  // flight counts here too, because desc_wake may drop with desc_valid.
  assign busy_next = desc_valid
                   | (prefetch_busy != 2'b00)
                   | fetch_valid
                   | receive_busy
                   | scheduler_busy;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      busy_q <= 1'b1;
    end else begin
      busy_q <= busy_next;
    end
  end

  assign gate_enable = core_reset | core_path_reset | desc_wake | busy_q;

  clock_gate u_core_clock_gate (
    .clock       (core_clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clock (core_gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Descriptor prefetch
  // ---------------------------------------------------------------------------
  for (genvar link = 0; link < 2; link++) begin : g_prefetch
    assign prefetch_push[link] = desc_valid & (desc_link == 1'(link));
    assign prefetch_pop[link]  = grant & (grant_link == 1'(link));

    port_group_prefetch u_prefetch (
      .clock        (core_gated_clk),
      .reset        (core_reset),
      .core_ready   (core_ready),
      .push         (prefetch_push[link]),
      .push_pointer (desc_pointer),
      .push_bitmap  (desc_bitmap),
      .pop          (prefetch_pop[link]),
      .head_valid   (head_valid[link]),
      .head_pointer (head_pointer[link]),
      .head_bitmap  (head_bitmap[link]),
      .busy         (prefetch_busy[link]),
      .credit       (desc_credit[link])
    );
  end

  // ---------------------------------------------------------------------------
  // Scheduler and fetch port
  // ---------------------------------------------------------------------------
  port_group_scheduler #(
    .FIFO_DEPTH  (FIFO_DEPTH),
    .COUNT_WIDTH (COUNT_WIDTH)
  ) u_scheduler (
    .clock         (core_gated_clk),
    .reset         (core_reset),
    .path_reset    (core_path_reset),
    .head_valid    (head_valid),
    .fetch_busy    (fetch_valid),
    .fill          (fill),
    .beat_done     (beat_done),
    .grant         (grant),
    .grant_link    (grant_link),
    .grant_discard (grant_discard),
    .busy          (scheduler_busy)
  );

  port_group_fetch_port u_fetch_port (
    .clock         (core_gated_clk),
    .reset         (core_reset),
    .grant         (grant),
    .grant_link    (grant_link),
    .grant_discard (grant_discard),
    .head_pointer  (head_pointer),
    .head_bitmap   (head_bitmap),
    .fetch_accept  (fetch_accept),
    .fetch_valid   (fetch_valid),
    .fetch_link    (fetch_link),
    .fetch_pointer (fetch_pointer),
    .fetch_discard (fetch_discard),
    .fetch_bitmap  (fetch_bitmap),
    .accepted      (accepted)
  );

  // ---------------------------------------------------------------------------
  // Beat receive and header rewrite
  // ---------------------------------------------------------------------------
  port_group_beat_receive u_beat_receive (
    .clock           (core_gated_clk),
    .reset           (core_reset),
    .path_reset      (core_path_reset),
    .accepted        (accepted),
    .accepted_link   (fetch_link),
    .accepted_bitmap (fetch_bitmap),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .write_valid     (write_valid),
    .write_data      (write_data),
    .beat_done       (beat_done),
    .busy            (receive_busy)
  );

  // ---------------------------------------------------------------------------
  // Link paths
  // ---------------------------------------------------------------------------
  assign link_credit[0] = link0_credit;
  assign link_credit[1] = link1_credit;

  for (genvar link = 0; link < 2; link++) begin : g_link
    port_group_crossing_fifo #(
      .DEPTH       (FIFO_DEPTH),
      .WIDTH       (257),
      .COUNT_WIDTH (COUNT_WIDTH)
    ) u_fifo (
      .write_clock (core_gated_clk),
      .write_reset (core_path_reset),
      .write_valid (write_valid[link]),
      .write_data  (write_data),
      .fill        (fill[link]),
      .read_clock  (pg_clk),
      .read_reset  (pg_path_reset),
      .read_valid  (fifo_read[link]),
      .not_empty   (fifo_not_empty[link]),
      .read_data   (fifo_data[link])
    );

    port_group_link_transmit u_transmit (
      .clock            (pg_clk),
      .reset            (pg_path_reset),
      .fifo_not_empty   (fifo_not_empty[link]),
      .fifo_data        (fifo_data[link]),
      .fifo_read        (fifo_read[link]),
      .credit_available (credit_available[link]),
      .credit_spend     (credit_spend[link]),
      .link_data        (link_data[link]),
      .link_valid       (link_valid[link]),
      .link_sop         (link_sop[link]),
      .link_ready       (link_ready[link])
    );

    port_group_link_credit u_credit (
      .clock        (pg_clk),
      .reset        (pg_reset),
      .credit_pulse (link_credit[link]),
      .spend        (credit_spend[link]),
      .available    (credit_available[link])
    );
  end

  assign link0_data  = link_data[0];
  assign link0_valid = link_valid[0];
  assign link0_sop   = link_sop[0];
  assign link0_ready = link_ready[0];
  assign link1_data  = link_data[1];
  assign link1_valid = link_valid[1];
  assign link1_sop   = link_sop[1];
  assign link1_ready = link_ready[1];

  // Stitched after placement
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  no_transfer_while_gated : assert property (@(posedge core_clk) disable iff (core_reset)
    (desc_valid || fetch_accept || beat_valid) |-> gate_enable);

endmodule
