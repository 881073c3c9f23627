// ============================================================================
// link_partner.sv
// Receiver at the far end of one link
// ============================================================================

`timescale 1ns/1ps

module link_partner (
  input  int           link,
  input  logic         clock,
  input  logic         reset_n,
  input  logic         checking,
  input  logic         stall,
  input  logic         early,
  input  logic [127:0] data,
  input  logic         valid,
  input  logic         sop,
  input  logic         ready,
  output logic         credit,
  output int           unspent
);

  import bulwark_model::*;

  localparam int ROOM          = 8;
  localparam int WORDS         = 8;
  localparam int CONSUME_DELAY = 3;
  localparam int CUT_WINDOW    = 4;

  // ==========================================================================
  // State
  // ==========================================================================

  int      granted      = 0;
  int      owed         = 0;
  int      initial_owed = 0;
  bit      initial_due  = 1;
  int      reset_edges  = 0;
  bit      ready_before = 0;
  bit      in_cell      = 0;
  int      words        = 0;
  cell_t   received     = '0;
  int      cut_timer    = 0;
  int      consume_due [$];
  int      cycle        = 0;
  logic    next_credit  = 0;

  initial begin
    credit = 0;
  end

  // ==========================================================================
  // Receive and return credits
  // ==========================================================================

  always @(posedge clock) begin
    cycle++;
    next_credit = 0;

    if (!reset_n) begin
      granted      = 0;
      owed         = 0;
      initial_owed = 0;
      initial_due  = 1;
      reset_edges  = 0;
      ready_before = 0;
      in_cell      = 0;
      words        = 0;
      cut_timer    = 0;
      consume_due.delete();
    end else begin
      // Initial credits at the first rise of ready after reset. With early
      // set, one of them goes in the first cycle after the reset ends
      // instead, which the slice must count whether ready is high or not.
      if (reset_edges < 3) begin
        reset_edges++;
      end
      if (early && initial_due && reset_edges == 2) begin
        next_credit  = 1;
        granted++;
        initial_due  = 0;
        initial_owed = ROOM - 1;
      end else if (ready && !ready_before && initial_due) begin
        initial_owed = ROOM;
        initial_due  = 0;
      end
      ready_before = ready;

      // A cut cell must be explained by ready falling
      if (cut_timer > 0) begin
        if (!ready) begin
          cut_timer = 0;
        end else begin
          cut_timer--;
          if (cut_timer == 0 && checking) begin
            fail($sformatf("link %0d stopped a cell after %0d words while ready stayed high", link, words));
          end
        end
      end

      // Words
      if (checking && valid && !ready) begin
        fail($sformatf("link %0d valid while link ready is low", link));
      end
      if (valid && in_cell) begin
        if (sop) begin
          if (checking) begin
            fail($sformatf("link %0d started a cell after %0d words of the previous one", link, words));
          end
        end
        received[128*words +: 128] = data;
        words++;
        if (words == WORDS) begin
          in_cell = 0;
          consume_due.push_back(cycle + CONSUME_DELAY);
          if (checking) begin
            model.deliver(link, received, $realtime);
          end
        end
      end else if (valid) begin
        if (!sop) begin
          if (checking) begin
            fail($sformatf("link %0d sent a word without a cell start", link));
          end
        end else begin
          if (granted == 0 && checking) begin
            fail($sformatf("link %0d started a cell without a credit", link));
          end
          granted--;
          in_cell         = 1;
          words           = 1;
          received        = '0;
          received[127:0] = data;
          model.link_started(link, $realtime);
        end
      end else if (in_cell) begin
        // Fewer than eight words: discard and give the credit back
        in_cell   = 0;
        owed++;
        cut_timer = ready ? CUT_WINDOW : 0;
      end

      // Consumed cells free their room
      while (consume_due.size() > 0 && consume_due[0] <= cycle) begin
        void'(consume_due.pop_front());
        owed++;
      end

      // One credit per cycle while ready, initial ones even when stalled
      if (ready && !next_credit && initial_owed > 0) begin
        next_credit = 1;
        initial_owed--;
        granted++;
      end else if (ready && !next_credit && owed > 0 && !stall) begin
        next_credit = 1;
        owed--;
        granted++;
      end
    end
  end

  always @(negedge clock) begin
    credit <= next_credit;
  end

  assign unspent = granted;

endmodule
