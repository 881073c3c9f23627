// ============================================================================
// buffer_probe_tb.sv
// Buffer cells probed beside a growing held set
// ============================================================================

`timescale 1ns/1ps

module buffer_probe_tb;

  import bulwark_model::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int      NORMAL    = 0;
  localparam int      CREDITS   = 8;
  localparam int      CELLS     = 256;
  localparam realtime FOREVER   = 1.0e12;

  // Held cells wait on links 0 and 2, whose partners return no credits, and
  // the probes go through link 1. A held link takes at most this many cells,
  // which stays below its descriptor queue of 128 entries.
  localparam int      HELD_LINKS [2] = '{0, 2};
  localparam int      PROBE_LINK     = 1;
  localparam int      HELD_PER_LINK  = 100;
  localparam int      PRIME          = 24;

  // The sweep ends while the crossbar still gets credits for a probe.
  localparam int      FREE_LEAST     = 40;

  localparam logic [15:0] CELLS_IN        = 16'h0900;
  localparam logic [15:0] CELLS_DROPPED   = 16'h0901;
  localparam logic [15:0] PROTOCOL_ERRORS = 16'h0902;
  localparam logic [15:0] COPIES_OUT      = 16'h0903;
  localparam logic [15:0] STATUS          = 16'h0911;

  localparam real PG_PERIOD    = 1.28;
  localparam real PG_PHASE [4] = '{0.11, 0.37, 0.59, 0.83};

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic         core_clk   = 0;
  logic         core_rst_n = 0;
  logic [3:0]   pg_clk     = '0;
  logic [3:0]   pg_rst_n   = '0;
  logic         mgmt_clk   = 0;
  logic         mgmt_rst_n = 0;

  logic [255:0] xbar_data;
  logic         xbar_valid;
  logic         xbar_sop;
  logic         xbar_credit;
  logic         xbar_ready;

  logic [127:0] link_data   [8];
  logic [7:0]   link_valid;
  logic [7:0]   link_sop;
  logic [7:0]   link_ready;
  logic [7:0]   link_credit;

  logic         reach_valid;
  logic [2:0]   reach_link;
  logic [63:0]  reach_row;
  logic         reach_ready;

  logic         mgmt_req;
  logic         mgmt_write;
  logic [15:0]  mgmt_addr;
  logic [31:0]  mgmt_wdata;
  logic         mgmt_ack;
  logic [31:0]  mgmt_rdata;

  logic         scan_en = 0;
  logic [49:0]  scan_in = '0;
  logic [49:0]  scan_out;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  real          period_ns    = 1.0;
  logic         checking     = 0;
  logic [7:0]   stall        = '0;
  logic [7:0]   early        = '0;
  int           unspent [8];
  longint       core_cycles  = 0;
  int unsigned  next_tag     = 32'h0000_1000;
  string        step         = "power-up";

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    realtime edge_time;
    #0;
    edge_time = 0.5 * period_ns;
    forever begin
      #(edge_time - $realtime);
      core_clk = ~core_clk;
      edge_time += 0.5 * period_ns;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_pg_clock
    initial begin
      realtime edge_time;
      #0;
      edge_time = PG_PHASE[p] * period_ns;
      forever begin
        #(edge_time - $realtime);
        pg_clk[p] = ~pg_clk[p];
        edge_time += 0.5 * PG_PERIOD * period_ns;
      end
    end
  end

  initial begin
    realtime edge_time;
    #0;
    edge_time = 2.3 * period_ns;
    forever begin
      #(edge_time - $realtime);
      mgmt_clk = ~mgmt_clk;
      edge_time += 5.0 * period_ns;
    end
  end

  always @(posedge core_clk) begin
    core_cycles++;
    if (core_cycles % 128 == 0) begin
      string unused;
      void'(model.sweep($realtime, unused));
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  bulwark_fe dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .pg_clk0     (pg_clk[0]),
    .pg_clk1     (pg_clk[1]),
    .pg_clk2     (pg_clk[2]),
    .pg_clk3     (pg_clk[3]),
    .pg_rst_n0   (pg_rst_n[0]),
    .pg_rst_n1   (pg_rst_n[1]),
    .pg_rst_n2   (pg_rst_n[2]),
    .pg_rst_n3   (pg_rst_n[3]),
    .mgmt_clk    (mgmt_clk),
    .mgmt_rst_n  (mgmt_rst_n),
    .xbar_data   (xbar_data),
    .xbar_valid  (xbar_valid),
    .xbar_sop    (xbar_sop),
    .xbar_credit (xbar_credit),
    .xbar_ready  (xbar_ready),
    .link0_data  (link_data[0]),
    .link0_valid (link_valid[0]),
    .link0_sop   (link_sop[0]),
    .link0_ready (link_ready[0]),
    .link0_credit(link_credit[0]),
    .link1_data  (link_data[1]),
    .link1_valid (link_valid[1]),
    .link1_sop   (link_sop[1]),
    .link1_ready (link_ready[1]),
    .link1_credit(link_credit[1]),
    .link2_data  (link_data[2]),
    .link2_valid (link_valid[2]),
    .link2_sop   (link_sop[2]),
    .link2_ready (link_ready[2]),
    .link2_credit(link_credit[2]),
    .link3_data  (link_data[3]),
    .link3_valid (link_valid[3]),
    .link3_sop   (link_sop[3]),
    .link3_ready (link_ready[3]),
    .link3_credit(link_credit[3]),
    .link4_data  (link_data[4]),
    .link4_valid (link_valid[4]),
    .link4_sop   (link_sop[4]),
    .link4_ready (link_ready[4]),
    .link4_credit(link_credit[4]),
    .link5_data  (link_data[5]),
    .link5_valid (link_valid[5]),
    .link5_sop   (link_sop[5]),
    .link5_ready (link_ready[5]),
    .link5_credit(link_credit[5]),
    .link6_data  (link_data[6]),
    .link6_valid (link_valid[6]),
    .link6_sop   (link_sop[6]),
    .link6_ready (link_ready[6]),
    .link6_credit(link_credit[6]),
    .link7_data  (link_data[7]),
    .link7_valid (link_valid[7]),
    .link7_sop   (link_sop[7]),
    .link7_ready (link_ready[7]),
    .link7_credit(link_credit[7]),
    .reach_valid (reach_valid),
    .reach_link  (reach_link),
    .reach_row   (reach_row),
    .reach_ready (reach_ready),
    .mgmt_req    (mgmt_req),
    .mgmt_write  (mgmt_write),
    .mgmt_addr   (mgmt_addr),
    .mgmt_wdata  (mgmt_wdata),
    .mgmt_ack    (mgmt_ack),
    .mgmt_rdata  (mgmt_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Drivers and partners
  // ==========================================================================

  crossbar_driver u_crossbar (
    .clock    (core_clk),
    .reset_n  (core_rst_n),
    .checking (checking),
    .ready    (xbar_ready),
    .credit   (xbar_credit),
    .data     (xbar_data),
    .valid    (xbar_valid),
    .sop      (xbar_sop)
  );

  reach_driver u_reach (
    .clock (core_clk),
    .ready (reach_ready),
    .valid (reach_valid),
    .link  (reach_link),
    .row   (reach_row)
  );

  register_master u_master (
    .clock    (mgmt_clk),
    .reset_n      (mgmt_rst_n),
    .checking     (checking),
    .target_ready (xbar_ready && core_rst_n),
    .req      (mgmt_req),
    .write    (mgmt_write),
    .addr     (mgmt_addr),
    .wdata    (mgmt_wdata),
    .ack      (mgmt_ack),
    .rdata    (mgmt_rdata)
  );

  for (genvar l = 0; l < 8; l++) begin : g_link
    link_partner u_partner (
      .link     (l),
      .clock    (pg_clk[l / 2]),
      .reset_n  (pg_rst_n[l / 2]),
      .checking (checking),
      .stall    (stall[l]),
      .early    (early[l]),
      .data     (link_data[l]),
      .valid    (link_valid[l]),
      .sop      (link_sop[l]),
      .ready    (link_ready[l]),
      .credit   (link_credit[l]),
      .unspent  (unspent[l])
    );
  end

  // ==========================================================================
  // Reset, registers and traffic
  // ==========================================================================

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_until_ready(string where);
    int waited;
    waited = 0;
    while (!(xbar_ready && reach_ready && (&link_ready) && u_crossbar.credits == CREDITS && u_reach.settled())) begin
      @(posedge core_clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("%s: slice not ready (xbar_ready %b, reach_ready %b, link_ready %b)",
                       where, xbar_ready, reach_ready, link_ready));
      end
    end
    core_wait(8);
  endtask

  task automatic power_up();
    core_rst_n = 0;
    pg_rst_n   = '0;
    mgmt_rst_n = 0;
    #(40.0 * period_ns);
    checking = 1;
    #(20.0 * period_ns);
    mgmt_rst_n = 1;
    #(3.3 * period_ns);
    core_rst_n = 1;
    #(1.7 * period_ns);
    pg_rst_n = 4'hF;
    wait_until_ready("power-up");
  endtask

  task automatic register_read(logic [15:0] address, output logic [31:0] value);
    bit completed;
    u_master.access(0, address, '0, value, completed);
    if (!completed) begin
      fail($sformatf("read of %04x cut short", address));
    end
  endtask

  task automatic register_write(logic [15:0] address, logic [31:0] value);
    logic [31:0] unused;
    bit          completed;
    u_master.access(1, address, value, unused, completed);
    if (!completed) begin
      fail($sformatf("write of %04x cut short", address));
    end
  endtask

  task automatic group_write(int group, bitmap_t value);
    group_entry entry;
    register_write(16'(2 * group), value[31:0]);
    entry = model.group_write(group, value, $realtime, FOREVER);
    register_write(16'(2 * group + 1), value[63:32]);
    entry.certain = u_master.ack_time;
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %04x reads %08x, expected %08x", what, address, value, expected));
    end
  endtask

  task automatic read_free(output int free, input string where);
    logic [31:0] value;
    register_read(STATUS, value);
    if (value[19:16] != 4'd0) begin
      fail($sformatf("%s: STATUS reads %08x with the pending queue not empty", where, value));
    end
    free = int'(value[8:0]);
  endtask

  // Destinations 8l to 8l+7 reach link l alone
  task automatic set_matrix();
    for (int l = 0; l < LINKS; l++) begin
      bitmap_t row;
      row = '0;
      row[8*l +: 8] = '1;
      u_reach.set_row(l, row);
    end
    while (!u_reach.settled()) begin
      @(posedge core_clk);
    end
    core_wait(8);
  endtask

  function automatic cell_record make_cell(int group);
    cell_t data;
    for (int i = 0; i < 32; i++) begin
      data[32*i +: 32] = $urandom;
    end
    data[8*GROUP_BYTE +: 16] = {6'($urandom), 10'(group)};
    data[8*TAG_BYTE +: 32]   = next_tag;
    next_tag++;
    return model.make_cell(next_tag - 1, data);
  endfunction

  task automatic send(int group);
    u_crossbar.send(make_cell(group), NORMAL);
  endtask

  // Waits until the crossbar has sent every queued cell and the slice has
  // returned its credit, so that the cell is split
  task automatic wait_taken(string where);
    int waited;
    waited = 0;
    while (!u_crossbar.idle() || u_crossbar.credits != CREDITS) begin
      @(posedge core_clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("%s: crossbar still holds %0d cells with %0d credits", where, u_crossbar.waiting(), u_crossbar.credits));
      end
    end
  endtask

  // Waits until only the held cells are incomplete
  task automatic wait_complete(int held, string where);
    string first_missing;
    int    waited;
    int    left;
    waited = 0;
    forever begin
      left = model.sweep($realtime, first_missing);
      if (left == held) begin
        break;
      end
      core_wait(4);
      waited += 4;
      if (waited > 4000) begin
        fail($sformatf("%s: %0d cells incomplete, %0d held, first: %s", where, left, held, first_missing));
      end
    end
  endtask

  task automatic drain(string where);
    wait_taken(where);
    wait_complete(0, where);
    core_wait(200);
    if (u_crossbar.credits != CREDITS) begin
      fail($sformatf("%s: crossbar holds %0d credits when idle", where, u_crossbar.credits));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // The allocator takes the first free cell of a column, so a probe sent
  // after each new held cell lands on the cell that the next allocation
  // would take, and the sweep probes the cells in allocation order beside a
  // held set that grows by one, down to FREE_LEAST free cells. A probe's
  // cell must be free again once its copy is out, so the free count falls by
  // exactly one a step.
  initial begin
    int group_of [LINKS];
    int    base;
    int    free;
    int    pending;
    int    held_on [2];
    int    probes;
    string unused;

    #0;
    power_up();
    set_matrix();
    for (int l = 0; l < LINKS; l++) begin
      bitmap_t value;
      group_of[l] = 64 + l;
      value       = '0;
      value[8*l]  = 1'b1;
      group_write(group_of[l], value);
    end

    // Both held links spend their partners' first credits and fill their
    // crossing FIFOs, after which they fetch nothing more.
    step = "priming the held links";
    foreach (HELD_LINKS[k]) begin
      stall[HELD_LINKS[k]] = 1;
    end
    foreach (HELD_LINKS[k]) begin
      for (int i = 0; i < PRIME; i++) begin
        send(group_of[HELD_LINKS[k]]);
      end
    end
    wait_taken("priming");
    core_wait(600);
    read_free(base, "after priming");
    pending = model.sweep($realtime, unused);
    held_on = '{0, 0};

    step   = "probe sweep";
    probes = 0;
    free   = base;
    while (free > FREE_LEAST) begin
      int k;
      k = held_on[0] < HELD_PER_LINK ? 0 : 1;
      if (held_on[k] >= HELD_PER_LINK) begin
        break;
      end
      send(group_of[HELD_LINKS[k]]);
      wait_taken("held cell");
      held_on[k]++;
      pending++;

      send(group_of[PROBE_LINK]);
      wait_taken("probe");
      wait_complete(pending, "probe");
      core_wait(8);
      probes++;

      read_free(free, $sformatf("probe %0d", probes));
      if (free != base - probes) begin
        fail($sformatf("probe %0d: STATUS reads %0d free cells, expected %0d",
                       probes, free, base - probes));
      end
    end

    step  = "drain";
    stall = '0;
    drain("probe sweep");
    read_free(free, "idle");
    if (free != CELLS) begin
      fail($sformatf("idle: STATUS reads %0d free cells, expected %0d", free, CELLS));
    end
    expect_register(CELLS_IN, 32'(model.cells_in), "CELLS_IN");
    expect_register(PROTOCOL_ERRORS, 32'(model.protocol_errors), "PROTOCOL_ERRORS");
    $display("%0d probes from %0d free cells, %0d cells accepted, %0d copies delivered",
             probes, base, model.cells_total, model.copies_total);
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(200000.0 * period_ns);
    fail($sformatf("watchdog: stuck at %s after %0d core cycles", step, core_cycles));
  end

endmodule
