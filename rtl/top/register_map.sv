// ============================================================================
// register_map.sv
// Register decode, event counters and group table access
// ============================================================================

module register_map (
  input  logic        clock,
  input  logic        reset,

  // Access from the register port
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_write_data,
  output logic        access_done,
  output logic [31:0] access_read_data,

  // Group table
  output logic        table_request,
  output logic        table_write,
  output logic [9:0]  table_group,
  output logic [63:0] table_write_data,
  input  logic        table_grant,
  input  logic [63:0] table_read_data,

  // Status sources
  input  logic [63:0] reachable [8],
  input  logic [8:0]  free_cells,
  input  logic [3:0]  pending_cells,

  // Counted events
  input  logic        cell_in,
  input  logic        cell_dropped,
  input  logic        protocol_error,
  input  logic        copies_written,
  input  logic [3:0]  copies
);

  // --------------------------------------------------------------------------
  // Address map
  // --------------------------------------------------------------------------

  localparam logic [15:0] CELLS_IN        = 16'h0900;
  localparam logic [15:0] CELLS_DROPPED   = 16'h0901;
  localparam logic [15:0] PROTOCOL_ERRORS = 16'h0902;
  localparam logic [15:0] COPIES_OUT      = 16'h0903;
  localparam logic [15:0] CONTROL         = 16'h0910;
  localparam logic [15:0] STATUS          = 16'h0911;

  logic is_group;
  logic is_reach;
  logic high_half;
  logic granted_q;
  logic table_done_q;
  logic finish;
  logic done_q;

  assign is_group  = access_address[15:11] == 5'd0;
  assign is_reach  = access_address[15:4] == 12'h080;
  assign high_half = access_address[0];

  // --------------------------------------------------------------------------
  // Group table access
  // --------------------------------------------------------------------------

  // The low word of an entry is staged and written with the high word, so a
  // lookup never sees half of a new entry.
  logic [31:0] staged_low_q;

  assign table_request    = access_valid && is_group && !granted_q && !table_done_q && !done_q
                         && !(access_write && !high_half);
  assign table_write      = access_write;
  assign table_group      = access_address[10:1];
  assign table_write_data = {access_write_data, staged_low_q};

  always_ff @(posedge clock) begin
    if (reset) begin
      staged_low_q <= 32'd0;
      granted_q    <= 1'b0;
      table_done_q <= 1'b0;
    end else begin
      if (access_valid && is_group && access_write && !high_half) begin
        staged_low_q <= access_write_data;
      end
      granted_q    <= table_request && table_grant;
      table_done_q <= granted_q;
    end
  end

  // The addressed half of the table word is registered in the cycle after
  // the grant, while the memory output is still that of the access, because
  // the group tables lie far from the rest of the read multiplexer.
  logic [31:0] table_data_q;

  always_ff @(posedge clock) begin
    if (granted_q) begin
      table_data_q <= high_half ? table_read_data[63:32] : table_read_data[31:0];
    end
  end

  // A table access finishes two cycles after its grant, which also keeps the
  // lookup's issue decision out of the register port's paths. Every access is
  // reported done one cycle after it finishes, with the read data registered
  // here, because the read sources lie far from the register port.
  assign finish = access_valid && !done_q && (!is_group || (access_write && !high_half) || table_done_q);

  always_ff @(posedge clock) begin
    if (reset) begin
      done_q <= 1'b0;
    end else begin
      done_q <= finish;
    end
  end

  assign access_done = done_q;

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  logic [31:0] cells_in_q;
  logic [31:0] cells_dropped_q;
  logic [31:0] protocol_errors_q;
  logic [31:0] copies_out_q;
  logic        clear;

  assign clear = access_done && access_write && access_address == CONTROL && access_write_data[0];

  // Events are registered before the adders, which are far from their sources
  logic       cell_in_q;
  logic       cell_dropped_q;
  logic       protocol_error_q;
  logic [3:0] copies_q;

  always_ff @(posedge clock) begin
    if (reset) begin
      cell_in_q        <= 1'b0;
      cell_dropped_q   <= 1'b0;
      protocol_error_q <= 1'b0;
      copies_q         <= 4'd0;
    end else begin
      cell_in_q        <= cell_in;
      cell_dropped_q   <= cell_dropped;
      protocol_error_q <= protocol_error;
      copies_q         <= copies_written ? copies : 4'd0;
    end
  end

  always_ff @(posedge clock) begin
    if (reset || clear) begin
      cells_in_q        <= 32'd0;
      cells_dropped_q   <= 32'd0;
      protocol_errors_q <= 32'd0;
      copies_out_q      <= 32'd0;
    end else begin
      cells_in_q        <= cells_in_q + 32'(cell_in_q);
      cells_dropped_q   <= cells_dropped_q + 32'(cell_dropped_q);
      protocol_errors_q <= protocol_errors_q + 32'(protocol_error_q);
      copies_out_q      <= copies_out_q + 32'(copies_q);
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_data;
  logic [31:0] read_data_q;

  always_comb begin
    if (is_group) begin
      read_data = table_data_q;
    end else if (is_reach) begin
      read_data = reachable[access_address[3:1]][32 * high_half +: 32];
    end else begin
      case (access_address)
        CELLS_IN:        read_data = cells_in_q;
        CELLS_DROPPED:   read_data = cells_dropped_q;
        PROTOCOL_ERRORS: read_data = protocol_errors_q;
        COPIES_OUT:      read_data = copies_out_q;
        STATUS:          read_data = {12'd0, pending_cells, 7'd0, free_cells};
        default:         read_data = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (finish) begin
      read_data_q <= read_data;
    end
  end

  assign access_read_data = read_data_q;

endmodule
