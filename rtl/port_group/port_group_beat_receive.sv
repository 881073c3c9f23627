// ============================================================================
// port_group_beat_receive.sv
// Beat input register and header rewrite
// ============================================================================

module port_group_beat_receive (
  input  logic         clock,
  input  logic         reset,
  input  logic         path_reset,
  input  logic         accepted,
  input  logic         accepted_link,
  input  logic [63:0]  accepted_bitmap,
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  output logic [1:0]   write_valid,
  output logic [256:0] write_data,
  output logic [1:0]   beat_done,
  output logic         busy
);

  // Accepted fetches whose beats are still due. With the planned beat latency
  // of five cycles at most three are outstanding.
  localparam int QUEUE_DEPTH = 4;

  logic                          beat_valid_q;
  logic [255:0]                  beat_data_q;
  logic [QUEUE_DEPTH-1:0]        entry_link_q;
  logic [QUEUE_DEPTH-1:0]        entry_drop_q;
  logic [QUEUE_DEPTH-1:0][63:0]  entry_bitmap_q;
  logic [1:0]                    head_q;
  logic [1:0]                    tail_q;
  logic [2:0]                    count_q;
  logic [1:0]                    beat_index_q;
  logic                          last_beat;
  logic                          head_link;
  logic                          head_drop;
  logic                          first_beat;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clock) begin
    if (reset) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= beat_valid;
    end
  end

  always_ff @(posedge clock) begin
    beat_data_q <= beat_data;
  end

  // ---------------------------------------------------------------------------
  // Outstanding fetches
  // ---------------------------------------------------------------------------
  assign last_beat = beat_valid_q & (beat_index_q == 2'd3);

  always_ff @(posedge clock) begin
    if (reset) begin
      head_q       <= '0;
      tail_q       <= '0;
      count_q      <= '0;
      beat_index_q <= '0;
    end else begin
      if (accepted) begin
        tail_q <= tail_q + 2'd1;
      end
      if (last_beat) begin
        head_q <= head_q + 2'd1;
      end
      if (beat_valid_q) begin
        beat_index_q <= beat_index_q + 2'd1;
      end
      count_q <= count_q + {2'b0, accepted} - {2'b0, last_beat};
    end
  end

  // A path reset drops every fetch still due, so that no part of a cell is
  // written after the FIFO restarts.
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic load;

    assign load = accepted & (tail_q == 2'(entry));

    always_ff @(posedge clock) begin
      if (load) begin
        entry_link_q[entry]   <= accepted_link;
        entry_bitmap_q[entry] <= accepted_bitmap;
      end
    end

    always_ff @(posedge clock) begin
      if (reset) begin
        entry_drop_q[entry] <= 1'b0;
      end else if (load) begin
        entry_drop_q[entry] <= path_reset;
      end else if (path_reset) begin
        entry_drop_q[entry] <= 1'b1;
      end
    end
  end

  assign head_link = entry_link_q[head_q];
  assign head_drop = entry_drop_q[head_q];

  // ---------------------------------------------------------------------------
  // Header rewrite and FIFO write
  // ---------------------------------------------------------------------------
  assign first_beat = beat_index_q == 2'd0;

  assign write_data[256]     = first_beat;
  assign write_data[255:64]  = beat_data_q[255:64];
  assign write_data[63:0]    = first_beat ? entry_bitmap_q[head_q] : beat_data_q[63:0];

  for (genvar link = 0; link < 2; link++) begin : g_link
    assign beat_done[link]   = beat_valid_q & (head_link == 1'(link));
    assign write_valid[link] = beat_done[link] & ~head_drop & ~path_reset;
  end

  assign busy = count_q != '0;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  no_queue_overflow : assert property (@(posedge clock) disable iff (reset)
    accepted |-> count_q != 3'(QUEUE_DEPTH));

  no_unexpected_beat : assert property (@(posedge clock) disable iff (reset)
    beat_valid_q |-> count_q != '0);

endmodule
