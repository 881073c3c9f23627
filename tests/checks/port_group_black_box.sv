// ============================================================================
// port_group_black_box.sv
// Empty partition for top-level netlist simulation
// ============================================================================

module port_group (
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
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  // The partition's chains are shifted on its own netlist
  assign desc_credit   = 'x;
  assign fetch_valid   = 'x;
  assign fetch_link    = 'x;
  assign fetch_pointer = 'x;
  assign fetch_discard = 'x;
  assign link0_data    = 'x;
  assign link0_valid   = 'x;
  assign link0_sop     = 'x;
  assign link0_ready   = 'x;
  assign link1_data    = 'x;
  assign link1_valid   = 'x;
  assign link1_sop     = 'x;
  assign link1_ready   = 'x;
  assign scan_out      = 'x;

endmodule
