// ============================================================================
// port_group_crossing_fifo.sv
// Core-to-pg beat FIFO with cyclic Gray pointers
// ============================================================================

module port_group_crossing_fifo #(
  parameter int DEPTH       = 12,
  parameter int WIDTH       = 257,
  parameter int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                   write_clock,
  input  logic                   write_reset,
  input  logic                   write_valid,
  input  logic [WIDTH-1:0]       write_data,
  output logic [COUNT_WIDTH-1:0] fill,
  input  logic                   read_clock,
  input  logic                   read_reset,
  input  logic                   read_valid,
  output logic                   not_empty,
  output logic [WIDTH-1:0]       read_data
);

  // ---------------------------------------------------------------------------
  // Pointer code
  // ---------------------------------------------------------------------------
  // The pointers count modulo 2 * DEPTH. They take the middle 2 * DEPTH codes
  // of the reflected Gray sequence of INDEX_WIDTH bits, whose first and last
  // codes differ only in the top bit, so the wrap is also a one-bit step.
  localparam int STATES        = 2 * DEPTH;
  localparam int INDEX_WIDTH   = $clog2(STATES);
  localparam int ADDRESS_WIDTH = $clog2(DEPTH);
  localparam int OFFSET        = ((1 << INDEX_WIDTH) - STATES) / 2;

  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX   = INDEX_WIDTH'(STATES - 1);
  localparam logic [ADDRESS_WIDTH-1:0] LAST_ADDRESS = ADDRESS_WIDTH'(DEPTH - 1);
  localparam logic [INDEX_WIDTH-1:0] OFFSET_VALUE = INDEX_WIDTH'(OFFSET);
  localparam logic [INDEX_WIDTH-1:0] RESET_GRAY   = OFFSET_VALUE ^ (OFFSET_VALUE >> 1);

  function automatic logic [INDEX_WIDTH-1:0] gray_of(input logic [INDEX_WIDTH-1:0] index);
    logic [INDEX_WIDTH-1:0] code;
    code = index + OFFSET_VALUE;
    return code ^ (code >> 1);
  endfunction

  function automatic logic [INDEX_WIDTH-1:0] index_of(input logic [INDEX_WIDTH-1:0] gray);
    logic [INDEX_WIDTH-1:0] code;
    code[INDEX_WIDTH-1] = gray[INDEX_WIDTH-1];
    for (int position = INDEX_WIDTH - 2; position >= 0; position--) begin
      code[position] = code[position + 1] ^ gray[position];
    end
    return code - OFFSET_VALUE;
  endfunction

  logic [WIDTH-1:0]         storage [DEPTH];
  logic [INDEX_WIDTH-1:0]   write_index_q;
  logic [ADDRESS_WIDTH-1:0] write_address_q;
  logic [INDEX_WIDTH-1:0]   write_gray_q;
  logic [INDEX_WIDTH-1:0]   write_index_next;
  logic [INDEX_WIDTH-1:0]   read_gray_in_write;
  logic [INDEX_WIDTH-1:0]   read_index_in_write_q;
  logic [INDEX_WIDTH:0]     difference;
  logic [INDEX_WIDTH-1:0]   read_index_q;
  logic [ADDRESS_WIDTH-1:0] read_address_q;
  logic [INDEX_WIDTH-1:0]   read_gray_q;
  logic [INDEX_WIDTH-1:0]   read_index_next;
  logic [INDEX_WIDTH-1:0]   write_gray_in_read;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------
  always_ff @(posedge write_clock) begin
    if (write_valid) begin
      storage[write_address_q] <= write_data;
    end
  end

  assign write_index_next = (write_index_q == LAST_INDEX) ? '0 : write_index_q + 1'b1;

  always_ff @(posedge write_clock) begin
    if (write_reset) begin
      write_index_q   <= '0;
      write_address_q <= '0;
      write_gray_q    <= RESET_GRAY;
    end else if (write_valid) begin
      write_index_q   <= write_index_next;
      write_address_q <= (write_address_q == LAST_ADDRESS) ? '0 : write_address_q + 1'b1;
      write_gray_q    <= gray_of(write_index_next);
    end
  end

  for (genvar position = 0; position < INDEX_WIDTH; position++) begin : g_read_sync
    sync_bit #(
      .RESET_VALUE (int'(RESET_GRAY[position]))
    ) u_sync (
      .clock    (write_clock),
      .reset    (write_reset),
      .data_in  (read_gray_q[position]),
      .data_out (read_gray_in_write[position])
    );
  end

  always_ff @(posedge write_clock) begin
    if (write_reset) begin
      read_index_in_write_q <= '0;
    end else begin
      read_index_in_write_q <= index_of(read_gray_in_write);
    end
  end

  // Fill against the synchronized read pointer, which can only overstate it
  assign difference = {1'b0, write_index_q} - {1'b0, read_index_in_write_q};
  assign fill       = COUNT_WIDTH'(difference[INDEX_WIDTH] ? difference + (INDEX_WIDTH + 1)'(STATES) : difference);

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------
  assign read_index_next = (read_index_q == LAST_INDEX) ? '0 : read_index_q + 1'b1;

  always_ff @(posedge read_clock) begin
    if (read_reset) begin
      read_index_q   <= '0;
      read_address_q <= '0;
      read_gray_q    <= RESET_GRAY;
    end else if (read_valid) begin
      read_index_q   <= read_index_next;
      read_address_q <= (read_address_q == LAST_ADDRESS) ? '0 : read_address_q + 1'b1;
      read_gray_q    <= gray_of(read_index_next);
    end
  end

  for (genvar position = 0; position < INDEX_WIDTH; position++) begin : g_write_sync
    sync_bit #(
      .RESET_VALUE (int'(RESET_GRAY[position]))
    ) u_sync (
      .clock    (read_clock),
      .reset    (read_reset),
      .data_in  (write_gray_q[position]),
      .data_out (write_gray_in_read[position])
    );
  end

  // Both pointers use one code, so the FIFO is empty exactly when they match
  assign not_empty = write_gray_in_read != read_gray_q;

  // Read multiplexer as an AND-OR over the entries, so that no address past
  // the last entry is left undefined
  always_comb begin
    read_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      read_data = read_data | (storage[entry] & {WIDTH{read_address_q == ADDRESS_WIDTH'(entry)}});
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  no_overflow : assert property (@(posedge write_clock) disable iff (write_reset)
    write_valid |-> fill < COUNT_WIDTH'(DEPTH));

  no_underrun : assert property (@(posedge read_clock) disable iff (read_reset)
    read_valid |-> not_empty);

endmodule
