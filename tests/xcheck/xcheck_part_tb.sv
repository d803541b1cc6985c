// Four-state check that the partition's control outputs are known once its reset has ended.
module xcheck_part_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pdcch_pkg::*;

  localparam int RESET_CYCLES = 40;   // covers the top's 32-cycle stretch
  localparam int WATCH_CYCLES = 400;

  // DUT PORTS
  logic                        clk = 1'b0;
  logic                        rst_n;
  logic                        sb_valid;
  logic                        sb_first;
  logic [127:0]                sb_data;
  logic                        sb_abort;
  logic                        ds_valid;
  logic [DS_W-1:0]             ds_data;
  logic [ENGINES-1:0]          ds_engine_release;
  logic [HALVES-1:0]           ds_half_release;
  logic                        res_in_valid;
  logic [REC_W-1:0]            res_in_data;
  logic                        res_in_ready;
  logic                        res_out_valid;
  logic [REC_W-1:0]            res_out_data;
  logic                        res_out_ready;
  logic                        cfg_valid;
  logic [CFG_ADDR_W-1:0]       cfg_addr;
  logic [CFG_DATA_W-1:0]       cfg_data;
  logic                        bist_en;
  logic                        bist_valid;
  logic                        bist_write;
  logic                        bist_down;
  logic                        bist_inv;
  logic [BIST_IDX_W-1:0]       bist_index;
  logic [BIST_BG_W-1:0]        bist_bg;
  logic                        bist_clear;
  logic                        bist_fail;
  logic [2:0]                  bist_fail_macro;
  logic [6:0]                  bist_fail_addr;
  logic                        scan_en;
  logic                        test_mode;
  logic [SCAN_CHAINS_PART-1:0] scan_in;
  logic [SCAN_CHAINS_PART-1:0] scan_out;

  pdcch_part dut (.*);

  always #0.5 clk = ~clk;

  int unknown_count = 0;
  int samples = 0;

  task automatic note(input string name);
    if (unknown_count < 10) begin
      $display("xcheck: %s unknown at %0t", name, $time);
    end
    unknown_count++;
  endtask

  // CONTROL OUTPUTS
  bit watching = 1'b0;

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
    rst_n         = 1'b0;
    sb_valid      = 1'b0;
    sb_first      = 1'b0;
    sb_data       = '0;
    sb_abort      = 1'b0;
    ds_valid      = 1'b0;
    ds_data       = '0;
    res_in_valid  = 1'b0;
    res_in_data   = '0;
    res_out_ready = 1'b1;
    cfg_valid     = 1'b0;
    cfg_addr      = '0;
    cfg_data      = '0;
    bist_en       = 1'b0;
    bist_valid    = 1'b0;
    bist_write    = 1'b0;
    bist_down     = 1'b0;
    bist_inv      = 1'b0;
    bist_index    = '0;
    bist_bg       = '0;
    bist_clear    = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;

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
