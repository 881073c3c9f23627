// ============================================================================
// scan_port_group_tb.sv
// Scan shift through the partition's placed netlist
// ============================================================================

`timescale 1ns/1ps

module scan_port_group_tb;

  localparam real SHIFT_PERIOD = 10.0;

  logic         core_clk   = 0;
  logic         core_rst_n = 1;
  logic         pg_clk     = 0;
  logic         pg_rst_n   = 1;
  logic         core_ready = 0;
  logic         desc_wake  = 0;
  logic         desc_valid = 0;
  logic         desc_link  = 0;
  logic [7:0]   desc_pointer = '0;
  logic [63:0]  desc_bitmap  = '0;
  logic [1:0]   desc_credit;
  logic         fetch_valid;
  logic         fetch_link;
  logic [7:0]   fetch_pointer;
  logic         fetch_discard;
  logic         fetch_accept = 0;
  logic         beat_valid   = 0;
  logic [255:0] beat_data    = '0;
  logic [127:0] link0_data;
  logic [127:0] link1_data;
  logic         link0_valid, link0_sop, link0_ready;
  logic         link1_valid, link1_sop, link1_ready;
  logic         link0_credit = 0;
  logic         link1_credit = 0;
  logic         scan_en      = 1;
  logic [9:0]   scan_in;
  logic [9:0]   scan_out;

  port_group dut (.*);

  // Every clock pin runs the shift clock in phase
  always #(SHIFT_PERIOD / 2.0) core_clk = ~core_clk;
  always #(SHIFT_PERIOD / 2.0) pg_clk   = ~pg_clk;

  scan_shift_checker #(.CHAINS(10)) u_checker (
    .clock    (core_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
