// ============================================================================
// latency_tb.sv
// Intake to first descriptor write, idle slice
// ============================================================================

`timescale 1ns/1ps

module latency_tb;

  localparam real         CORE_PERIOD = 1.0;
  localparam real         PG_PERIOD   = 1.28;
  localparam real         MGMT_PERIOD = 10.0;
  localparam int          TIMEOUT     = 4000;
  localparam int          WRITE_WAIT  = 200;
  localparam logic [9:0]  GROUP       = 10'h2A5;
  localparam logic [63:0] BITMAP      = 64'hFFFF_FFFF_FFFF_FFFF;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic         core_clk   = 0;
  logic         core_rst_n = 0;
  logic         pg_clk0    = 0;
  logic         pg_clk1    = 0;
  logic         pg_clk2    = 0;
  logic         pg_clk3    = 0;
  logic         pg_rst_n0  = 0;
  logic         pg_rst_n1  = 0;
  logic         pg_rst_n2  = 0;
  logic         pg_rst_n3  = 0;
  logic         mgmt_clk   = 0;
  logic         mgmt_rst_n = 0;

  logic [255:0] xbar_data  = '0;
  logic         xbar_valid = 0;
  logic         xbar_sop   = 0;
  logic         xbar_credit;
  logic         xbar_ready;

  logic [127:0] link0_data;
  logic [127:0] link1_data;
  logic [127:0] link2_data;
  logic [127:0] link3_data;
  logic [127:0] link4_data;
  logic [127:0] link5_data;
  logic [127:0] link6_data;
  logic [127:0] link7_data;
  logic         link0_valid, link1_valid, link2_valid, link3_valid;
  logic         link4_valid, link5_valid, link6_valid, link7_valid;
  logic         link0_sop, link1_sop, link2_sop, link3_sop;
  logic         link4_sop, link5_sop, link6_sop, link7_sop;
  logic         link0_ready, link1_ready, link2_ready, link3_ready;
  logic         link4_ready, link5_ready, link6_ready, link7_ready;
  logic         link0_credit = 0, link1_credit = 0, link2_credit = 0, link3_credit = 0;
  logic         link4_credit = 0, link5_credit = 0, link6_credit = 0, link7_credit = 0;

  logic         reach_valid = 0;
  logic [2:0]   reach_link  = '0;
  logic [63:0]  reach_row   = '0;
  logic         reach_ready;

  logic         mgmt_req    = 0;
  logic         mgmt_write  = 0;
  logic [15:0]  mgmt_addr   = '0;
  logic [31:0]  mgmt_wdata  = '0;
  logic         mgmt_ack;
  logic [31:0]  mgmt_rdata;

  logic         scan_en = 0;
  logic [49:0]  scan_in = '0;
  logic [49:0]  scan_out;

  bulwark_fe dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(MGMT_PERIOD / 2.0) mgmt_clk = ~mgmt_clk;
  always #(PG_PERIOD / 2.0)   pg_clk0  = ~pg_clk0;
  always #(PG_PERIOD / 2.0)   pg_clk1  = ~pg_clk1;
  always #(PG_PERIOD / 2.0)   pg_clk2  = ~pg_clk2;
  always #(PG_PERIOD / 2.0)   pg_clk3  = ~pg_clk3;

  // ==========================================================================
  // Edges of interest
  // ==========================================================================

  // E0 is the core edge that samples beat 0 into the port register
  realtime start_time  = -1.0;
  realtime write_time  = -1.0;
  int      write_count = 0;
  int      write_queue = -1;
  int      credits     = 0;

  // The lookup gate should be closed when the cell arrives, so that its
  // wake-up is part of the measured time.
  logic gate_open_at_start;

  always @(posedge core_clk) begin
    if (xbar_valid && xbar_sop && start_time < 0.0) begin
      start_time         = $realtime;
      gate_open_at_start = dut.lookup_enable_q;
    end
    if (xbar_credit === 1'b1) begin
      credits++;
    end
  end

  // A descriptor is written at a clock edge of a descriptor macro with its
  // enable and write pins high.
  for (genvar queue = 0; queue < 4; queue++) begin : g_watch
    always @(posedge dut.g_queue[queue].u_queue.u_memory.u_macro.clk) begin
      if (dut.g_queue[queue].u_queue.u_memory.u_macro.ce_in === 1'b1
          && dut.g_queue[queue].u_queue.u_memory.u_macro.we_in === 1'b1
          && start_time >= 0.0) begin
        logic        link;
        logic [63:0] bitmap;
        link   = dut.g_queue[queue].u_queue.u_memory.u_macro.addr_in[7];
        bitmap = dut.g_queue[queue].u_queue.u_memory.u_macro.wd_in[71:8];
        if (bitmap !== 64'hFF << (8 * (2 * queue + link))) begin
          $error("queue %0d link %0d written with sub-bitmap %h", queue, link, bitmap);
        end
        write_count++;
        if (write_time < 0.0) begin
          write_time  = $realtime;
          write_queue = queue;
        end
      end
    end
  end

  // ==========================================================================
  // Register port and reachability
  // ==========================================================================

  task automatic register_write(logic [15:0] address, logic [31:0] value);
    int waited = 0;
    @(negedge mgmt_clk);
    mgmt_req   = 1;
    mgmt_write = 1;
    mgmt_addr  = address;
    mgmt_wdata = value;
    do begin
      @(posedge mgmt_clk);
      waited++;
      if (waited > TIMEOUT) $fatal(1, "register write to %04x not acknowledged", address);
    end while (mgmt_ack !== 1'b1);
    @(negedge mgmt_clk);
    mgmt_req = 0;
    do begin
      @(posedge mgmt_clk);
      waited++;
      if (waited > TIMEOUT) $fatal(1, "register write to %04x kept its acknowledge", address);
    end while (mgmt_ack !== 1'b0);
  endtask

  // Link l reaches destinations 8l to 8l+7, so the cell is split over all eight links
  task automatic load_reachability();
    for (int link = 0; link < 8; link++) begin
      @(negedge core_clk);
      reach_valid = 1;
      reach_link  = 3'(link);
      reach_row   = 64'hFF << (8 * link);
    end
    @(negedge core_clk);
    reach_valid = 0;
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================

  initial begin
    int waited;

    // Reset
    #(6 * MGMT_PERIOD);
    mgmt_rst_n = 1;
    #3.3;
    core_rst_n = 1;
    {pg_rst_n0, pg_rst_n1, pg_rst_n2, pg_rst_n3} = 4'hF;

    waited = 0;
    while (!(xbar_ready === 1'b1 && reach_ready === 1'b1)) begin
      core_wait(1);
      waited++;
      if (waited > TIMEOUT) $fatal(1, "xbar_ready or reach_ready never rose");
    end

    // Tables through the ports
    load_reachability();
    register_write(16'({GROUP, 1'b0}), BITMAP[31:0]);
    register_write(16'({GROUP, 1'b1}), BITMAP[63:32]);

    // Idle slice holding a credit
    waited = 0;
    while (credits == 0) begin
      core_wait(1);
      waited++;
      if (waited > TIMEOUT) $fatal(1, "no crossbar credit");
    end
    core_wait(50);

    // One cell, four beats in consecutive cycles
    for (int beat = 0; beat < 4; beat++) begin
      @(negedge core_clk);
      xbar_valid = 1;
      xbar_sop   = (beat == 0);
      xbar_data  = {8{32'hC0DE_0000 | 32'(beat)}};
      if (beat == 0) begin
        xbar_data[63:0]  = '0;
        xbar_data[79:64] = 16'(GROUP);
      end
    end
    @(negedge core_clk);
    xbar_valid = 0;
    xbar_sop   = 0;
    xbar_data  = '0;

    core_wait(WRITE_WAIT);

    if (gate_open_at_start !== 1'b0) begin
      $error("lookup gate was not closed when the cell arrived, so the slice was not idle");
    end

    // Every link reaches eight of the destinations, so the cell has eight copies
    if (write_count != 8) begin
      $error("%0d descriptors written, expected 8", write_count);
    end

    if (write_time < 0.0) begin
      $error("no descriptor written within %0d cycles of E0", WRITE_WAIT);
    end else begin
      $display("latency_gate_open_at_e0 %0d", gate_open_at_start);
      $display("latency_first_queue %0d", write_queue);
      $display("latency_descriptor_writes %0d", write_count);
      $display("latency_cycles %0d", $rtoi((write_time - start_time) / CORE_PERIOD + 0.5));
    end
    $finish;
  end

endmodule
