// ============================================================================
// scan_shift_checker.sv
// Shift random patterns through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_checker #(
  parameter int CHAINS = 10
) (
  input  logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int MARGIN = 64;
  localparam int LIMIT  = 4096;

  // ==========================================================================
  // Chain lengths from the listing
  // ==========================================================================

  int length [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no length given for chain %0d", chain);
      end
      if (length[chain] < 1 || length[chain] > LIMIT) begin
        $fatal(1, "chain %0d has length %0d", chain, length[chain]);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Bit k is driven before rising edge k. Every SDFH stage inverts, so the
  // bit leaves a chain of L flops after edge k + L - 1, inverted when L is odd.
  logic pattern [CHAINS][LIMIT + MARGIN + 2];
  int   first_known [CHAINS];
  int   compared    [CHAINS];
  int   mismatches  [CHAINS];

  initial begin
    int   edges;
    int   source;
    logic expected;

    #0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_known[chain] = -1;
      compared[chain]    = 0;
      mismatches[chain]  = 0;
      pattern[chain][1]  = 1'($urandom);
      scan_in[chain]     = pattern[chain][1];
    end

    for (edges = 1; edges <= longest + MARGIN; edges++) begin
      @(posedge clock);
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!$isunknown(scan_out[chain]) && first_known[chain] < 0) begin
          first_known[chain] = edges;
        end
        source = edges - length[chain] + 1;
        if (source >= 1) begin
          expected = pattern[chain][source] ^ 1'(length[chain] % 2);
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 4) begin
              $error("chain %0d edge %0d: scan_out is %b, expected %b", chain, edges, scan_out[chain], expected);
            end
          end
        end
        pattern[chain][edges + 1] = 1'($urandom);
        scan_in[chain]            = pattern[chain][edges + 1];
      end
    end

    // One line per chain, read by the check script
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan chain %0d length %0d first_known %0d compared %0d mismatches %0d",
               chain, length[chain], first_known[chain], compared[chain], mismatches[chain]);
      if (first_known[chain] != length[chain]) begin
        $error("chain %0d: first known output after edge %0d, the listing gives %0d flops",
               chain, first_known[chain], length[chain]);
      end
    end
    $display("scan done");
    $finish;
  end

endmodule
