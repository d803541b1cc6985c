// Testbench that runs the default MBIST algorithm through the TAP of pdcch_top and counts macro accesses.
package mbist_netlist_pkg;
  bit counting = 1'b0;
endpackage

// Bound into every macro model: reads and writes during the clean run.
module mbist_netlist_count (
  input logic rclk,
  input logic ren_in,
  input logic wclk,
  input logic wen_in
);
  int reads = 0;
  int writes = 0;

  always @(posedge rclk)
    if (mbist_netlist_pkg::counting && ren_in === 1'b1)
      reads++;

  always @(posedge wclk)
    if (mbist_netlist_pkg::counting && wen_in === 1'b1)
      writes++;

  final
    $display("macro %m reads %0d writes %0d", reads, writes);
endmodule

bind fakeregfile_64x64 mbist_netlist_count u_count (.rclk(rclk), .ren_in(ren_in), .wclk(wclk), .wen_in(wen_in));
bind fakeregfile_128x64 mbist_netlist_count u_count (.rclk(rclk), .ren_in(ren_in), .wclk(wclk), .wen_in(wen_in));

module mbist_netlist;
  timeunit 1ns;
  timeprecision 1ps;

  import pdcch_pkg::*;

  localparam logic [31:0] IDCODE_VALUE = 32'h0D0C_C0C1;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'h8;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'hA;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam int LIMIT = 15000;         // clk cycles allowed from start to done
  localparam int POLL_LIMIT = 3 * LIMIT;

  // DUT PORTS
  `include "pdcch_top_ports.svh"

  pdcch_top dut (.*);

  `include "tap_master.svh"

  int errors = 0;

  longint tck_count = 0;
  always @(posedge tck)
    tck_count <= tck_count + 1;

  task automatic fail(string text);
    $display("mbist: ERROR %s", text);
    errors++;
  endtask

  // TAP INSTRUCTIONS
  task automatic tap_instruction(logic [3:0] code);
    logic [31:0] captured;
    tap_ir(4, code, captured);
    if (captured[3:0] !== 4'b0001)
      fail($sformatf("instruction register captured %04b", captured[3:0]));
  endtask

  // APB MASTER
  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    int waits = 0;
    @(posedge pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
    apb_paddr   <= addr;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 400);
    data = apb_prdata;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
      fail($sformatf("APB read of %03h: PREADY %b PSLVERR %b", addr, apb_pready, apb_pslverr));
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // ACTIVITY
  // +vcd=FILE dumps the top's nets and cells, the partitions' nets and all of partition 0 for
  // +vcd_cycles clk cycles from +vcd_from cycles after the clean run's start. Every partition runs
  // the same March, and a dump of all of them is several times slower.
  string  vcd_file = "";
  int     vcd_from = 2000;
  int     vcd_cycles = 2000;

  task automatic dump_window(longint update);
    if (vcd_file == "")
      return;
    fork
      begin
        while (cycle < update + vcd_from)
          @(posedge clk);
        $dumpon;
        $display("mbist: activity dump from %.3f ns for %0d clk cycles", $realtime, vcd_cycles);
        repeat (vcd_cycles) @(posedge clk);
        $dumpoff;
        $dumpflush;
      end
    join_none
  endtask

  initial begin
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      void'($value$plusargs("vcd_from=%d", vcd_from));
      void'($value$plusargs("vcd_cycles=%d", vcd_cycles));
      $dumpfile(vcd_file);
      $dumpvars(2, dut);
      $dumpvars(0, dut.u_part0);
      $dumpoff;
    end
  end

  // ONE MARCH RUN
  // The start goes in by MBIST_CTRL. STATUS over APB is polled for the cycle count, since it leaves
  // the run alone, and MBIST_STATUS is read over the TAP once the run is done.
  task automatic march(input string name, output logic [23:0] status);
    logic [31:0] data;
    logic [31:0] apb_status;
    longint update;
    longint last_busy;
    tap_instruction(IR_MBIST_CTRL);
    tap_dr(3, 32'b001, data, update);
    if (name == "clean") begin
      mbist_netlist_pkg::counting = 1'b1;
      dump_window(update);
    end
    last_busy = update;
    do begin
      apb_read(A_STATUS, apb_status);
      if (apb_status[9] !== 1'b1)
        last_busy = cycle;
    end while (apb_status[9] !== 1'b1 && cycle - update < POLL_LIMIT);
    mbist_netlist_pkg::counting = 1'b0;
    if (apb_status[9] !== 1'b1)
      fail($sformatf("%s: not done %0d clk cycles after the start, STATUS %08h", name, cycle - update, apb_status));
    $display("mbist: %s done between %0d and %0d clk cycles after Update-DR, STATUS %08h",
             name, last_busy - update, cycle - update, apb_status);
    repeat (50) @(posedge clk);
    tap_instruction(IR_MBIST_STATUS);
    tap_dr(24, 0, data, update);
    status = data[23:0];
    $display("mbist: %s MBIST_STATUS %06h done %b fail %b running %b aborted %b partition %0d macro %0d address %0d",
             name, status, status[0], status[1], status[2], status[3], status[6:4], status[9:7], status[16:10]);
  endtask

  // REFUSED START AND RST_N
  task automatic ctrl_update(logic [2:0] command);
    logic [31:0] unused;
    longint update;
    tap_dr(3, {29'd0, command}, unused, update);
  endtask

  task automatic read_status(output logic [23:0] status);
    logic [31:0] data;
    longint update;
    tap_instruction(IR_MBIST_STATUS);
    tap_dr(24, 0, data, update);
    status = data[23:0];
  endtask

  task automatic expect_apb(logic [2:0] bits, string what);
    logic [31:0] apb_status;
    apb_read(A_STATUS, apb_status);
    if (apb_status[10:8] !== bits)
      fail($sformatf("%s: STATUS %08h, expected fail, done, running %03b", what, apb_status, bits));
  endtask

  task automatic wait_fail(string what);
    logic [31:0] apb_status;
    longint start = cycle;
    do
      apb_read(A_STATUS, apb_status);
    while (apb_status[10] !== 1'b1 && cycle - start < LIMIT);
    if (apb_status[10:8] !== 3'b101)
      fail($sformatf("%s: no fail while running, STATUS %08h", what, apb_status));
  endtask

  // With MBIST_CTRL selected and no program word taken since rst_n
  task automatic refused_start();
    logic [23:0] status;
    logic [31:0] apb_status;
    longint start;
    int running = 0;
    int closed = 0;
    ctrl_update(3'b101);
    start = cycle;
    fork
      while (cycle - start < 600) begin
        apb_read(A_STATUS, apb_status);
        running += (apb_status[8] !== 1'b0) ? 1 : 0;
      end
      while (cycle - start < 600) begin
        @(posedge clk);
        closed += (s_axis_tready !== 1'b1) ? 1 : 0;
      end
    join
    read_status(status);
    $display("mbist: refused MBIST_STATUS %06h STATUS %08h running in %0d reads s_axis_tready low %0d cycles",
             status, apb_status, running, closed);
    if (status !== 24'h020003 || apb_status[10:8] !== 3'b110 || running != 0 || closed != 0)
      fail($sformatf("refused start: MBIST_STATUS %06h (expected 020003), STATUS %08h, running seen %0d times, s_axis_tready low %0d cycles",
                     status, apb_status, running, closed));
    tap_instruction(IR_MBIST_CTRL);
  endtask

  // rst_n alone, trst_n kept high; MBIST_STATUS from the 10th tck after rst_n rises must read idle or aborted
  task automatic status_after_rst_n(string name, int changes);
    logic [31:0] data;
    longint rise;
    longint capture;
    longint unused;
    @(posedge clk);
    #0.37 rst_n = 1'b0;
    #5.0 rst_n = 1'b1;
    rise = tck_count;
    tap_instruction(IR_MBIST_STATUS);
    capture = tck_count + 3;
    tap_dr(24, 0, data, unused);
    $display("mbist: rst_n %s (%0d status changes) MBIST_STATUS %06h %0d tck after rst_n rose",
             name, changes, data[23:0], capture - rise);
    if (data[2] !== 1'b0 || (data[23:0] !== 24'h000000 && data[23:0] !== 24'h000008))
      fail($sformatf("rst_n %s: MBIST_STATUS %06h after %0d status changes", name, data[23:0], changes));
    repeat (40) @(posedge clk);
    tap_instruction(IR_MBIST_CTRL);
  endtask

  // MAIN
  // +fault_expect=P.M.A asks for a second run, which must report partition P, macro M and address A.
  // It starts 100 ns into the second window of +ram_fault_window_ns, where the models arm the fault.
  initial begin
    logic [31:0] data;
    logic [23:0] status;
    longint update;
    string  expect_text;
    int     expect_part;
    int     expect_macro;
    int     expect_addr;
    real    window_ns;

    window_ns = 15000.0;
    void'($value$plusargs("ram_fault_window_ns=%f", window_ns));
    rst_n   = 1'b0;
    presetn = 1'b0;
    trst_n  = 1'b0;
    quiet_inputs();

    // RESETS
    #23.3 presetn = 1'b1;
    #8.4 trst_n = 1'b1;
    #8.6 rst_n = 1'b1;
    repeat (40) @(posedge clk);

    // IDCODE
    // trst_n leaves IDCODE in the instruction register, so the first data scan reads it.
    tap_step(0, 0, data[0]);
    tap_dr(32, 0, data, update);
    if (data !== IDCODE_VALUE)
      fail($sformatf("IDCODE %08h, expected %08h", data, IDCODE_VALUE));
    $display("mbist: IDCODE %08h", data);

    // CLEAN RUN
    march("clean", status);
    if (status !== 24'h000001)
      fail($sformatf("clean run MBIST_STATUS %06h, expected 000001", status));
    if ($realtime > window_ns)
      fail($sformatf("clean run read out at %.0f ns, after its window of %.0f ns", $realtime, window_ns));

    // FAULT RUN
    if ($value$plusargs("fault_expect=%s", expect_text)) begin
      void'($sscanf(expect_text, "%d.%d.%d", expect_part, expect_macro, expect_addr));
      if ($realtime < window_ns + 100.0)
        #(window_ns + 100.0 - $realtime);
      march("fault", status);
      if (status[3:0] !== 4'b0011 || status[6:4] != expect_part || status[9:7] != expect_macro ||
          status[16:10] != expect_addr)
        fail($sformatf("fault run MBIST_STATUS %06h, expected a fail at partition %0d macro %0d address %0d",
                       status, expect_part, expect_macro, expect_addr));
    end

    // REFUSED START, THEN RST_N DURING RUNS
    // In the third window the fault is armed again, so that runs fail early. A run's status changes
    // at its start, its first fail, its end and its abort, and each case leaves the handshake at
    // another phase when rst_n falls.
    if ($realtime < 2 * window_ns + 100.0)
      #(2 * window_ns + 100.0 - $realtime);
    tap_instruction(IR_MBIST_CTRL);
    refused_start();
    ctrl_update(3'b001);
    repeat (100) @(posedge clk);
    ctrl_update(3'b010);
    repeat (100) @(posedge clk);
    read_status(status);
    $display("mbist: aborted after the refused start MBIST_STATUS %06h", status);
    if (status !== 24'h000008)
      fail($sformatf("run after the refused start, aborted: MBIST_STATUS %06h, expected 000008", status));
    tap_instruction(IR_MBIST_CTRL);
    status_after_rst_n("after_abort", 8);

    ctrl_update(3'b001);
    repeat (40) @(posedge clk);
    expect_apb(3'b001, "rst_n running");
    status_after_rst_n("running", 1);

    ctrl_update(3'b001);
    wait_fail("rst_n failed");
    status_after_rst_n("failed", 2);

    ctrl_update(3'b001);
    wait_fail("rst_n failed_aborted");
    ctrl_update(3'b010);
    repeat (100) @(posedge clk);
    expect_apb(3'b100, "rst_n failed_aborted");
    status_after_rst_n("failed_aborted", 3);

    ctrl_update(3'b001);
    repeat (100) @(posedge clk);
    ctrl_update(3'b010);
    repeat (100) @(posedge clk);
    ctrl_update(3'b001);
    wait_fail("rst_n restarted_failed");
    status_after_rst_n("restarted_failed", 4);
    if ($realtime > 3 * window_ns)
      fail($sformatf("rst_n cases ended at %.0f ns, after their window", $realtime));

    if (errors == 0)
      $display("mbist: bench finished, no error");
    else
      $display("mbist: bench finished, %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    real limit_ns;
    limit_ns = 60000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    $display("mbist: ERROR watchdog after %.0f ns", limit_ns);
    $finish;
  end

endmodule
