// ============================================================================
// register_master.sv
// Four-phase master on the register port
// ============================================================================

`timescale 1ns/1ps

module register_master (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        checking,
  input  logic        target_ready,
  output logic        req,
  output logic        write,
  output logic [15:0] addr,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic [31:0] rdata
);

  import bulwark_model::*;

  localparam int TIMEOUT_CYCLES = 2000;
  localparam int ACK_BOUND      = 16;

  // ==========================================================================
  // State
  // ==========================================================================

  logic    request    = 0;
  logic    ack_before = 0;
  logic    req_before = 0;
  logic    reset_before = 0;
  int      accesses   = 0;
  realtime request_time;
  realtime ack_time;

  initial begin
    write = 0;
    addr  = '0;
    wdata = '0;
  end

  // The master belongs to the management domain and drops its request
  // while that domain is in reset.
  assign req = request & reset_n;

  // ==========================================================================
  // One access
  // ==========================================================================

  // completed stays 0 when the management reset ends the access early.
  task automatic access(input bit is_write, input logic [15:0] address, input logic [31:0] value,
                        output logic [31:0] result, output bit completed);
    int waited;
    bit bounded;
    completed = 0;
    result    = '0;

    // Request
    @(negedge clock);
    if (!reset_n) begin
      return;
    end
    request       = 1;
    write         = is_write;
    addr          = address;
    wdata         = value;
    request_time  = $realtime;

    // Acknowledge, within the bound while the core domain runs
    waited  = 0;
    bounded = target_ready;
    forever begin
      @(posedge clock);
      if (!reset_n) begin
        request = 0;
        return;
      end
      if (ack) begin
        break;
      end
      bounded = bounded && target_ready;
      waited++;
      if (bounded && waited >= ACK_BOUND && checking) begin
        fail($sformatf("register access to %04x not acknowledged within %0d cycles", address, ACK_BOUND));
      end
      if (waited > TIMEOUT_CYCLES) begin
        fail($sformatf("register access to %04x got no acknowledge", address));
      end
    end
    result   = rdata;
    ack_time = $realtime;

    // Release
    @(negedge clock);
    request  = 0;
    waited = 0;
    forever begin
      @(posedge clock);
      if (!reset_n) begin
        return;
      end
      if (!ack) begin
        break;
      end
      waited++;
      if (waited > TIMEOUT_CYCLES) begin
        fail($sformatf("register access to %04x kept its acknowledge", address));
      end
    end
    accesses++;
    completed = 1;
  endtask

  // ==========================================================================
  // Handshake checks
  // ==========================================================================

  always @(posedge clock) begin
    if (checking && reset_n && reset_before) begin
      if (ack && !ack_before && !req_before) begin
        fail("mgmt_ack rose without a request");
      end
      if (!ack && ack_before && req_before) begin
        fail("mgmt_ack fell while the request was held");
      end
    end
    if (checking && !reset_n && !reset_before && ack) begin
      fail("mgmt_ack high during the management reset");
    end
    ack_before   = ack;
    req_before   = req;
    reset_before = reset_n;
  end

endmodule
