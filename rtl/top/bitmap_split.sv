// ============================================================================
// bitmap_split.sv
// Destination bitmap split over the eight links
// ============================================================================

module bitmap_split (
  input  logic        clock,
  input  logic        reset,
  input  logic [63:0] bitmap,
  input  logic        load,
  input  logic        rotate,
  input  logic [63:0] reachable [8],
  input  logic [7:0]  link_count [8],
  output logic        stall,
  output logic [63:0] sub_bitmap [8],
  output logic [7:0]  links,
  output logic [3:0]  copies
);

  // --------------------------------------------------------------------------
  // Link order
  // --------------------------------------------------------------------------

  // ahead_q[link][other] is set when other wins over link: a lower queue
  // level, or the same level and nearer after the start link. The order is
  // registered one cycle early to keep the split within one cycle.
  logic [2:0] start_q;
  logic [7:0] full_q;
  logic [7:0] ahead_q [8];

  always_ff @(posedge clock) begin
    if (reset) begin
      start_q <= 3'd0;
    end else if (rotate) begin
      start_q <= start_q + 3'd1;
    end
  end

  logic [7:0] ahead [8];

  for (genvar link = 0; link < 8; link++) begin : g_order
    logic [2:0] link_rank;

    assign link_rank = 3'(link) - start_q;

    for (genvar other = 0; other < 8; other++) begin : g_other
      logic [2:0] other_rank;

      assign other_rank        = 3'(other) - start_q;
      assign ahead[link][other] = (link_count[other][6:5] < link_count[link][6:5])
                               || (link_count[other][6:5] == link_count[link][6:5] && other_rank < link_rank);
    end
  end

  always_ff @(posedge clock) begin
    for (int link = 0; link < 8; link++) begin
      full_q[link]  <= link_count[link][7];
      ahead_q[link] <= ahead[link];
    end
  end

  // --------------------------------------------------------------------------
  // Per destination choice
  // --------------------------------------------------------------------------

  logic [63:0] chosen [8];
  logic [63:0] blocked;

  for (genvar destination = 0; destination < 64; destination++) begin : g_destination
    logic [7:0] wanted;
    logic [7:0] open_links;

    for (genvar link = 0; link < 8; link++) begin : g_link
      assign wanted[link]     = bitmap[destination] && reachable[link][destination];
      assign open_links[link] = wanted[link] && !full_q[link];
      assign chosen[link][destination] = open_links[link] && !(|(open_links & ahead_q[link]));
    end

    assign blocked[destination] = (|wanted) && !(|open_links);
  end

  assign stall = |blocked;

  // --------------------------------------------------------------------------
  // Split register
  // --------------------------------------------------------------------------

  logic [63:0] sub_bitmap_q [8];
  logic [7:0]  links_q;

  always_ff @(posedge clock) begin
    if (load) begin
      for (int link = 0; link < 8; link++) begin
        sub_bitmap_q[link] <= chosen[link];
        links_q[link]      <= |chosen[link];
      end
    end
  end

  assign sub_bitmap = sub_bitmap_q;
  assign links      = links_q;

  always_comb begin
    copies = 4'd0;
    for (int link = 0; link < 8; link++) begin
      copies = copies + 4'(links_q[link]);
    end
  end

endmodule
