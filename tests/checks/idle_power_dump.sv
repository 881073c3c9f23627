// ============================================================================
// idle_power_dump.sv
// Activity dump of one idle window of the testbench
// ============================================================================

`timescale 1ns/1ps

module idle_power_dump;

  import bulwark_model::*;

  // ==========================================================================
  // Options
  // ==========================================================================

  string   dump_path = "idle.vcd";
  int      window    = 1;
  realtime from_ns   = -1.0;
  realtime to_ns     = -1.0;

  initial begin
    void'($value$plusargs("idle_dump=%s", dump_path));
    void'($value$plusargs("idle_window=%d", window));
    void'($value$plusargs("window_from_ns=%f", from_ns));
    void'($value$plusargs("window_to_ns=%f", to_ns));
  end

  // ==========================================================================
  // Window
  // ==========================================================================

  // By default the window is the testbench's own idle window of that number,
  // which it arms only after every regional gate has had time to close. Given
  // times replace it, so that a window in traffic can be dumped as well.
  initial begin
    #0;
    if (from_ns < 0.0) begin
      repeat (window) begin
        @(posedge idle_window);
      end
    end else begin
      #(from_ns);
    end

    $display("IDLE_DUMP from_ns %0.3f step %s", $realtime, bulwark_fe_tb.step);
    $dumpfile(dump_path);
    $dumpvars(0, bulwark_fe_tb.dut);

    if (to_ns < 0.0) begin
      @(negedge idle_window);
    end else begin
      #(to_ns - $realtime);
    end

    // The end time is written into the dump as a value change of its own
    $dumpall;
    $dumpflush;
    $display("IDLE_DUMP to_ns %0.3f step %s", $realtime, bulwark_fe_tb.step);
    $display("IDLE_DUMP done");
    $finish;
  end

endmodule
