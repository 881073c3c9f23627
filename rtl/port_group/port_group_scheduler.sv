// ============================================================================
// port_group_scheduler.sv
// Link scheduler with FIFO room accounting
// ============================================================================

module port_group_scheduler #(
  parameter int FIFO_DEPTH  = 12,
  parameter int COUNT_WIDTH = 4
) (
  input  logic                        clock,
  input  logic                        reset,
  input  logic                        path_reset,
  input  logic [1:0]                  head_valid,
  input  logic                        fetch_busy,
  input  logic [1:0][COUNT_WIDTH-1:0] fill,
  input  logic [1:0]                  beat_done,
  output logic                        grant,
  output logic                        grant_link,
  output logic                        grant_discard,
  output logic                        busy
);

  // Beats in flight: one held request and up to four accepted fetches
  localparam int FLIGHT_WIDTH = 5;
  localparam int USED_WIDTH   = FLIGHT_WIDTH + 1;
  localparam logic [USED_WIDTH-1:0] ROOM_LIMIT = USED_WIDTH'(FIFO_DEPTH - 4);

  logic [1:0][FLIGHT_WIDTH-1:0] in_flight_q;
  logic [1:0][USED_WIDTH-1:0]   used_q;
  logic [1:0]                   eligible;
  logic                         last_link_q;
  logic                         tie;
  logic                         fewer_on_link1;

  // ---------------------------------------------------------------------------
  // Room accounting
  // ---------------------------------------------------------------------------
  // used_q lags by a cycle. Grants are at least two cycles apart, so the
  // reservation of the last grant is always included, and a stale read
  // pointer only overstates the fill.
  for (genvar link = 0; link < 2; link++) begin : g_link
    logic reserve;

    assign reserve = grant & (grant_link == 1'(link)) & ~grant_discard;

    always_ff @(posedge clock) begin
      if (reset) begin
        in_flight_q[link] <= '0;
        used_q[link]      <= '0;
      end else begin
        in_flight_q[link] <= in_flight_q[link] + (reserve ? FLIGHT_WIDTH'(4) : '0) - FLIGHT_WIDTH'(beat_done[link]);
        used_q[link]      <= USED_WIDTH'(fill[link]) + USED_WIDTH'(in_flight_q[link]);
      end
    end

    assign eligible[link] = head_valid[link] & (path_reset | (used_q[link] <= ROOM_LIMIT));
  end

  // ---------------------------------------------------------------------------
  // Link choice
  // ---------------------------------------------------------------------------
  // Fewer beats first, and alternate on a tie or while discarding
  assign tie            = path_reset | (used_q[0] == used_q[1]);
  assign fewer_on_link1 = used_q[1] < used_q[0];

  assign grant         = ~fetch_busy & (eligible != 2'b00);
  assign grant_discard = path_reset;

  always_comb begin
    if (eligible == 2'b11) begin
      grant_link = tie ? ~last_link_q : fewer_on_link1;
    end else begin
      grant_link = eligible[1];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      last_link_q <= 1'b1;
    end else if (grant) begin
      last_link_q <= grant_link;
    end
  end

  assign busy = (used_q[0] != '0) | (used_q[1] != '0);

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  for (genvar link = 0; link < 2; link++) begin : g_check
    no_flight_underflow : assert property (@(posedge clock) disable iff (reset)
      beat_done[link] |-> in_flight_q[link] != '0);
  end

endmodule
