// ============================================================================
// register_port.sv
// Management request handshake and crossing to core_clk
// ============================================================================

module register_port (
  input  logic        mgmt_clock,
  input  logic        mgmt_reset,
  input  logic        core_clock,
  input  logic        region_clock,
  input  logic        core_reset,

  // Management port
  input  logic        mgmt_req,
  input  logic        mgmt_write,
  input  logic [15:0] mgmt_addr,
  input  logic [31:0] mgmt_wdata,
  output logic        mgmt_ack,
  output logic [31:0] mgmt_rdata,

  // Core side access
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic [31:0] access_read_data,

  output logic        busy,
  output logic        wake
);

  // --------------------------------------------------------------------------
  // Management side
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_ACK,
    PORT_RELEASE
  } port_state_t;

  port_state_t port_state_q;
  logic        req_q;
  logic        request_q;
  logic        ack_q;
  logic        hold_write_q;
  logic [15:0] hold_address_q;
  logic [31:0] hold_data_q;
  logic [31:0] rdata_q;
  logic        done_synchronized;
  logic [31:0] core_read_data_q;

  // The request level falls in the edge that raises the acknowledge, so
  // that no request level is high once its access is acknowledged: a core
  // reset after the acknowledge cannot carry the access out again.
  always_ff @(posedge mgmt_clock) begin
    if (mgmt_reset) begin
      port_state_q <= PORT_IDLE;
      req_q        <= 1'b0;
      request_q    <= 1'b0;
      ack_q        <= 1'b0;
    end else begin
      req_q <= mgmt_req;
      case (port_state_q)
        PORT_IDLE: begin
          if (req_q && !done_synchronized) begin
            request_q    <= 1'b1;
            port_state_q <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (done_synchronized) begin
            request_q    <= 1'b0;
            ack_q        <= 1'b1;
            port_state_q <= PORT_ACK;
          end
        end
        PORT_ACK: begin
          if (!req_q) begin
            port_state_q <= PORT_RELEASE;
          end
        end
        default: begin
          if (!done_synchronized) begin
            ack_q        <= 1'b0;
            port_state_q <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // Address and data stay held from the request to the acknowledge
  always_ff @(posedge mgmt_clock) begin
    if (port_state_q == PORT_IDLE) begin
      hold_write_q   <= mgmt_write;
      hold_address_q <= mgmt_addr;
      hold_data_q    <= mgmt_wdata;
    end
    if (port_state_q == PORT_WAIT && done_synchronized) begin
      rdata_q <= core_read_data_q;
    end
  end

  assign mgmt_ack   = ack_q;
  assign mgmt_rdata = rdata_q;

  // --------------------------------------------------------------------------
  // Crossing
  // --------------------------------------------------------------------------

  logic done_q;
  logic request_synchronized;

  sync_bit u_request_sync (
    .clock    (core_clock),
    .reset    (core_reset),
    .data_in  (request_q),
    .data_out (request_synchronized)
  );

  sync_bit u_done_sync (
    .clock    (mgmt_clock),
    .reset    (mgmt_reset),
    .data_in  (done_q),
    .data_out (done_synchronized)
  );

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_DONE
  } core_state_t;

  core_state_t core_state_q;
  logic        core_write_q;
  logic [15:0] core_address_q;
  logic [31:0] core_data_q;

  always_ff @(posedge region_clock) begin
    if (core_reset) begin
      core_state_q <= CORE_IDLE;
      done_q       <= 1'b0;
    end else begin
      case (core_state_q)
        CORE_IDLE: begin
          if (request_synchronized) begin
            core_state_q <= CORE_ACCESS;
          end
        end
        CORE_ACCESS: begin
          if (access_done) begin
            done_q       <= 1'b1;
            core_state_q <= CORE_DONE;
          end
        end
        default: begin
          if (!request_synchronized) begin
            done_q       <= 1'b0;
            core_state_q <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge region_clock) begin
    if (core_state_q == CORE_IDLE && request_synchronized) begin
      core_write_q   <= hold_write_q;
      core_address_q <= hold_address_q;
      core_data_q    <= hold_data_q;
    end
    if (core_state_q == CORE_ACCESS && access_done) begin
      core_read_data_q <= access_read_data;
    end
  end

  assign access_valid      = core_state_q == CORE_ACCESS;
  assign access_write      = core_write_q;
  assign access_address    = core_address_q;
  assign access_write_data = core_data_q;

  assign busy = core_state_q != CORE_IDLE;
  assign wake = request_synchronized;

endmodule
