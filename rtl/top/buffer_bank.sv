// ============================================================================
// buffer_bank.sv
// One buffer bank of four columns and its beat register
// ============================================================================

module buffer_bank (
  input  logic         clock,
  input  logic         reset,

  // Writer
  input  logic         write_enable,
  input  logic [7:0]   write_pointer,
  input  logic [255:0] write_data,

  // Reading partition
  input  logic         read_enable,
  input  logic [7:0]   read_pointer,

  // Beat bus to the read hub
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic         pending
);

  // --------------------------------------------------------------------------
  // Columns
  // --------------------------------------------------------------------------

  logic [255:0] column_data [4];
  logic [3:0]   column_write;
  logic [3:0]   column_read;

  for (genvar column = 0; column < 4; column++) begin : g_column
    assign column_write[column] = write_enable && write_pointer[7:6] == 2'(column);
    assign column_read[column]  = read_enable && read_pointer[7:6] == 2'(column);

    sram_buffer u_macro (
      .clock      (clock),
      .enable     (column_write[column] || column_read[column]),
      .write      (column_write[column]),
      .address    (column_write[column] ? write_pointer[5:0] : read_pointer[5:0]),
      .write_data (write_data),
      .read_data  (column_data[column])
    );
  end

  // --------------------------------------------------------------------------
  // Beat register
  // --------------------------------------------------------------------------

  // The column select is held one-hot and once for every 32 bits of the
  // beat, because a single select register drove all 1,024 multiplexer
  // inputs through a tree of buffers too slow for the cycle.
  localparam int SLICES = 8;
  localparam int SLICE_WIDTH = 256 / SLICES;

  logic         read_q;
  logic [3:0]   column_select_q [SLICES];
  logic         beat_valid_q;
  logic [255:0] selected_data;
  logic [255:0] beat_data_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      read_q       <= 1'b0;
      beat_valid_q <= 1'b0;
    end else begin
      read_q       <= read_enable;
      beat_valid_q <= read_q;
    end
  end

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      selected_data[slice * SLICE_WIDTH +: SLICE_WIDTH] = '0;
      for (int column = 0; column < 4; column++) begin
        if (column_select_q[slice][column]) begin
          selected_data[slice * SLICE_WIDTH +: SLICE_WIDTH] |= column_data[column][slice * SLICE_WIDTH +: SLICE_WIDTH];
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      column_select_q[slice] <= 4'd1 << read_pointer[7:6];
    end
    beat_data_q <= selected_data;
  end

  assign beat_valid = beat_valid_q;
  assign beat_data  = beat_data_q;
  assign pending    = read_q || beat_valid_q;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  assert property (@(posedge clock) disable iff (reset)
                   (column_write & column_read) == 4'd0)
    else $error("buffer macro read and written in one cycle");

endmodule
