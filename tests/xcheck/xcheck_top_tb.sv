// Four-state check that the top's control outputs are known once its resets have ended.
module xcheck_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pdcch_pkg::*;

  localparam int RESET_CYCLES  = 40;   // clk cycles with rst_n low
  localparam int SETTLE_CYCLES = 40;   // clk cycles after release, past the 32-cycle stretch
  localparam int WATCH_CYCLES  = 400;  // clk cycles checked

  // DUT PORTS
  `include "pdcch_top_ports.svh"

  pdcch_top dut (.*);

  always #0.5 clk = ~clk;
  always #5 pclk = ~pclk;
  always #10 tck = ~tck;

  `include "unknown_watch.svh"

  // CONTROL OUTPUTS ON CLK
  always @(posedge clk) begin
    if (watching) begin
      samples++;
      if ($isunknown(s_axis_tready)) note("s_axis_tready");
      if ($isunknown(dci_valid)) note("dci_valid");
      if ($isunknown(apb_pready)) note("apb_pready");
      if ($isunknown(apb_pslverr)) note("apb_pslverr");
      if ($isunknown(irq)) note("irq");
    end
  end

  // SCAN OUTPUTS IN FUNCTIONAL MODE
  // With scan_en low every chain's output is gated, so each scan_out bit must hold low.
  int scan_out_faults = 0;

  always @(posedge clk) begin
    if (watching && scan_out !== '0) begin
      if (scan_out_faults < 10) $display("xcheck: scan_out %h not low in functional mode at %0t", scan_out, $time);
      scan_out_faults++;
    end
  end

  // TDO IN SHIFT-IR AND SHIFT-DR
  bit shifting = 1'b0;
  int shift_samples = 0;

  always @(posedge tck) begin
    if (shifting) begin
      shift_samples++;
      if ($isunknown(tdo)) note("tdo");
    end
  end

  task automatic tap_step(input logic value);
    @(negedge tck);
    tms = value;
  endtask

  initial begin
    rst_n   = 1'b0;
    presetn = 1'b0;
    trst_n  = 1'b0;
    quiet_inputs();

    // RESETS
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    watching = 1'b1;

    // Test-Logic-Reset, Run-Test/Idle, Select-DR, Capture-DR, Shift-DR
    tap_step(1'b0);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    @(negedge tck);
    shifting = 1'b1;
    repeat (40) @(negedge tck);
    shifting = 1'b0;

    // Exit1-DR, Update-DR, Select-DR, Select-IR, Capture-IR, Shift-IR
    tms = 1'b1;
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    @(negedge tck);
    shifting = 1'b1;
    repeat (8) @(negedge tck);
    shifting = 1'b0;
    tms = 1'b1;

    repeat (WATCH_CYCLES) @(posedge clk);
    if (unknown_count == 0 && scan_out_faults == 0 && samples > 0 && shift_samples > 0) begin
      $display("PASS xcheck pdcch_top: %0d clk samples, %0d tck samples in Shift, no unknown control output, scan_out low",
               samples, shift_samples);
    end else begin
      $display("FAIL xcheck pdcch_top: %0d unknown samples in %0d clk and %0d tck samples, %0d samples with scan_out not low",
               unknown_count, samples, shift_samples, scan_out_faults);
      $error("control output unknown or scan output active after reset");
    end
    $finish;
  end

endmodule
