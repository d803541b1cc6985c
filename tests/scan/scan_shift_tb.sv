// Shifts a pseudo-random stream through every scan chain of the partition netlist and prints both ends.
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pdcch_pkg::*;

  // DUT PORTS
  `include "pdcch_part_ports.svh"

  pdcch_part dut (.*);

  task automatic drive_clocks(input logic level);
    clk = level;
  endtask

  `include "scan_stream.svh"

  initial begin
    rst_n = 1'b1;
    quiet_inputs();
    shift_chains();
    $finish;
  end

endmodule
