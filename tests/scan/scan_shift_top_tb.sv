// Shifts a pseudo-random stream through all 104 scan chains of the top netlist and prints both ends.
module scan_shift_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pdcch_pkg::*;

  // DUT PORTS
  `include "pdcch_top_ports.svh"

  pdcch_top dut (.*);

  // The three clocks are one waveform in shift.
  task automatic drive_clocks(input logic level);
    {clk, pclk, tck} = {3{level}};
  endtask

  `include "scan_stream.svh"

  initial begin
    // The resets stay released through shift, rst_n as the shift constraints set it. The TAP is off
    // the chains, and its state is left unknown.
    rst_n   = 1'b1;
    presetn = 1'b1;
    trst_n  = 1'b1;
    quiet_inputs();
    shift_chains();
    $finish;
  end

endmodule
