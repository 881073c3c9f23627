// ============================================================================
// port_group_crc32_step.sv
// CRC-32 update over one data word
// ============================================================================

module port_group_crc32_step #(
  parameter int DATA_WIDTH = 128
) (
  input  logic [31:0]           crc_in,
  input  logic [DATA_WIDTH-1:0] data,
  output logic [31:0]           crc_out
);

  // Reflected IEEE 802.3 polynomial, data taken from bit 0 upwards as zlib
  // takes bytes from byte 0 and bits from the least significant.
  localparam logic [31:0] POLYNOMIAL  = 32'hEDB8_8320;
  localparam int          INPUT_WIDTH = DATA_WIDTH + 32;

  // Each output bit is the parity of a fixed set of input bits. The sets
  // come from running the bit-serial update on one input bit at a time.
  function automatic logic [31:0][INPUT_WIDTH-1:0] build_matrix();
    logic [31:0][INPUT_WIDTH-1:0] matrix;
    logic [INPUT_WIDTH-1:0]       unit;
    logic [31:0]                  state;
    logic                         feedback;
    for (int column = 0; column < INPUT_WIDTH; column++) begin
      unit  = '0;
      unit[column] = 1'b1;
      state = unit[31:0];
      for (int position = 0; position < DATA_WIDTH; position++) begin
        feedback = state[0] ^ unit[32 + position];
        state    = (state >> 1) ^ (feedback ? POLYNOMIAL : 32'h0);
      end
      for (int row = 0; row < 32; row++) begin
        matrix[row][column] = state[row];
      end
    end
    return matrix;
  endfunction

  localparam logic [31:0][INPUT_WIDTH-1:0] MATRIX = build_matrix();

  logic [INPUT_WIDTH-1:0] inputs;

  assign inputs = {data, crc_in};

  for (genvar row = 0; row < 32; row++) begin : g_row
    assign crc_out[row] = ^(inputs & MATRIX[row]);
  end

endmodule
