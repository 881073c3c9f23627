// ============================================================================
// sram_descriptor.sv
// Descriptor macro with writes held back five cycles
// ============================================================================

module sram_descriptor (
  input  logic         clock,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  localparam int DELAY = 5;

  logic         write_q   [DELAY];
  logic [7:0]   address_q [DELAY];
  logic [127:0] data_q    [DELAY];

  always_ff @(posedge clock) begin
    write_q[0]   <= enable && write;
    address_q[0] <= address;
    data_q[0]    <= write_data;
    for (int stage = 1; stage < DELAY; stage++) begin
      write_q[stage]   <= write_q[stage - 1];
      address_q[stage] <= address_q[stage - 1];
      data_q[stage]    <= data_q[stage - 1];
    end
  end

  fakeram_256x128 u_macro (
    .clk     (clock),
    .ce_in   (write_q[DELAY - 1] || (enable && !write)),
    .we_in   (write_q[DELAY - 1]),
    .addr_in (write_q[DELAY - 1] ? address_q[DELAY - 1] : address),
    .wd_in   (data_q[DELAY - 1]),
    .rd_out  (read_data)
  );

endmodule
