// Four-state check that the partition's control outputs are known once its reset has ended.
module xcheck_part_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pdcch_pkg::*;

  localparam int RESET_CYCLES = 40;   // covers the top's 32-cycle stretch
  localparam int WATCH_CYCLES = 400;

  // DUT PORTS
  `include "pdcch_part_ports.svh"

  pdcch_part dut (.*);

  always #0.5 clk = ~clk;

  `include "unknown_watch.svh"

  // CONTROL OUTPUTS
  always @(posedge clk) begin
    if (watching) begin
      samples++;
      if ($isunknown(ds_engine_release)) note("ds_engine_release");
      if ($isunknown(ds_half_release)) note("ds_half_release");
      if ($isunknown(res_out_valid)) note("res_out_valid");
      if ($isunknown(res_in_ready)) note("res_in_ready");
      if ($isunknown(bist_fail)) note("bist_fail");
    end
  end

  initial begin
    rst_n = 1'b0;
    quiet_inputs();

    // RESET
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    watching = 1'b1;

    repeat (WATCH_CYCLES) @(posedge clk);
    if (unknown_count == 0 && samples > 0) begin
      $display("PASS xcheck pdcch_part: %0d clk samples, no unknown control output", samples);
    end else begin
      $display("FAIL xcheck pdcch_part: %0d unknown samples in %0d clk samples", unknown_count, samples);
      $error("control output unknown after reset");
    end
    $finish;
  end

endmodule
