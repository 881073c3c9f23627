// ============================================================================
// port_group_link_transmit.sv
// FIFO read, gearbox, CRC insertion and link outputs
// ============================================================================

module port_group_link_transmit (
  input  logic         clock,
  input  logic         reset,
  input  logic         fifo_not_empty,
  input  logic [256:0] fifo_data,
  output logic         fifo_read,
  input  logic         credit_available,
  output logic         credit_spend,
  output logic [127:0] link_data,
  output logic         link_valid,
  output logic         link_sop,
  output logic         link_ready
);

  logic         start_cell;
  logic         in_cell_q;
  logic [2:0]   word_index_q;
  logic [127:0] high_half_q;
  logic [127:0] word_q;
  logic         word_valid_q;
  logic         word_start_q;
  logic         word_last_q;
  logic [31:0]  crc_q;
  logic [31:0]  crc_next;
  logic [31:0]  crc_last;
  logic [127:0] data_q;
  logic         valid_q;
  logic         sop_q;
  logic         ready_q;

  // ---------------------------------------------------------------------------
  // FIFO read and gearbox
  // ---------------------------------------------------------------------------
  // Word k of a cell comes from beat k / 2, low half first. A beat is read
  // for every even word, and the cell starts only on a start beat with a
  // credit in hand.
  assign start_cell = ~in_cell_q & fifo_not_empty & fifo_data[256] & credit_available;
  assign fifo_read  = start_cell | (in_cell_q & ~word_index_q[0]);

  always_ff @(posedge clock) begin
    if (reset) begin
      in_cell_q    <= 1'b0;
      word_index_q <= '0;
      word_valid_q <= 1'b0;
      word_start_q <= 1'b0;
      word_last_q  <= 1'b0;
    end else begin
      word_valid_q <= start_cell | in_cell_q;
      word_start_q <= start_cell;
      word_last_q  <= in_cell_q & (word_index_q == 3'd7);
      if (start_cell) begin
        in_cell_q    <= 1'b1;
        word_index_q <= 3'd1;
      end else if (in_cell_q) begin
        in_cell_q    <= word_index_q != 3'd7;
        word_index_q <= word_index_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (fifo_read) begin
      word_q      <= fifo_data[127:0];
      high_half_q <= fifo_data[255:128];
    end else if (in_cell_q) begin
      word_q      <= high_half_q;
    end
  end

  // ---------------------------------------------------------------------------
  // CRC
  // ---------------------------------------------------------------------------
  // Words 0 to 6 update the register. Word 7 takes its CRC over its low 96
  // bits from the same register, so the CRC needs no extra stage.
  port_group_crc32_step #(
    .DATA_WIDTH (128)
  ) u_crc_word (
    .crc_in  (crc_q),
    .data    (word_q),
    .crc_out (crc_next)
  );

  port_group_crc32_step #(
    .DATA_WIDTH (96)
  ) u_crc_last (
    .crc_in  (crc_q),
    .data    (word_q[95:0]),
    .crc_out (crc_last)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      crc_q <= '1;
    end else if (word_valid_q) begin
      crc_q <= word_last_q ? '1 : crc_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clock) begin
    if (reset) begin
      valid_q <= 1'b0;
      sop_q   <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      valid_q <= word_valid_q;
      sop_q   <= word_start_q;
      ready_q <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    data_q <= word_last_q ? {~crc_last, word_q[95:0]} : word_q;
  end

  // The credit goes when word 0 enters the output register, so a cell cut
  // before that keeps it.
  assign credit_spend = word_start_q & ~reset;

  assign link_data  = data_q;
  assign link_valid = valid_q;
  assign link_sop   = sop_q;
  assign link_ready = ready_q;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  head_is_start_beat : assert property (@(posedge clock) disable iff (reset)
    (!in_cell_q && fifo_not_empty) |-> fifo_data[256]);

  later_beat_not_start : assert property (@(posedge clock) disable iff (reset)
    (in_cell_q && fifo_read) |-> !fifo_data[256]);

endmodule
