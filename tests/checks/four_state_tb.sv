// ============================================================================
// four_state_tb.sv
// Control outputs known after every reset
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real PG_PERIOD   = 1.28;
  localparam real MGMT_PERIOD = 10.0;
  localparam int  HOLD_CYCLES = 6;
  localparam int  RUN_CYCLES  = 300;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic         core_clk   = 0;
  logic         core_rst_n = 0;
  logic         pg_clk0    = 0;
  logic         pg_clk1    = 0;
  logic         pg_clk2    = 0;
  logic         pg_clk3    = 0;
  logic         pg_rst_n0  = 0;
  logic         pg_rst_n1  = 0;
  logic         pg_rst_n2  = 0;
  logic         pg_rst_n3  = 0;
  logic         mgmt_clk   = 0;
  logic         mgmt_rst_n = 0;

  // Idle data buses carry no value, so they are left unknown
  logic [255:0] xbar_data  = 'x;
  logic         xbar_valid = 0;
  logic         xbar_sop   = 0;
  logic         xbar_credit;
  logic         xbar_ready;

  logic [127:0] link0_data;
  logic [127:0] link1_data;
  logic [127:0] link2_data;
  logic [127:0] link3_data;
  logic [127:0] link4_data;
  logic [127:0] link5_data;
  logic [127:0] link6_data;
  logic [127:0] link7_data;
  logic         link0_valid, link1_valid, link2_valid, link3_valid;
  logic         link4_valid, link5_valid, link6_valid, link7_valid;
  logic         link0_sop, link1_sop, link2_sop, link3_sop;
  logic         link4_sop, link5_sop, link6_sop, link7_sop;
  logic         link0_ready, link1_ready, link2_ready, link3_ready;
  logic         link4_ready, link5_ready, link6_ready, link7_ready;
  logic         link0_credit = 0, link1_credit = 0, link2_credit = 0, link3_credit = 0;
  logic         link4_credit = 0, link5_credit = 0, link6_credit = 0, link7_credit = 0;

  logic         reach_valid = 0;
  logic [2:0]   reach_link  = 'x;
  logic [63:0]  reach_row   = 'x;
  logic         reach_ready;

  logic         mgmt_req    = 0;
  logic         mgmt_write  = 'x;
  logic [15:0]  mgmt_addr   = 'x;
  logic [31:0]  mgmt_wdata  = 'x;
  logic         mgmt_ack;
  logic [31:0]  mgmt_rdata;

  logic         scan_en = 0;
  logic [49:0]  scan_in = '0;
  logic [49:0]  scan_out;

  bulwark_fe dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(MGMT_PERIOD / 2.0) mgmt_clk = ~mgmt_clk;

  // The link clocks start at different phases, as the PCS clocks would
  initial begin
    #0.11;
    forever #(PG_PERIOD / 2.0) pg_clk0 = ~pg_clk0;
  end

  initial begin
    #0.37;
    forever #(PG_PERIOD / 2.0) pg_clk1 = ~pg_clk1;
  end

  initial begin
    #0.59;
    forever #(PG_PERIOD / 2.0) pg_clk2 = ~pg_clk2;
  end

  initial begin
    #0.83;
    forever #(PG_PERIOD / 2.0) pg_clk3 = ~pg_clk3;
  end

  // ==========================================================================
  // Checks on each domain's outputs
  // ==========================================================================

  // Outputs change after rising edges, so they are sampled at falling edges
  string phase    = "power-up";
  bit    checking = 0;
  int    checks   = 0;
  int    unknowns = 0;

  function automatic void expect_known(string name, logic value);
    checks++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 10) begin
        $error("%0.3f ns, %s: %s is %b", $realtime, phase, name, value);
      end
    end
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      expect_known("xbar_credit", xbar_credit);
      expect_known("xbar_ready", xbar_ready);
      expect_known("reach_ready", reach_ready);
    end
  end

  always @(negedge pg_clk0) begin
    if (checking) begin
      expect_known("link0_valid", link0_valid);
      expect_known("link0_sop", link0_sop);
      expect_known("link0_ready", link0_ready);
      expect_known("link1_valid", link1_valid);
      expect_known("link1_sop", link1_sop);
      expect_known("link1_ready", link1_ready);
    end
  end

  always @(negedge pg_clk1) begin
    if (checking) begin
      expect_known("link2_valid", link2_valid);
      expect_known("link2_sop", link2_sop);
      expect_known("link2_ready", link2_ready);
      expect_known("link3_valid", link3_valid);
      expect_known("link3_sop", link3_sop);
      expect_known("link3_ready", link3_ready);
    end
  end

  always @(negedge pg_clk2) begin
    if (checking) begin
      expect_known("link4_valid", link4_valid);
      expect_known("link4_sop", link4_sop);
      expect_known("link4_ready", link4_ready);
      expect_known("link5_valid", link5_valid);
      expect_known("link5_sop", link5_sop);
      expect_known("link5_ready", link5_ready);
    end
  end

  always @(negedge pg_clk3) begin
    if (checking) begin
      expect_known("link6_valid", link6_valid);
      expect_known("link6_sop", link6_sop);
      expect_known("link6_ready", link6_ready);
      expect_known("link7_valid", link7_valid);
      expect_known("link7_sop", link7_sop);
      expect_known("link7_ready", link7_ready);
    end
  end

  always @(negedge mgmt_clk) begin
    if (checking) begin
      expect_known("mgmt_ack", mgmt_ack);
    end
  end

  // ==========================================================================
  // Reset phases
  // ==========================================================================

  // One line per phase, read by the check script
  task automatic close_phase();
    $display("four_state phase %s checks %0d unknown %0d", phase, checks, unknowns);
    checks   = 0;
    unknowns = 0;
  endtask

  // Assert one reset pin, hold it for some cycles of its own clock, release
  // it and run idle for a few hundred of those cycles.
  task automatic single_reset(string name, real period);
    close_phase();
    phase = name;
    case (name)
      "core_rst_n": core_rst_n = 0;
      "pg_rst_n0":  pg_rst_n0  = 0;
      "pg_rst_n1":  pg_rst_n1  = 0;
      "pg_rst_n2":  pg_rst_n2  = 0;
      "pg_rst_n3":  pg_rst_n3  = 0;
      "mgmt_rst_n": mgmt_rst_n = 0;
      default:      $fatal(1, "unknown reset %s", name);
    endcase
    #(HOLD_CYCLES * period + 0.23);
    case (name)
      "core_rst_n": core_rst_n = 1;
      "pg_rst_n0":  pg_rst_n0  = 1;
      "pg_rst_n1":  pg_rst_n1  = 1;
      "pg_rst_n2":  pg_rst_n2  = 1;
      "pg_rst_n3":  pg_rst_n3  = 1;
      "mgmt_rst_n": mgmt_rst_n = 1;
      default:      $fatal(1, "unknown reset %s", name);
    endcase
    #(RUN_CYCLES * period);
  endtask

  initial begin
    // Every reset together, released one domain at a time
    #(HOLD_CYCLES * MGMT_PERIOD);
    mgmt_rst_n = 1;
    #3.3;
    core_rst_n = 1;
    checking   = 1;
    #1.7;
    {pg_rst_n0, pg_rst_n1, pg_rst_n2, pg_rst_n3} = 4'hF;
    #(RUN_CYCLES * MGMT_PERIOD);

    // Each reset alone
    single_reset("core_rst_n", CORE_PERIOD);
    single_reset("pg_rst_n0", PG_PERIOD);
    single_reset("pg_rst_n1", PG_PERIOD);
    single_reset("pg_rst_n2", PG_PERIOD);
    single_reset("pg_rst_n3", PG_PERIOD);
    single_reset("mgmt_rst_n", MGMT_PERIOD);
    close_phase();

    $display("four_state done");
    $finish;
  end

endmodule
