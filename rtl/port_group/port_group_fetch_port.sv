// ============================================================================
// port_group_fetch_port.sv
// Fetch request register held until accepted
// ============================================================================

module port_group_fetch_port (
  input  logic            clock,
  input  logic            reset,
  input  logic            grant,
  input  logic            grant_link,
  input  logic            grant_discard,
  input  logic [1:0][7:0] head_pointer,
  input  logic [1:0][63:0] head_bitmap,
  input  logic            fetch_accept,
  output logic            fetch_valid,
  output logic            fetch_link,
  output logic [7:0]      fetch_pointer,
  output logic            fetch_discard,
  output logic [63:0]     fetch_bitmap,
  output logic            accepted
);

  logic        valid_q;
  logic        link_q;
  logic [7:0]  pointer_q;
  logic        discard_q;
  logic [63:0] bitmap_q;

  // ---------------------------------------------------------------------------
  // Request
  // ---------------------------------------------------------------------------
  always_ff @(posedge clock) begin
    if (reset) begin
      valid_q   <= 1'b0;
      link_q    <= 1'b0;
      pointer_q <= '0;
      discard_q <= 1'b0;
    end else if (grant) begin
      valid_q   <= 1'b1;
      link_q    <= grant_link;
      pointer_q <= head_pointer[grant_link];
      discard_q <= grant_discard;
    end else if (fetch_accept) begin
      valid_q   <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (grant) begin
      bitmap_q <= head_bitmap[grant_link];
    end
  end

  assign fetch_valid   = valid_q;
  assign fetch_link    = link_q;
  assign fetch_pointer = pointer_q;
  assign fetch_discard = discard_q;
  assign fetch_bitmap  = bitmap_q;

  // Beats follow only an accepted fetch without the discard flag
  assign accepted = fetch_accept & valid_q & ~discard_q;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  no_grant_while_held : assert property (@(posedge clock) disable iff (reset)
    grant |-> !valid_q);

  accept_only_when_held : assert property (@(posedge clock) disable iff (reset)
    fetch_accept |-> valid_q);

endmodule
