// ============================================================================
// bulwark_fe_tb.sv
// Self-checking top-level testbench of the slice
// ============================================================================

`timescale 1ns/1ps

module bulwark_fe_tb;

  import bulwark_model::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int      NORMAL      = 0;
  localparam int      SOP_INSIDE  = 1;
  localparam int      GAP         = 2;
  localparam int      STRAY       = 3;
  localparam int      FORCED      = 4;

  localparam int      CREDITS     = 8;
  localparam int      ROOM        = 8;
  localparam int      CELLS       = 256;
  localparam int      AUDIT_GROUP = 1021;
  localparam realtime FOREVER     = 1.0e12;

  // Every regional gate of the RTL closes within 2 core cycles of the last
  // transfer at a port, so 50 cycles leave a wide margin.
  localparam int      GATE_SETTLE = 50;

  localparam logic [15:0] REACH_BASE      = 16'h0800;
  localparam logic [15:0] CELLS_IN        = 16'h0900;
  localparam logic [15:0] CELLS_DROPPED   = 16'h0901;
  localparam logic [15:0] PROTOCOL_ERRORS = 16'h0902;
  localparam logic [15:0] COPIES_OUT      = 16'h0903;
  localparam logic [15:0] CONTROL         = 16'h0910;
  localparam logic [15:0] STATUS          = 16'h0911;

  // Every pg_clk runs at exactly 1.28 ns, because the power check takes the
  // workload's activity at the nominal rates. Distinct phases keep the
  // crossings from seeing one fixed alignment.
  localparam real PG_PERIOD    = 1.28;
  localparam real PG_PHASE [4] = '{0.11, 0.37, 0.59, 0.83};

  // Clock edges from a reset release to the rise of each ready output
  localparam int CORE_READY_EDGES  = 3;
  localparam int CORE_PATH_EDGES   = 6;
  localparam int PG_RESET_EDGES    = 2;
  localparam int PG_PATH_EDGES     = 3;
  localparam int LINK_READY_EDGES  = 3;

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

  string        test_name    = "workload";
  real          period_ns    = 1.0;
  logic         checking     = 0;
  logic [7:0]   stall        = '0;
  logic [7:0]   early        = '0;
  int           unspent [8];
  longint       core_cycles  = 0;
  longint       pg_edges [4] = '{0, 0, 0, 0};
  int unsigned  next_tag     = 32'h0000_1000;
  logic [63:0]  cells_in_ring [64];
  string        step         = "power-up";
  bit           verbose      = 0;

  // ==========================================================================
  // Options and progress
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose = $test$plusargs("verbose");
  end

  function automatic void note(string text);
    step = text;
    if (verbose) begin
      $display("%0.3f ns, cycle %0d: %s (%0d cells accepted)", $realtime, core_cycles, text, model.cells_total);
    end
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Each generator waits one delta so that the period from the plusarg is
  // read first.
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

  for (genvar p = 0; p < 4; p++) begin : g_pg_count
    always @(posedge pg_clk[p]) begin
      pg_edges[p]++;
    end
  end

  // Cycle count, accepted-cell history, retirement of finished cells
  always @(posedge core_clk) begin
    core_cycles++;
    cells_in_ring[6'(core_cycles)] = model.cells_in;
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
  // Reset and set-up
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
        fail($sformatf("%s: slice not ready (xbar_ready %b, reach_ready %b, link_ready %b, crossbar credits %0d)",
                       where, xbar_ready, reach_ready, link_ready, u_crossbar.credits));
      end
    end
    core_wait(8);
  endtask

  // --------------------------------------------------------------------------
  // Reset release timing
  // --------------------------------------------------------------------------

  localparam int XBAR  = 8;
  localparam int REACH = 9;

  function automatic logic ready_of(int which);
    case (which)
      XBAR:    return xbar_ready;
      REACH:   return reach_ready;
      default: return link_ready[which];
    endcase
  endfunction

  function automatic string ready_name(int which);
    case (which)
      XBAR:    return "xbar_ready";
      REACH:   return "reach_ready";
      default: return $sformatf("link%0d_ready", which);
    endcase
  endfunction

  function automatic longint edges_of(int clock_index);
    return clock_index < 0 ? core_cycles : pg_edges[clock_index];
  endfunction

  longint      core_check_start    = 0;
  string       core_check_where    = "";
  logic        core_check_go       = 0;
  longint      link_core_start [4] = '{0, 0, 0, 0};
  longint      link_pg_start [4]   = '{0, 0, 0, 0};
  logic [3:0]  link_core_side      = '0;
  logic [3:0]  link_pg_side        = '0;
  string       link_check_where [4];
  logic [3:0]  link_check_go       = '0;

  // Sampled just after each edge of the outputs' own clock (core_clk for
  // clock_index -1, else pg_clkN)
  task automatic ready_rise(int first, int second, int clock_index, longint start, int edges, string where);
    longint rose [2];
    int     which [2];
    which = '{first, second};
    rose  = '{0, 0};
    while (edges_of(clock_index) < start + edges + 2) begin
      if (clock_index < 0) begin
        @(posedge core_clk);
      end else begin
        @(posedge pg_clk[clock_index]);
      end
      #(0.05 * period_ns);
      for (int i = 0; i < 2; i++) begin
        if (rose[i] == 0 && ready_of(which[i]) === 1'b1) begin
          rose[i] = edges_of(clock_index) - start;
        end
      end
    end
    for (int i = 0; i < 2; i++) begin
      if (verbose) begin
        $display("%s: %s rose at edge %0d after the release", where, ready_name(which[i]), rose[i]);
      end
      if (rose[i] != edges) begin
        fail($sformatf("%s: %s rose at edge %0d after the release, expected %0d", where, ready_name(which[i]), rose[i], edges));
      end
    end
  endtask

  // xbar_ready and reach_ready after core_rst_n rises
  initial begin
    forever begin
      wait (core_check_go);
      core_check_go = 0;
      ready_rise(XBAR, REACH, -1, core_check_start, CORE_READY_EDGES, core_check_where);
    end
  end

  task automatic core_release_check(string where);
    core_check_start = core_cycles;
    core_check_where = where;
    core_check_go    = 1;
  endtask

  // A link's path reset ends CORE_PATH_EDGES core_clk edges after the core
  // release, or PG_PATH_EDGES core_clk edges after the pg_clk edge that ends
  // its own pg reset, whichever is later. Its ready rises LINK_READY_EDGES
  // pg_clk edges after that.
  for (genvar p = 0; p < 4; p++) begin : g_link_release
    initial begin
      longint core_at;
      forever begin
        wait (link_check_go[p]);
        link_check_go[p] = 0;
        if (link_pg_side[p]) begin
          wait (pg_edges[p] >= link_pg_start[p] + PG_RESET_EDGES);
          core_at = core_cycles;
          wait (core_cycles >= core_at + PG_PATH_EDGES);
        end
        if (link_core_side[p]) begin
          wait (core_cycles >= link_core_start[p] + CORE_PATH_EDGES);
        end
        ready_rise(2 * p, 2 * p + 1, p, pg_edges[p], LINK_READY_EDGES, link_check_where[p]);
      end
    end
  end

  // Called at the later release of the two
  task automatic link_release_check(int port_group, bit core_side, longint core_start, bit pg_side, longint pg_start,
                                    string where);
    link_core_side[port_group]   = core_side;
    link_core_start[port_group]  = core_start;
    link_pg_side[port_group]     = pg_side;
    link_pg_start[port_group]    = pg_start;
    link_check_where[port_group] = where;
    link_check_go[port_group]    = 1;
  endtask

  task automatic power_up();
    longint core_start;
    core_rst_n = 0;
    pg_rst_n   = '0;
    mgmt_rst_n = 0;
    #(40.0 * period_ns);
    checking = 1;
    #(20.0 * period_ns);
    mgmt_rst_n = 1;
    #(3.3 * period_ns);
    core_rst_n = 1;
    core_start = core_cycles;
    core_release_check("power-up");
    #(1.7 * period_ns);
    pg_rst_n   = 4'hF;
    for (int p = 0; p < 4; p++) begin
      link_release_check(p, 1, core_start, 1, pg_edges[p], "power-up");
    end
    wait_until_ready("power-up");
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================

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

  // The entry is open from the request of the high half until its
  // acknowledge, so lookups in between may see either value.
  task automatic group_write(int group, bitmap_t value);
    group_entry entry;
    register_write(16'(2 * group), value[31:0]);
    entry = model.group_write(group, value, $realtime, FOREVER);
    register_write(16'(2 * group + 1), value[63:32]);
    entry.certain = u_master.ack_time;
  endtask

  task automatic group_check(int group);
    logic [31:0] low;
    logic [31:0] high;
    register_read(16'(2 * group), low);
    register_read(16'(2 * group + 1), high);
    if ({high, low} !== model.group_value(group)) begin
      fail($sformatf("group %0d reads %016x, written %016x", group, {high, low}, model.group_value(group)));
    end
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %04x reads %08x, expected %08x", what, address, value, expected));
    end
  endtask

  task automatic expect_range(logic [15:0] address, longint low, longint high, string what);
    logic [31:0] value;
    register_read(address, value);
    if (longint'(value) < low || longint'(value) > high) begin
      fail($sformatf("%s: register %04x reads %0d, expected %0d to %0d", what, address, value, low, high));
    end
  endtask

  task automatic check_counters(string where);
    expect_register(CELLS_IN, 32'(model.cells_in), {where, " CELLS_IN"});
    expect_range(CELLS_DROPPED, model.dropped_min, model.dropped_max, {where, " CELLS_DROPPED"});
    expect_register(PROTOCOL_ERRORS, 32'(model.protocol_errors), {where, " PROTOCOL_ERRORS"});
    expect_range(COPIES_OUT, model.copies_min, model.copies_max, {where, " COPIES_OUT"});
  endtask

  // Idle slice: every buffer cell free and the pending queue empty
  task automatic check_status_idle(string where);
    logic [31:0] value;
    register_read(STATUS, value);
    if (value[8:0] != 9'(CELLS) || value[19:16] != 4'd0) begin
      fail($sformatf("%s: STATUS reads %08x, expected %0d free cells and an empty pending queue", where, value, CELLS));
    end
  endtask

  task automatic check_reach_registers(string where);
    logic [31:0] low;
    logic [31:0] high;
    bitmap_t     row;
    for (int l = 0; l < LINKS; l++) begin
      register_read(REACH_BASE + 16'(2 * l), low);
      register_read(REACH_BASE + 16'(2 * l + 1), high);
      row = model.row_at(l, $realtime);
      if ({high, low} !== row) begin
        fail($sformatf("%s: reachability row %0d reads %016x, expected %016x", where, l, {high, low}, row));
      end
    end
  endtask

  // ==========================================================================
  // Reachability
  // ==========================================================================

  localparam int ONE_LINK = 0;
  localparam int ALL      = 1;
  localparam int TWO      = 2;
  localparam int MIXED    = 3;

  // ONE_LINK: destinations 8l to 8l+7 only through link l. MIXED:
  // destination d through links d mod 8 and (d / 8), so some destinations
  // have one link and most have two.
  function automatic bitmap_t matrix_row(int kind, int link);
    bitmap_t row;
    row = '0;
    for (int d = 0; d < DESTINATIONS; d++) begin
      case (kind)
        ONE_LINK: row[d] = (d / 8 == link);
        ALL:      row[d] = 1;
        TWO:      row[d] = (link < 2);
        default:  row[d] = (d % 8 == link) || (d / 8 == link);
      endcase
    end
    return row;
  endfunction

  task automatic set_matrix(int kind);
    for (int l = 0; l < LINKS; l++) begin
      u_reach.set_row(l, matrix_row(kind, l));
    end
    wait_reach();
  endtask

  task automatic wait_reach();
    int waited;
    waited = 0;
    while (!u_reach.settled()) begin
      @(posedge core_clk);
      waited++;
      if (waited > 1000) begin
        fail("reachability rows not taken");
      end
    end
    core_wait(4);
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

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

  task automatic send(int group, int kind = NORMAL);
    u_crossbar.send(make_cell(group), kind);
  endtask

  // Keeps the crossbar's queue filled so that it sends at every credit
  task automatic offer(int group, int depth = 12);
    while (u_crossbar.waiting() >= depth) begin
      @(posedge core_clk);
    end
    send(group);
  endtask

  // Sends one cell if the queue has room, else waits one cycle, so that a
  // generator loop sees its stop flag even when the slice gives no credits
  task automatic offer_once(int group, int depth = 12);
    if (u_crossbar.waiting() < depth) begin
      send(group);
    end else begin
      @(posedge core_clk);
    end
  endtask

  // Bitmap with random destinations on every link of a mask, under ONE_LINK
  function automatic bitmap_t spread(logic [7:0] links);
    bitmap_t value;
    value = '0;
    for (int l = 0; l < LINKS; l++) begin
      if (links[l]) begin
        value[8*l +: 8] = 8'($urandom) | (8'd1 << ($urandom % 8));
      end
    end
    return value;
  endfunction

  function automatic bitmap_t random_bitmap();
    return {$urandom, $urandom};
  endfunction

  // Waits until every accepted cell is complete and every credit is back
  task automatic drain(string where, int limit = 20000);
    string   first_missing;
    int      waited;
    int      left;
    note({"drain after ", where});
    waited = 0;
    while (!u_crossbar.idle()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: crossbar still holds %0d cells with %0d credits", where, u_crossbar.waiting(), u_crossbar.credits));
      end
    end
    forever begin
      left = model.sweep($realtime, first_missing);
      if (left == 0 && u_crossbar.credits == CREDITS) begin
        break;
      end
      core_wait(16);
      waited += 16;
      if (waited > limit) begin
        if (left > 0) begin
          fail($sformatf("%s: %0d cells incomplete, first: %s", where, left, first_missing));
        end
        fail($sformatf("%s: crossbar holds %0d credits when idle, expected %0d", where, u_crossbar.credits, CREDITS));
      end
    end
    core_wait(200);
    left = model.sweep($realtime, first_missing);
    if (left != 0 || u_crossbar.credits != CREDITS) begin
      fail($sformatf("%s: slice not idle after drain (%0d cells, %0d credits)", where, left, u_crossbar.credits));
    end
  endtask

  function automatic bit credits_unspent();
    foreach (unspent[l]) begin
      if (unspent[l] != 0) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Every link must still be able to spend all of its partner's credits:
  // with the partners holding back, each link sends exactly ROOM copies.
  task automatic credit_audit();
    int waited;
    note("credit audit");
    set_matrix(ONE_LINK);
    group_write(AUDIT_GROUP, '1);
    stall = '1;
    for (int k = 0; k < ROOM + 2; k++) begin
      send(AUDIT_GROUP);
    end
    waited = 0;
    while (credits_unspent()) begin
      core_wait(1);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("credit audit: links left %0d %0d %0d %0d %0d %0d %0d %0d credits unspent with copies waiting",
                       unspent[0], unspent[1], unspent[2], unspent[3], unspent[4], unspent[5], unspent[6], unspent[7]));
      end
    end
    stall = '0;
    drain("credit audit");
    check_counters("credit audit");
    check_status_idle("credit audit");
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // --------------------------------------------------------------------------
  // workload: bursts with idle gaps, then intake and link throughput
  // --------------------------------------------------------------------------

  task automatic run_workload();
    int      pair_group [8];
    int      burst_group [8];
    int      full_group;
    int      first_start;
    realtime window_start;
    real     intake;
    real     link_min;
    real     rate;
    int      link_first [LINKS];

    set_matrix(ONE_LINK);
    full_group = 1023;
    group_write(full_group, '1);
    for (int i = 0; i < 8; i++) begin
      pair_group[i] = 100 + 128 * i;
      group_write(pair_group[i], spread((8'b1 << i) | (8'b1 << ((i + 1) % 8))));
      burst_group[i] = 37 + 129 * i;
      group_write(burst_group[i], i == 7 ? '0 : random_bitmap());
    end

    // Bursts
    note("bursts with idle gaps");
    for (int b = 0; b < 6; b++) begin
      for (int k = 0; k < 40; k++) begin
        offer(burst_group[$urandom % 8]);
      end
      while (!u_crossbar.idle()) begin
        @(posedge core_clk);
      end
      core_wait(400);
    end
    drain("bursts");
    check_counters("bursts");

    // Intake at full offered load, two copies a cell
    note("intake window");
    first_start = u_crossbar.started + 64;
    fork
      for (int k = 0; k < 640; k++) begin
        offer(pair_group[k % 8]);
      end
      begin
        while (u_crossbar.started < first_start) begin
          @(posedge core_clk);
        end
        window_start = u_crossbar.last_start;
        while (u_crossbar.started < first_start + 512) begin
          @(posedge core_clk);
        end
        intake = 512.0 * 1024.0 / (u_crossbar.last_start - window_start);
      end
    join
    drain("intake");

    // Every link saturated, eight copies a cell
    note("link window");
    for (int l = 0; l < LINKS; l++) begin
      link_first[l] = model.link_starts[l].size();
    end
    for (int k = 0; k < 520; k++) begin
      offer(full_group);
    end
    drain("links");
    link_min = 1.0e9;
    for (int l = 0; l < LINKS; l++) begin
      rate = model.link_rate(l, link_first[l] + 64, model.link_starts[l].size() - 64);
      $display("link %0d: %0.2f Gb/s over %0d cells", l, rate, model.link_starts[l].size() - 128 - link_first[l]);
      if (rate < 0.9999 * 100.0 / period_ns) begin
        fail($sformatf("link %0d carried %0.2f Gb/s with every link loaded", l, rate));
      end
      if (rate < link_min) begin
        link_min = rate;
      end
    end

    check_counters("workload");
    check_status_idle("workload");
    $display("FIGURE intake_gbps %0.2f", intake);
    $display("FIGURE link_gbps %0.2f", link_min);
  endtask

  // --------------------------------------------------------------------------
  // reset_core: core_rst_n alone in mid-traffic
  // --------------------------------------------------------------------------

  // A reset pulse of about one cycle of its clock on core_rst_n (port group
  // -1) or pg_rst_nN (port group N). The affected links must drop ready.
  task automatic short_reset_check(int port_group);
    logic [7:0] seen_low;
    logic [7:0] affected;
    affected = port_group < 0 ? 8'hFF : 8'b11 << (2 * port_group);
    seen_low = '0;
    #(0.23 * period_ns);
    if (port_group < 0) begin
      core_rst_n = 0;
      model.core_reset($realtime);
      #(1.2 * period_ns);
      core_rst_n = 1;
      core_release_check("short core reset");
    end else begin
      pg_rst_n[port_group] = 0;
      model.link_reset_begin(port_group);
      #(1.5 * period_ns);
      pg_rst_n[port_group] = 1;
    end
    repeat (12) begin
      @(posedge pg_clk[0]);
      seen_low = seen_low | ~link_ready;
    end
    if ((seen_low & affected) != affected) begin
      fail($sformatf("links %b never dropped ready after a short reset", affected & ~seen_low));
    end
    repeat (12) @(posedge pg_clk[0]);
    if (link_ready != '1) begin
      fail($sformatf("link_ready %b after a short reset", link_ready));
    end
    core_wait(10);
    if (port_group >= 0) begin
      model.link_reset_end(port_group);
    end
  endtask

  task automatic run_reset_core();
    int          group [8];
    int          late_group;
    bit          traffic_on;
    realtime     release_time;
    realtime     ready_time;
    logic [31:0] value;
    int          link3_before;
    bitmap_t     late_value;
    group_entry  entry;

    set_matrix(MIXED);
    for (int i = 0; i < 8; i++) begin
      group[i] = 200 + 100 * i;
      group_write(group[i], random_bitmap() | 64'h1);
    end
    late_group = 999;
    group_write(late_group, 64'h0000_0000_0000_0001);

    // Link 3's partner keeps its buffer full
    stall[3] = 1;

    traffic_on = 1;
    fork
      begin
        while (traffic_on) begin
          offer_once(group[$urandom % 8]);
        end
      end
      begin
        note("traffic before the core reset");
        core_wait(500);
        while (unspent[3] != 0) begin
          core_wait(1);
        end

        // Reset in mid-cycle with cells in flight
        note("core reset");
        #(0.37 * period_ns);
        core_rst_n = 0;
        model.core_reset($realtime);
        fork
          begin
            // A read waits, unacknowledged, until the core domain is out of reset
            register_read(CELLS_IN, value);
            if (u_master.ack_time < release_time || value > 32'(model.cells_in)) begin
              fail($sformatf("CELLS_IN read during core reset acknowledged at %0.3f ns (release %0.3f ns), value %0d",
                             u_master.ack_time, release_time, value));
            end
          end
          begin
            core_wait(3);
            u_crossbar.send(make_cell(group[0]), FORCED);
            core_wait(30);
            #(0.5 * period_ns);
            release_time = $realtime;
            core_rst_n   = 1;
            core_release_check("core reset");
            for (int p = 0; p < 4; p++) begin
              link_release_check(p, 1, core_cycles, 0, 0, "core reset");
            end
            while (!xbar_ready) begin
              @(posedge core_clk);
            end
            ready_time = $realtime;
            if (ready_time - release_time > 5.0 * period_ns) begin
              fail($sformatf("xbar_ready rose %0.3f ns after the core reset pin", ready_time - release_time));
            end
            if (!reach_ready) begin
              fail("reach_ready still low when xbar_ready rose");
            end
          end
          begin
            // Every link goes down within 5 pg_clk cycles, back within 10
            // after the reset ends
            #(5.0 * 1.28 * period_ns + 0.1);
            if (link_ready != '0) begin
              fail($sformatf("link_ready %b five pg_clk cycles into the core reset", link_ready));
            end
            wait (core_rst_n);
            #(2.0 * period_ns + 10.0 * 1.28 * period_ns + 0.1);
            if (link_ready != '1) begin
              fail($sformatf("link_ready %b ten pg_clk cycles after the core reset", link_ready));
            end
          end
        join

        // Register access right after the reset
        note("register access after the core reset");
        group_write(late_group, 64'h8000_0000_0000_0002);
        group_check(late_group);
        note("traffic after the core reset");
        core_wait(600);
        traffic_on = 0;
      end
    join

    // A core reset of about one cycle must still reach every link path
    note("short core reset");
    traffic_on = 1;
    fork
      begin
        while (traffic_on) begin
          offer_once(late_group);
          offer_once(group[$urandom % 8]);
        end
      end
      begin
        core_wait(300);
        short_reset_check(-1);
        core_wait(400);
        traffic_on = 0;
      end
    join

    // Link 3 must resume on the credits it still owes, with none sent twice
    link3_before = model.link_starts[3].size();
    stall[3] = 0;
    for (int k = 0; k < 40; k++) begin
      offer(late_group);
    end
    drain("reset_core");
    if (model.link_starts[3].size() == link3_before) begin
      fail("link 3 carried nothing after its partner returned its credits");
    end

    // Core reset on an idle slice with a group write waiting on it. The
    // register port must take the held write, not a read, at the release.
    note("group write during a core reset");
    core_wait(50);
    late_value   = random_bitmap() | 64'h1;
    release_time = FOREVER;
    #(0.61 * period_ns);
    core_rst_n = 0;
    model.core_reset($realtime);
    fork
      begin
        register_write(16'(2 * late_group), late_value[31:0]);
        if (u_master.ack_time < release_time) begin
          fail($sformatf("group write during core reset acknowledged at %0.3f ns, before the release", u_master.ack_time));
        end
        entry = model.group_write(late_group, late_value, $realtime, FOREVER);
        register_write(16'(2 * late_group + 1), late_value[63:32]);
        entry.certain = u_master.ack_time;
      end
      begin
        core_wait(40);
        #(0.5 * period_ns);
        release_time = $realtime;
        core_rst_n   = 1;
        core_release_check("idle core reset");
        for (int p = 0; p < 4; p++) begin
          link_release_check(p, 1, core_cycles, 0, 0, "idle core reset");
        end
      end
    join
    wait_until_ready("idle core reset");
    group_check(late_group);
    for (int k = 0; k < 16; k++) begin
      send(late_group);
    end
    drain("idle core reset");

    // Core reset of four cycles, 4 ns after the master has seen the
    // acknowledge of a group write and dropped its request. The write is
    // done and must not be carried out again after the reset.
    note("core reset after an acknowledged group write");
    core_wait(50);
    late_value   = random_bitmap() | 64'h1;
    release_time = FOREVER;
    register_write(16'(2 * late_group), late_value[31:0]);
    entry = model.group_write(late_group, late_value, $realtime, FOREVER);
    fork
      register_write(16'(2 * late_group + 1), late_value[63:32]);
      begin
        while (!mgmt_ack) begin
          @(posedge mgmt_clk);
        end
        @(negedge mgmt_clk);
        #(4.0 * period_ns);
        core_rst_n = 0;
        model.core_reset($realtime);
        core_wait(4);
        #(0.5 * period_ns);
        release_time = $realtime;
        core_rst_n   = 1;
        core_release_check("core reset after an acknowledge");
        for (int p = 0; p < 4; p++) begin
          link_release_check(p, 1, core_cycles, 0, 0, "core reset after an acknowledge");
        end
      end
    join
    entry.certain = u_master.ack_time;
    wait_until_ready("core reset after an acknowledge");
    group_check(late_group);
    for (int k = 0; k < 16; k++) begin
      send(late_group);
    end
    drain("core reset after an acknowledge");
    check_counters("reset_core");
    check_status_idle("reset_core");
    check_reach_registers("reset_core");
  endtask

  // --------------------------------------------------------------------------
  // reset_pg: each pg_rst_nN alone in mid-traffic, then on an idle partition
  // --------------------------------------------------------------------------

  task automatic run_reset_pg();
    int  pair_group [8];
    int  part_group [4];
    bit  traffic_on;
    int  waited;
    int  earlier [LINKS];

    set_matrix(ONE_LINK);
    for (int i = 0; i < 8; i++) begin
      pair_group[i] = 64 + 130 * i;
      group_write(pair_group[i], spread((8'b1 << i) | (8'b1 << ((i + 3) % 8))));
    end
    for (int p = 0; p < 4; p++) begin
      part_group[p] = 900 + p;
      group_write(part_group[p], spread(8'b11 << (2 * p)));
    end

    for (int p = 0; p < 4; p++) begin
      traffic_on = 1;
      fork
        begin
          while (traffic_on) begin
            offer_once(pair_group[$urandom % 8]);
          end
        end
        begin
          note($sformatf("traffic before the reset of port group %0d", p));
          core_wait(300);
          #(0.29 * period_ns);
          pg_rst_n[p] = 0;
          model.link_reset_begin(p);
          #(25.0 * period_ns);
          if (link_ready != ~(8'b11 << (2 * p))) begin
            fail($sformatf("link_ready %b during the reset of port group %0d", link_ready, p));
          end
          traffic_on = 0;
          while (!u_crossbar.idle()) begin
            @(posedge core_clk);
          end

          // Release with the partners' buffers held, then cells from the
          // first cycle after the reset ends. One initial credit comes in
          // that same cycle, before ready.
          stall[2*p +: 2] = 2'b11;
          early[2*p +: 2] = 2'b11;
          @(negedge pg_clk[p]);
          pg_rst_n[p] = 1;
          link_release_check(p, 0, 0, 1, pg_edges[p], $sformatf("reset of port group %0d", p));
          note($sformatf("port group %0d reset released", p));
          @(posedge pg_clk[p]);
          @(posedge pg_clk[p]);
          for (int k = 0; k < 16; k++) begin
            send(part_group[p]);
          end

          // Copies split while the link path is still in reset may be
          // discarded, so only cells after its ready are held to delivery.
          // Sample on the pg_clk edge itself rather than after a short
          // delay, which can land on a core_clk edge, where the simulator
          // was seen to drop the crossbar driver's clocked block.
          repeat (10) @(posedge pg_clk[p]);
          @(negedge pg_clk[p]);
          if (link_ready[2*p +: 2] != 2'b11) begin
            fail($sformatf("links of port group %0d not ready ten pg_clk cycles after its reset", p));
          end
          core_wait(10);
          model.link_reset_end(p);

          // Every initial credit, the early one too, must be spent
          waited = 0;
          while (unspent[2*p] != 0 || unspent[2*p+1] != 0) begin
            core_wait(1);
            waited++;
            if (waited > 2000) begin
              fail($sformatf("links %0d and %0d left %0d and %0d of their initial credits unspent with copies waiting",
                             2*p, 2*p+1, unspent[2*p], unspent[2*p+1]));
            end
          end
          early[2*p +: 2] = 2'b00;
          stall[2*p +: 2] = 2'b00;
          core_wait(200);
        end
      join
    end
    // A pg reset of about one cycle
    note("short pg reset");
    traffic_on = 1;
    fork
      begin
        while (traffic_on) begin
          offer_once(pair_group[$urandom % 8]);
        end
      end
      begin
        core_wait(300);
        short_reset_check(1);
        core_wait(200);
        traffic_on = 0;
      end
    join
    drain("reset_pg");
    check_counters("reset_pg");

    // Idle and gated partition: nothing may be sent again
    core_wait(300);
    for (int l = 0; l < LINKS; l++) begin
      earlier[l] = model.link_starts[l].size();
    end
    #(0.41 * period_ns);
    pg_rst_n[2] = 0;
    model.link_reset_begin(2);
    #(20.0 * period_ns);
    pg_rst_n[2] = 1;
    link_release_check(2, 0, 0, 1, pg_edges[2], "reset of idle port group 2");
    repeat (12) @(posedge pg_clk[2]);
    core_wait(10);
    model.link_reset_end(2);
    core_wait(500);
    for (int l = 0; l < LINKS; l++) begin
      if (model.link_starts[l].size() != earlier[l]) begin
        fail($sformatf("link %0d sent %0d cells after a reset of an idle partition", l, model.link_starts[l].size() - earlier[l]));
      end
    end
    for (int k = 0; k < 16; k++) begin
      send(part_group[2]);
    end
    drain("idle reset_pg");
    check_counters("reset_pg");
    check_status_idle("reset_pg");
  endtask

  // --------------------------------------------------------------------------
  // reset_mgmt: mgmt_rst_n alone in the middle of register accesses
  // --------------------------------------------------------------------------

  task automatic interrupted_write(int group, bitmap_t value, int phase);
    logic [31:0] unused;
    logic [31:0] low;
    logic [31:0] high;
    bit          completed;
    bitmap_t     earlier;
    group_entry  entry;

    earlier = model.group_value(group);
    register_write(16'(2 * group), value[31:0]);
    entry = model.group_write(group, value, $realtime, FOREVER);
    fork
      u_master.access(1, 16'(2 * group + 1), value[63:32], unused, completed);
      begin
        while (!mgmt_req) begin
          @(posedge mgmt_clk);
        end
        if (phase == 0) begin
          // Before the acknowledge
          #(1.0 * period_ns);
        end else begin
          // Acknowledge seen, request not yet dropped
          while (!mgmt_ack) begin
            @(posedge mgmt_clk);
          end
          #(1.0 * period_ns);
        end
        mgmt_rst_n = 0;
      end
    join
    if (completed) begin
      fail("register access finished across a management reset");
    end
    #(33.0 * period_ns);
    @(negedge mgmt_clk);
    mgmt_rst_n = 1;
    @(posedge mgmt_clk);
    @(posedge mgmt_clk);

    // First access after the reset ends
    register_read(16'(2 * group), low);
    register_read(16'(2 * group + 1), high);
    if ({high, low} !== earlier && {high, low} !== value) begin
      fail($sformatf("group %0d reads %016x after an interrupted write of %016x over %016x", group, {high, low}, value, earlier));
    end
    entry.value   = {high, low};
    entry.certain = u_master.ack_time;
  endtask

  task automatic run_reset_mgmt();
    int  group [4];
    int  target;
    bit  traffic_on;

    set_matrix(ONE_LINK);
    for (int i = 0; i < 4; i++) begin
      group[i] = 10 + 256 * i;
      group_write(group[i], random_bitmap());
    end
    target = 555;
    group_write(target, spread(8'h0F));

    traffic_on = 1;
    fork
      begin
        while (traffic_on) begin
          offer_once(group[$urandom % 4], 4);
          core_wait($urandom % 6);
        end
      end
      begin
        note("management reset before the acknowledge");
        interrupted_write(target, spread(8'hF0), 0);
        for (int k = 0; k < 8; k++) begin
          send(target);
        end
        note("management reset with the acknowledge high");
        interrupted_write(target, spread(8'h3C), 1);
        for (int k = 0; k < 8; k++) begin
          send(target);
        end

        // Reset while idle, then an access at once
        note("management reset while idle");
        #(7.1 * period_ns);
        mgmt_rst_n = 0;
        #(31.0 * period_ns);
        @(negedge mgmt_clk);
        mgmt_rst_n = 1;
        @(posedge mgmt_clk);
        @(posedge mgmt_clk);
        group_write(target, spread(8'hC3));
        group_check(target);
        for (int k = 0; k < 8; k++) begin
          send(target);
        end
        traffic_on = 0;
      end
    join
    drain("reset_mgmt");
    check_counters("reset_mgmt");
    check_status_idle("reset_mgmt");
  endtask

  // --------------------------------------------------------------------------
  // buffer_full: links 0 and 1 starved until the buffer fills
  // --------------------------------------------------------------------------

  task automatic wait_intake_stopped(int cycles, int limit, string where);
    int still;
    int waited;
    still  = 0;
    waited = 0;
    while (still < cycles) begin
      @(posedge core_clk);
      still  = (u_crossbar.credits == 0 && u_crossbar.waiting() > 0) ? still + 1 : 0;
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: intake never stopped", where));
      end
    end
  endtask

  task automatic release_one_credit(int link);
    @(negedge pg_clk[link / 2]);
    stall[link] = 0;
    @(negedge pg_clk[link / 2]);
    stall[link] = 1;
  endtask

  // Mask of count links in a row from link first, wrapping after link 7
  function automatic logic [7:0] link_run(int count, int first);
    logic [15:0] doubled;
    doubled = 16'(8'((1 << count) - 1)) << first;
    return doubled[7:0] | doubled[15:8];
  endfunction

  task automatic run_buffer_full();
    int          group [4];
    int          column [8];
    int          mixed [LINKS * LINKS];
    int          draw [2];
    int          fewer;
    bit          traffic_on;
    logic [31:0] value;

    set_matrix(ONE_LINK);
    group[0] = 20;
    group[1] = 300;
    group[2] = 600;
    group[3] = 900;
    group_write(group[0], spread(8'h01));
    group_write(group[1], spread(8'h02));
    group_write(group[2], spread(8'h01));
    group_write(group[3], spread(8'h02));

    // Each link's descriptor queue full in turn, with only that link's row
    // in the matrix. Group column[k] then reaches just destination 8l+k, so
    // the cell at the split waits for exactly one destination and must stall
    // there, not drop it. Single credits let nine cells past, one for each k.
    for (int k = 0; k < 8; k++) begin
      column[k] = 400 + k;
      group_write(column[k], 64'h0101_0101_0101_0101 << k);
    end
    for (int l = 0; l < LINKS; l++) begin
      note($sformatf("descriptor queue of link %0d full", l));
      for (int m = 0; m < LINKS; m++) begin
        u_reach.set_row(m, m == l ? matrix_row(ONE_LINK, l) : '0);
      end
      wait_reach();
      stall[l] = 1;
      fork
        for (int k = 0; k < 160; k++) begin
          offer(column[k % 8], 4);
        end
        begin
          wait_intake_stopped(100, 20000, "queue full");
          for (int i = 0; i < 9; i++) begin
            release_one_credit(l);
            core_wait(40);
          end
          stall[l] = 0;
        end
      join
      drain("queue full");
    end
    set_matrix(ONE_LINK);

    // Whole buffer
    stall[0] = 1;
    stall[1] = 1;
    fork
      begin
        for (int k = 0; k < 400; k++) begin
          offer(group[k % 4], 4);
        end
      end
      begin
        note("filling the buffer");
        wait_intake_stopped(400, 20000, "buffer_full");
        register_read(STATUS, value);
        note($sformatf("intake stopped, STATUS %08x", value));
        if (value[8:0] > 9'd16 || value[19:16] > 4'd8) begin
          fail($sformatf("STATUS reads %08x with the buffer full", value));
        end
        stall[0] = 0;
        stall[1] = 0;
      end
    join
    drain("buffer_full");
    check_status_idle("whole buffer");

    // Whole buffer with 1 to 8 copies a cell at random, three times, so that
    // neighbouring cells differ in copy count. Group mixed[8(k-1)+l] reaches
    // k links from link l on. STATUS is read after every fill, because a
    // cell lost to a wrong count can be freed again by a later one.
    for (int count = 1; count <= LINKS; count++) begin
      for (int first = 0; first < LINKS; first++) begin
        mixed[LINKS * (count - 1) + first] = 128 + LINKS * (count - 1) + first;
        group_write(mixed[LINKS * (count - 1) + first], spread(link_run(count, first)));
      end
    end
    for (int round = 0; round < 3; round++) begin
      note($sformatf("mixed copy counts, fill %0d", round));
      stall      = '1;
      traffic_on = 1;
      fork
        begin
          // The smaller of two draws favours few copies, which keeps every
          // descriptor queue below its 128 entries while the buffer fills.
          while (traffic_on) begin
            draw[0] = $urandom % LINKS;
            draw[1] = $urandom % LINKS;
            fewer   = draw[0] < draw[1] ? draw[0] : draw[1];
            offer_once(mixed[LINKS * fewer + int'($urandom % LINKS)], 4);
          end
        end
        begin
          wait_intake_stopped(400, 20000, "mixed fill");
          register_read(STATUS, value);
          note($sformatf("intake stopped, STATUS %08x", value));
          if (value[8:0] > 9'd16 || value[19:16] > 4'd8) begin
            fail($sformatf("STATUS reads %08x with the buffer full of mixed cells", value));
          end

          // Single credits free a cell now and then, and the allocator then
          // takes the last free words of the fullest column.
          for (int i = 0; i < 48; i++) begin
            release_one_credit($urandom % LINKS);
            core_wait(4 + $urandom % 24);
          end
          traffic_on = 0;
        end
      join
      stall = '0;
      drain("mixed fill");
      check_status_idle($sformatf("mixed fill %0d", round));
    end
    check_counters("buffer_full");
    check_status_idle("buffer_full");
  endtask

  // --------------------------------------------------------------------------
  // single_column: few free cells, freed one at a time
  // --------------------------------------------------------------------------

  task automatic run_single_column();
    int group [8];
    bit traffic_on;

    set_matrix(ONE_LINK);
    for (int l = 0; l < LINKS; l++) begin
      group[l] = 50 + 120 * l;
      group_write(group[l], spread(8'b1 << l));
    end

    stall[5:0] = '1;
    traffic_on = 1;
    fork
      begin
        int k;
        k = 0;
        while (traffic_on) begin
          offer_once(group[(k % 4 == 3) ? 6 + ($urandom % 2) : ($urandom % 6)], 4);
          k++;
        end
      end
      begin
        wait_intake_stopped(200, 20000, "single_column");
        note("freeing cells one at a time");
        for (int i = 0; i < 150; i++) begin
          release_one_credit($urandom % 6);
          core_wait(4 + $urandom % 24);
        end
        traffic_on = 0;
      end
    join
    stall = '0;
    drain("single_column");
    check_counters("single_column");
    check_status_idle("single_column");
  endtask

  // --------------------------------------------------------------------------
  // all_read: back-to-back cells, every partition reading
  // --------------------------------------------------------------------------

  task automatic run_all_read();
    int group [3];

    set_matrix(ONE_LINK);
    group[0] = 1000;
    group[1] = 5;
    group[2] = 517;
    group_write(group[0], '1);
    group_write(group[1], spread(8'h55));
    group_write(group[2], spread(8'hAA));
    note("every partition reading");
    for (int k = 0; k < 360; k++) begin
      offer(group[k % 3]);
    end
    drain("all_read");
    check_counters("all_read");
    check_status_idle("all_read");
  endtask

  // --------------------------------------------------------------------------
  // idle_wake: single events into an idle, gated slice
  // --------------------------------------------------------------------------

  // Armed only after every regional gate has had time to close
  task automatic idle_wait(int cycles);
    core_wait(GATE_SETTLE);
    idle_window = 1;
    core_wait(cycles - GATE_SETTLE);
    idle_window = 0;
  endtask

  task automatic run_idle_wake();
    int      group [2];
    int      burst_group;
    int      first [LINKS];
    realtime gap;
    realtime limit;

    set_matrix(ONE_LINK);
    group[0] = 77;
    group[1] = 777;
    group_write(group[0], spread(8'h81));
    group_write(group[1], spread(8'h18));

    // One cell into an idle slice
    note("one cell into an idle slice");
    idle_wait(600);
    send(group[0]);
    drain("first cell");

    // Group write while idle, then a cell that needs it
    note("group write while idle");
    idle_wait(600);
    group_write(group[1], spread(8'h66));
    idle_wait(600);
    send(group[1]);
    drain("group write");

    // A burst into idle links. The second cell of each link must follow
    // the first back to back, because its fetch is due while the FIFO is
    // still counted as empty. Later cells may leave one pg_clk cycle apart
    // while the partition settles into its windows.
    note("burst into idle links");
    burst_group = 1001;
    group_write(burst_group, '1);
    idle_wait(600);
    for (int l = 0; l < LINKS; l++) begin
      first[l] = model.link_starts[l].size();
    end
    for (int k = 0; k < 6; k++) begin
      send(burst_group);
    end
    drain("burst");
    for (int l = 0; l < LINKS; l++) begin
      for (int i = 1; i < 6; i++) begin
        gap   = model.link_starts[l][first[l] + i] - model.link_starts[l][first[l] + i - 1];
        limit = (i == 1 ? 8.0 : 9.0) * PG_PERIOD * period_ns + 0.01;
        if (gap > limit) begin
          fail($sformatf("link %0d started cell %0d of a burst %0.3f ns after the previous one", l, i, gap));
        end
      end
    end

    // Reachability update while idle
    note("reachability update while idle");
    idle_wait(600);
    u_reach.set_row(1, matrix_row(ONE_LINK, 1) | matrix_row(ONE_LINK, 7));
    u_reach.set_row(7, '0);
    wait_reach();
    idle_wait(600);
    send(group[0]);
    send(group[1]);
    drain("reachability update");

    // Register read while idle
    idle_wait(600);
    check_counters("idle_wake");
    check_reach_registers("idle_wake");
    group_check(group[1]);
    check_status_idle("idle_wake");
  endtask

  // --------------------------------------------------------------------------
  // two_links: one partition serves every destination, then mixed sets
  // --------------------------------------------------------------------------

  task automatic run_two_links();
    int          group [6];
    int          first [2];
    real         rate;
    int unsigned first_tag;

    set_matrix(TWO);
    for (int i = 0; i < 5; i++) begin
      group[i] = 123 + 200 * i;
      group_write(group[i], random_bitmap() | (64'h1 << i));
    end
    group[5] = 1010;
    group_write(group[5], '1);

    // Both links of partition 0 at their full rate
    note("two links loaded");
    first[0] = model.link_starts[0].size();
    first[1] = model.link_starts[1].size();
    for (int k = 0; k < 480; k++) begin
      offer(group[k % 6]);
    end
    drain("two links");
    for (int l = 0; l < 2; l++) begin
      rate = model.link_rate(l, first[l] + 32, model.link_starts[l].size() - 48);
      $display("link %0d: %0.2f Gb/s", l, rate);
      if (rate < 99.99) begin
        fail($sformatf("link %0d carried %0.2f Gb/s with both links of partition 0 loaded", l, rate));
      end
    end

    // Mixed sets, then every destination through every link
    note("mixed reachable sets");
    set_matrix(MIXED);
    for (int k = 0; k < 160; k++) begin
      offer(group[$urandom % 6]);
    end
    drain("mixed");
    note("every destination through every link");
    set_matrix(ALL);
    for (int k = 0; k < 160; k++) begin
      offer(group[$urandom % 6]);
    end
    drain("all links");

    // With every queue at the lowest level, each cell goes to the start
    // link, which advances by one for every cell split
    note("start link rotation");
    first_tag = next_tag;
    for (int k = 0; k < 12; k++) begin
      send(group[5]);
    end
    drain("start link rotation");
    for (int unsigned tag = first_tag + 1; tag < next_tag; tag++) begin
      if (model.cells[tag].links_used != {model.cells[tag - 1].links_used[6:0], model.cells[tag - 1].links_used[7]}) begin
        fail($sformatf("cell %08x went to links %b after cell %08x went to links %b on an idle slice",
                       tag, model.cells[tag].links_used, tag - 1, model.cells[tag - 1].links_used));
      end
    end
    check_counters("two_links");
    check_status_idle("two_links");
  endtask

  // --------------------------------------------------------------------------
  // registers: register accesses meeting traffic on one resource
  // --------------------------------------------------------------------------

  task automatic counter_read_during_traffic(int reads);
    logic [31:0] value;
    logic [31:0] previous;
    longint      low;
    longint      high;
    previous = '0;
    for (int i = 0; i < reads; i++) begin
      core_wait($urandom % 40);
      // Cells accepted four cycles ago must be counted by the time the
      // request reaches the core domain.
      low = longint'(cells_in_ring[6'(core_cycles - 4)]);
      register_read(CELLS_IN, value);
      high = model.cells_in;
      if (longint'(value) < low || longint'(value) > high || value < previous) begin
        fail($sformatf("CELLS_IN read during traffic gave %0d, expected %0d to %0d (previous %0d)", value, low, high, previous));
      end
      previous = value;
    end
  endtask

  task automatic group_table_walk();
    int groups [$];
    for (int bank = 0; bank < 4; bank++) begin
      groups.push_back(256 * bank + 'h5A);
      for (int b = 0; b < 8; b++) begin
        groups.push_back(256 * bank + ('h5A ^ (1 << b)));
      end
    end
    foreach (groups[i]) begin
      group_write(groups[i], {16'(groups[i]), 16'(i), 32'hC0DE_0000 | 32'(groups[i])});
    end
    foreach (groups[i]) begin
      expect_register(16'(2 * groups[i] + 1), {16'(groups[i]), 16'(i)}, "group table address walk");
    end
  endtask

  task automatic run_registers();
    int          group [3];
    bitmap_t     row3;
    bitmap_t     row4;
    logic [31:0] value;
    logic [15:0] unmapped [12];

    set_matrix(ONE_LINK);
    group[0] = 300;
    group[1] = 301;
    group[2] = 812;
    group_write(group[0], spread(8'h0F));
    group_write(group[1], spread(8'hF0));
    group_write(group[2], '1);

    // Group write against lookups of the same group
    note("group write during lookups");
    fork
      for (int k = 0; k < 240; k++) begin
        offer(group[0]);
      end
      begin
        core_wait(100);
        group_write(group[0], spread(8'hF0));
        group_check(group[0]);
        group_write(group[1], spread(8'h0F));
        group_write(group[0], spread(8'h3C));
        group_check(group[0]);
      end
    join
    drain("group write during lookups");

    // Reachability update against splits
    note("reachability update during splits");
    row3 = matrix_row(ONE_LINK, 3);
    row4 = matrix_row(ONE_LINK, 4);
    fork
      for (int k = 0; k < 240; k++) begin
        offer(group[2]);
      end
      begin
        core_wait(150);
        u_reach.set_row(3, row3 & ~64'h0F00_0000);
        u_reach.set_row(4, row4 | 64'h0F00_0000);
        register_read(REACH_BASE + 16'd6, value);
        if (value !== row3[31:0] && value !== (row3[31:0] & ~32'h0F00_0000)) begin
          fail($sformatf("REACH row 3 read during its update gave %08x", value));
        end
        core_wait(200);
        u_reach.set_row(3, row3);
        u_reach.set_row(4, row4);
      end
    join
    drain("reachability update during splits");
    check_reach_registers("registers");
    check_counters("registers");

    // Counter read against increments
    note("counter reads during traffic");
    fork
      for (int k = 0; k < 200; k++) begin
        offer(group[1]);
      end
      counter_read_during_traffic(6);
    join
    drain("counter reads");
    check_counters("counter reads");

    // Low half alone changes nothing
    note("low half only");
    register_write(16'(2 * group[1]), ~model.group_value(group[1])[31:0]);
    group_check(group[1]);
    for (int k = 0; k < 16; k++) begin
      send(group[1]);
    end
    drain("low half only");

    // Unmapped and read-only addresses
    // Each differs from a decoded address in one bit, and group 0 holds a
    // value, so a decoder that ignores a bit is seen
    group_write(0, 64'hA5A5_0F0F_5A5A_F0F0);
    unmapped = '{16'h0810, 16'h0904, 16'h0913, 16'h0A00, 16'h1800, 16'h8911, 16'h8000, 16'h4001,
                 16'h0B00, 16'h0980, 16'h0D10, 16'hFFFF};
    foreach (unmapped[i]) begin
      expect_register(unmapped[i], '0, "unmapped");
      register_write(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], '0, "unmapped after write");
    end
    register_write(CELLS_IN, 32'h1234_5678);
    register_write(COPIES_OUT, 32'h1234_5678);
    register_write(STATUS, 32'hFFFF_FFFF);
    register_write(REACH_BASE + 16'd6, 32'h0);
    register_write(REACH_BASE + 16'd7, 32'hFFFF_FFFF);
    check_reach_registers("read-only writes");
    check_counters("read-only writes");
    check_status_idle("read-only writes");

    // Neighbours in every address bit and every bank keep their own entries
    note("group table address walk");
    group_table_walk();

    // Counter clear
    note("counter clear");
    expect_register(CONTROL, '0, "CONTROL");
    register_write(CONTROL, 32'h1);
    model.clear_counters();
    expect_register(CONTROL, '0, "CONTROL after clear");
    check_counters("after clear");
    for (int k = 0; k < 24; k++) begin
      send(group[k % 3]);
    end
    drain("after clear");
    check_counters("registers");
  endtask

  // --------------------------------------------------------------------------
  // protocol: broken cells from the crossbar
  // --------------------------------------------------------------------------

  task automatic run_protocol();
    int group [4];

    set_matrix(ONE_LINK);
    for (int i = 0; i < 4; i++) begin
      group[i] = 3 + 255 * i;
      group_write(group[i], random_bitmap());
    end
    note("broken cells");
    for (int round = 0; round < 6; round++) begin
      send(group[0]);
      send(group[1]);
      send(group[2], SOP_INSIDE);
      send(group[3]);
      send(group[0]);
      send(group[1], GAP);
      send(group[2]);
      send(group[3], STRAY);
      send(group[0]);
      send(group[1]);
      send(group[2], STRAY);
      send(group[3], GAP);
      send(group[0], SOP_INSIDE);
      send(group[1]);
      core_wait(20 * round);
    end
    drain("protocol");
    check_counters("protocol");
    check_status_idle("protocol");
  endtask


  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    #0;
    for (int i = 0; i < 64; i++) begin
      cells_in_ring[i] = '0;
    end
    power_up();
    case (test_name)
      "workload":       run_workload();
      "reset_core":     run_reset_core();
      "reset_pg":       run_reset_pg();
      "reset_mgmt":     run_reset_mgmt();
      "buffer_full":    run_buffer_full();
      "single_column":  run_single_column();
      "all_read":       run_all_read();
      "idle_wake":      run_idle_wake();
      "two_links":      run_two_links();
      "registers":      run_registers();
      "protocol":       run_protocol();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    credit_audit();
    $display("%0d cells accepted, %0d copies delivered, %0d protocol errors in the last epoch",
             model.cells_total, model.copies_total, model.protocol_errors);
    $display("FIGURE cycles %0d", core_cycles);
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(100000.0 * period_ns);
    fail($sformatf("watchdog: test %s stuck at %s after %0d core cycles (crossbar %0d cells waiting, %0d credits, xbar_ready %b, link_ready %b, %0d cells incomplete)",
                   test_name, step, core_cycles, u_crossbar.waiting(), u_crossbar.credits, xbar_ready, link_ready, model.active.size()));
  end

endmodule
