// Shifts a pseudo-random stream through all 104 scan chains of the top netlist and prints both ends.
module scan_shift_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 104;

  // DUT PORTS
  logic               clk = 1'b0;
  logic               rst_n;
  logic               pclk = 1'b0;
  logic               presetn;
  logic               tck = 1'b0;
  logic               trst_n;
  logic [127:0]       s_axis_tdata;
  logic               s_axis_tvalid;
  logic               s_axis_tready;
  logic               s_axis_tlast;
  logic [5:0]         s_axis_tuser;
  logic [127:0]       dci_data;
  logic               dci_valid;
  logic               dci_ready;
  logic [11:0]        apb_paddr;
  logic               apb_psel;
  logic               apb_penable;
  logic               apb_pwrite;
  logic [31:0]        apb_pwdata;
  logic [31:0]        apb_prdata;
  logic               apb_pready;
  logic               apb_pslverr;
  logic               irq;
  logic               tms;
  logic               tdi;
  logic               tdo;
  logic               scan_en;
  logic               test_mode;
  logic [CHAINS-1:0]  scan_in;
  logic [CHAINS-1:0]  scan_out;

  pdcch_top dut (.*);

  // One 32-bit LFSR per chain, each from its own seed, so that crossed chains show.
  logic [31:0] lfsr [CHAINS];

  int cycles = 2000;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    // The resets stay released through shift, rst_n as the shift constraints set it. The TAP is off
    // the chains, and its state is left unknown.
    rst_n         = 1'b1;
    presetn       = 1'b1;
    trst_n        = 1'b1;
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
    scan_en       = 1'b1;
    test_mode     = 1'b1;
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 32'h1234_5678 ^ (32'h9E37_79B9 * (c + 1));
      scan_in[c] = lfsr[c][0];
    end

    // SHIFT
    // The three clocks are one waveform in shift, rising at whole nanoseconds. Inputs change at the
    // falling edge and outputs are read late in the low phase, after the exit latches have opened.
    for (int k = 0; k < cycles; k++) begin
      #0.5 {clk, pclk, tck} = 3'b111;
      #0.5 {clk, pclk, tck} = 3'b000;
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
