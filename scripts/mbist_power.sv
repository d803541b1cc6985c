// Wrapper around the testbench that dumps the decode workload's activity in a window.
module mbist_power;
  timeunit 1ns;
  timeprecision 1ps;

  pdcch_tb tb ();

  // +vcd=FILE dumps the top's nets and cells, the partitions' nets and all of partition 0 for
  // +vcd_cycles clk cycles from +vcd_from cycles after the first beat is taken, and the run ends
  // there. The bench's own verdict is left to the sign-off runs, since the whole workload at gate
  // level takes several times as long.
  string vcd_file = "";
  int    vcd_from = 4000;
  int    vcd_cycles = 2000;

  initial begin
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      void'($value$plusargs("vcd_from=%d", vcd_from));
      void'($value$plusargs("vcd_cycles=%d", vcd_cycles));
      $dumpfile(vcd_file);
      $dumpvars(2, tb.dut);
      $dumpvars(0, tb.dut.u_part0);
      $dumpoff;
      wait (tb.first_beat_cycle >= 0);
      while (tb.cycle < tb.first_beat_cycle + vcd_from)
        @(posedge tb.clk);
      $dumpon;
      $display("power: activity dump from %.3f ns for %0d clk cycles", $realtime, vcd_cycles);
      repeat (vcd_cycles) @(posedge tb.clk);
      $dumpoff;
      $dumpflush;
      $display("power: activity dump ended at %.3f ns", $realtime);
      $finish;
    end
  end

endmodule
