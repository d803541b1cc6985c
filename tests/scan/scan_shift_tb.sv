// Shifts a pseudo-random stream through every scan chain of the partition netlist and prints both ends.
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 12;

  // DUT PORTS
  logic               clk = 1'b0;
  logic               rst_n;
  logic               sb_valid;
  logic               sb_first;
  logic [127:0]       sb_data;
  logic               sb_abort;
  logic               ds_valid;
  logic [28:0]        ds_data;
  logic [1:0]         ds_engine_release;
  logic [7:0]         ds_half_release;
  logic               res_in_valid;
  logic [127:0]       res_in_data;
  logic               res_in_ready;
  logic               res_out_valid;
  logic [127:0]       res_out_data;
  logic               res_out_ready;
  logic               cfg_valid;
  logic [3:0]         cfg_addr;
  logic [15:0]        cfg_data;
  logic               bist_en;
  logic               bist_valid;
  logic               bist_write;
  logic               bist_down;
  logic               bist_inv;
  logic [6:0]         bist_index;
  logic [2:0]         bist_bg;
  logic               bist_clear;
  logic               bist_fail;
  logic [2:0]         bist_fail_macro;
  logic [6:0]         bist_fail_addr;
  logic               scan_en;
  logic               test_mode;
  logic [CHAINS-1:0]  scan_in;
  logic [CHAINS-1:0]  scan_out;

  pdcch_part dut (.*);

  // One 32-bit LFSR per chain, each from its own seed, so that crossed chains show.
  logic [31:0] lfsr [CHAINS];

  int cycles = 2000;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    rst_n         = 1'b1;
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
    scan_en       = 1'b1;
    test_mode     = 1'b1;
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 32'h1234_5678 ^ (32'h9E37_79B9 * (c + 1));
      scan_in[c] = lfsr[c][0];
    end

    // SHIFT
    // clk rises at whole nanoseconds. Inputs change at the falling edge and outputs are read
    // late in the low phase, after the exit latches have opened.
    for (int k = 0; k < cycles; k++) begin
      #0.5 clk = 1'b1;
      #0.5 clk = 1'b0;
      #0.4;
      $display("scan %0d %b %b", k, scan_in, scan_out);
      for (int c = 0; c < CHAINS; c++) begin
        lfsr[c] = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
        scan_in[c] = lfsr[c][0];
      end
      #0.1;
    end
    $display("scan done %0d", cycles);
    $finish;
  end

endmodule
