// Four-state check that the top's control outputs are known once its resets have ended.
module xcheck_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pdcch_pkg::*;

  localparam int RESET_CYCLES  = 40;   // clk cycles with rst_n low
  localparam int SETTLE_CYCLES = 40;   // clk cycles after release, past the 32-cycle stretch
  localparam int WATCH_CYCLES  = 400;  // clk cycles checked

  // DUT PORTS
  logic         clk = 1'b0;
  logic         rst_n;
  logic         pclk = 1'b0;
  logic         presetn;
  logic         tck = 1'b0;
  logic         trst_n;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         s_axis_tlast;
  logic [5:0]   s_axis_tuser;
  logic [127:0] dci_data;
  logic         dci_valid;
  logic         dci_ready;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         scan_en;
  logic         test_mode;
  logic [SCAN_PORTS-1:0] scan_in;
  logic [SCAN_PORTS-1:0] scan_out;

  pdcch_top dut (.*);

  always #0.5 clk = ~clk;
  always #5 pclk = ~pclk;
  always #10 tck = ~tck;

  int unknown_count = 0;
  int samples = 0;
  int shift_samples = 0;

  task automatic note(input string name);
    if (unknown_count < 10) begin
      $display("xcheck: %s unknown at %0t", name, $time);
    end
    unknown_count++;
  endtask

  // CONTROL OUTPUTS ON CLK
  bit watching = 1'b0;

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

  // TDO IN SHIFT-IR AND SHIFT-DR
  bit shifting = 1'b0;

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
    rst_n         = 1'b0;
    presetn       = 1'b0;
    trst_n        = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    s_axis_tuser  = '0;
    dci_ready     = 1'b1;
    apb_paddr     = '0;
    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
    apb_pwrite    = 1'b0;
    apb_pwdata    = '0;
    tms           = 1'b1;
    tdi           = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;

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
    if (unknown_count == 0 && samples > 0 && shift_samples > 0) begin
      $display("PASS xcheck pdcch_top: %0d clk samples, %0d tck samples in Shift, no unknown control output",
               samples, shift_samples);
    end else begin
      $display("FAIL xcheck pdcch_top: %0d unknown samples in %0d clk and %0d tck samples",
               unknown_count, samples, shift_samples);
      $error("control output unknown after reset");
    end
    $finish;
  end

endmodule
