// ============================================================================
// scan_bulwark_fe_tb.sv
// Scan shift through the top's own chains, placed netlist
// ============================================================================

`timescale 1ns/1ps

module scan_bulwark_fe_tb;

  localparam real SHIFT_PERIOD = 10.0;

  logic         core_clk   = 0;
  logic         core_rst_n = 1;
  logic         pg_clk0    = 0;
  logic         pg_clk1    = 0;
  logic         pg_clk2    = 0;
  logic         pg_clk3    = 0;
  logic         pg_rst_n0  = 1;
  logic         pg_rst_n1  = 1;
  logic         pg_rst_n2  = 1;
  logic         pg_rst_n3  = 1;
  logic         mgmt_clk   = 0;
  logic         mgmt_rst_n = 1;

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

  logic         scan_en = 1;
  logic [49:0]  scan_in;
  logic [49:0]  scan_out;

  bulwark_fe dut (.*);

  // Every clock pin runs the shift clock in phase
  always #(SHIFT_PERIOD / 2.0) core_clk = ~core_clk;
  always #(SHIFT_PERIOD / 2.0) pg_clk0  = ~pg_clk0;
  always #(SHIFT_PERIOD / 2.0) pg_clk1  = ~pg_clk1;
  always #(SHIFT_PERIOD / 2.0) pg_clk2  = ~pg_clk2;
  always #(SHIFT_PERIOD / 2.0) pg_clk3  = ~pg_clk3;
  always #(SHIFT_PERIOD / 2.0) mgmt_clk = ~mgmt_clk;

  // Chains 0 to 9 are the top's own, and the partitions' scan inputs stay low
  assign scan_in[49:10] = '0;

  scan_shift_checker #(.CHAINS(10)) u_checker (
    .clock    (core_clk),
    .scan_in  (scan_in[9:0]),
    .scan_out (scan_out[9:0])
  );

endmodule
