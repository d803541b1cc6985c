// Pseudo-random shift through every scan chain that prints both ends of the chains each cycle.
localparam int CHAINS = $bits(scan_in);

// One 32-bit LFSR per chain, each from its own seed, so that crossed chains show.
logic [31:0] lfsr [CHAINS];

// SHIFT
int cycles = 2000;

// Shift holds scan_en and test_mode high and calls drive_clocks(level), which the bench defines for
// its shift clocks. The clocks rise at whole nanoseconds. Inputs change at the falling edge and
// outputs are read late in the low phase, after the exit latches have opened.
task automatic shift_chains();
  void'($value$plusargs("cycles=%d", cycles));
  scan_en   = 1'b1;
  test_mode = 1'b1;
  for (int c = 0; c < CHAINS; c++) begin
    lfsr[c] = 32'h1234_5678 ^ (32'h9E37_79B9 * (c + 1));
    scan_in[c] = lfsr[c][0];
  end

  for (int k = 0; k < cycles; k++) begin
    #0.5 drive_clocks(1'b1);
    #0.5 drive_clocks(1'b0);
    #0.4;
    $display("scan %0d %b %b", k, scan_in, scan_out);
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
      scan_in[c] = lfsr[c][0];
    end
    #0.1;
  end
  $display("scan done %0d", cycles);
endtask
