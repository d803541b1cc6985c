// Testbench that runs MBIST on pdcch_top through the TAP, step by step as doc/mbist.rst lists them.
module mbist_guide_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pdcch_pkg::*;

  // DUT PORTS
  `include "pdcch_top_ports.svh"

  pdcch_top dut (.*);

  `include "tap_master.svh"

  int errors = 0;

  task automatic fail(string text);
    $display("guide: ERROR %s", text);
    errors++;
  endtask

  // SEQUENCE FILES
  // One step a line: operation, length, TDI, TDO to compare (x for none) and kind (status or -).
  typedef struct {
    string       operation;
    int          length;
    logic [31:0] tdi;
    logic [31:0] tdo;
    bit          compare;
    bit          status;
  } step_t;

  task automatic load(input string file, output step_t steps[$]);
    int    handle;
    int    fields;
    string line;
    string operation;
    string tdi_text;
    string tdo_text;
    string kind;
    step_t step;
    steps = {};
    handle = $fopen(file, "r");
    if (handle == 0) begin
      fail($sformatf("sequence file %s not readable", file));
      return;
    end
    while ($fgets(line, handle)) begin
      fields = $sscanf(line, "%s %d %s %s %s", operation, step.length, tdi_text, tdo_text, kind);
      if (fields <= 0 || operation.substr(0, 0) == "#")
        continue;
      if (fields != 5) begin
        fail($sformatf("%s: unreadable line '%s'", file, line));
        continue;
      end
      step.operation = operation;
      step.tdi = tdi_text.atohex();
      step.compare = (tdo_text != "x");
      step.tdo = step.compare ? tdo_text.atohex() : 'x;
      step.status = (kind == "status");
      steps.push_back(step);
    end
    $fclose(handle);
    if (steps.size() == 0)
      fail($sformatf("sequence file %s has no steps", file));
  endtask

  // TAP RESET
  task automatic tap_reset();
    bit unused;
    @(negedge tck);
    tms = 1'b1;
    trst_n = 1'b0;
    @(negedge tck);
    trst_n = 1'b1;
    tap_step(0, 0, unused);
  endtask

  // ONE RUN OF A SEQUENCE
  // A status read is compared with the sequence's pass word in a run without a fault, and with
  // the word that the expected partition, macro and address make in a run with one.
  task automatic run(input string name, input step_t steps[$], input bit faulty, input int part,
                     input int macro, input int address);
    logic [31:0] captured;
    logic [31:0] mask;
    logic [23:0] expected;
    logic [23:0] status;
    longint      update;
    bit          unused;
    $display("guide: %s run from %.0f ns", name, $realtime);
    foreach (steps[i]) begin
      mask = (steps[i].length >= 32) ? 32'hFFFF_FFFF : ((32'd1 << steps[i].length) - 1);
      captured = 'x;
      update = -1;
      case (steps[i].operation)
        "reset": tap_reset();
        "ir":    tap_ir(steps[i].length, steps[i].tdi, captured);
        "dr":    tap_dr(steps[i].length, steps[i].tdi, captured, update);
        "idle":  repeat (steps[i].length) tap_step(0, 0, unused);
        default: fail($sformatf("%s step %0d: unknown operation %s", name, i + 1, steps[i].operation));
      endcase
      $display("guide: %s step %0d %s %0d tdi %0h tdo %0h update %0d", name, i + 1, steps[i].operation,
               steps[i].length, steps[i].tdi & mask, captured & mask, update);

      if (steps[i].status) begin
        status = captured[23:0];
        expected = faulty ? {7'd0, 7'(address), 3'(macro), 3'(part), 4'b0011} : steps[i].tdo[23:0];
        $display("guide: %s MBIST_STATUS %06h done %b fail %b running %b aborted %b partition %0d macro %0d address %0d",
                 name, status, status[0], status[1], status[2], status[3], status[6:4], status[9:7],
                 status[16:10]);
        if (status !== expected) begin
          if (faulty && status[1:0] === 2'b11)
            fail($sformatf({"%s run read partition %0d macro %0d address %0d (MBIST_STATUS %06h), ",
                            "expected partition %0d macro %0d address %0d (%06h)"}, name, status[6:4],
                           status[9:7], status[16:10], status, part, macro, address, expected));
          else
            fail($sformatf("%s run read MBIST_STATUS %06h, expected %06h", name, status, expected));
        end
      end else if (steps[i].compare && (captured & mask) !== (steps[i].tdo & mask)) begin
        fail($sformatf("%s step %0d: %s scan read %0h, expected %0h", name, i + 1, steps[i].operation,
                       captured & mask, steps[i].tdo & mask));
      end
    end
  endtask

  // MAIN
  // Each run has its own window of +ram_fault_window_ns, in which the models arm that run's fault:
  // the clean run in the first, +fault_expect=P.M.A in the second, +program_expect=P.M.A in the third.
  initial begin
    step_t  default_steps[$];
    step_t  program_steps[$];
    string  file;
    string  text;
    int     part;
    int     macro;
    int     address;
    real    window_ns;

    window_ns = 20000.0;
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

    if (!$value$plusargs("sequence=%s", file))
      fail("no +sequence file");
    else
      load(file, default_steps);
    if ($value$plusargs("program_sequence=%s", file))
      load(file, program_steps);

    // CLEAN RUN
    run("clean", default_steps, 0, 0, 0, 0);
    if ($realtime > window_ns)
      fail($sformatf("clean run ended at %.0f ns, after its window of %.0f ns", $realtime, window_ns));

    // FAULT RUN
    if ($value$plusargs("fault_expect=%s", text)) begin
      void'($sscanf(text, "%d.%d.%d", part, macro, address));
      if ($realtime < window_ns + 100.0)
        #(window_ns + 100.0 - $realtime);
      run("fault", default_steps, 1, part, macro, address);
      if ($realtime > 2.0 * window_ns)
        fail($sformatf("fault run ended at %.0f ns, after its window", $realtime));
    end

    // LOADED PROGRAM WITH A FAULT
    if ($value$plusargs("program_expect=%s", text)) begin
      void'($sscanf(text, "%d.%d.%d", part, macro, address));
      if (program_steps.size() == 0)
        fail("+program_expect without a +program_sequence");
      if ($realtime < 2.0 * window_ns + 100.0)
        #(2.0 * window_ns + 100.0 - $realtime);
      run("program", program_steps, 1, part, macro, address);
      if ($realtime > 3.0 * window_ns)
        fail($sformatf("program run ended at %.0f ns, after its window", $realtime));
    end

    if (errors == 0)
      $display("guide: bench finished, no error");
    else
      $display("guide: bench finished, %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    real limit_ns;
    limit_ns = 80000.0;
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    $display("guide: ERROR watchdog after %.0f ns", limit_ns);
    $finish;
  end

endmodule
