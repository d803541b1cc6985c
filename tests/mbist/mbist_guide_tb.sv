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

  // DECODE RESET
  // rst_n low for the given tck periods, TMS 0 so that the TAP stays in Run-Test/Idle. The clk cycle
  // of the rise is returned.
  task automatic decode_reset(input int periods, output longint rise);
    @(negedge tck);
    tms = 1'b0;
    rst_n = 1'b0;
    repeat (periods) @(negedge tck);
    rst_n = 1'b1;
    rise = cycle;
  endtask

  // APB STATUS
  // A plain read of STATUS (0x008), which the guide allows at any time without effect on a run.
  task automatic apb_status(input string name, input string when);
    int waits = 0;
    @(posedge pclk);
    apb_paddr   <= 12'h008;
    apb_pwrite  <= 1'b0;
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 400);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
      fail($sformatf("%s run: APB read of STATUS %s got PREADY %b PSLVERR %b", name, when, apb_pready,
                     apb_pslverr));
    else
      $display("guide: %s APB STATUS %08h %s, running %b done %b fail %b", name, apb_prdata, when,
               apb_prdata[8], apb_prdata[9], apb_prdata[10]);
  endtask

  // ONE RUN OF A SEQUENCE
  // A status read is compared with the sequence's own TDO in a run that expects no fault report,
  // and with the word that the expected partition, macro and address make in a run that does.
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
        "decode_reset": begin
          apb_status(name, "ahead of the decode reset");
          decode_reset(steps[i].length, update);
        end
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
    apb_status(name, "at the end");
  endtask

  // Each run starts at the beginning of its own window, and must end within it.
  task automatic in_window(input int window, input real window_ns);
    if ($realtime < window * window_ns + 100.0)
      #(window * window_ns + 100.0 - $realtime);
  endtask

  task automatic check_window(input string name, input int window, input real window_ns);
    if ($realtime > (window + 1) * window_ns)
      fail($sformatf("%s run ended at %.0f ns, after its window", name, $realtime));
  endtask

  // MAIN
  // Each run has its own window of +ram_fault_window_ns, in which the models arm that run's fault:
  // the clean run in the first, +fault_expect=P.M.A in the second, +program_expect=P.M.A in the third,
  // the refused start in the fourth and the decode reset run in the fifth and, with a fault, the sixth.
  initial begin
    step_t  default_steps[$];
    step_t  program_steps[$];
    step_t  refused_steps[$];
    step_t  reset_steps[$];
    string  file;
    string  text;
    int     part;
    int     macro;
    int     address;
    real    window_ns;
    longint rise;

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

    if (!$value$plusargs("default_sequence=%s", file))
      fail("no +default_sequence file");
    else
      load(file, default_steps);
    if ($value$plusargs("program_sequence=%s", file))
      load(file, program_steps);
    if ($value$plusargs("refused_sequence=%s", file))
      load(file, refused_steps);
    if ($value$plusargs("reset_sequence=%s", file))
      load(file, reset_steps);

    // CLEAN RUN
    run("clean", default_steps, 0, 0, 0, 0);
    check_window("clean", 0, window_ns);

    // FAULT RUN
    if ($value$plusargs("fault_expect=%s", text)) begin
      void'($sscanf(text, "%d.%d.%d", part, macro, address));
      in_window(1, window_ns);
      run("fault", default_steps, 1, part, macro, address);
      check_window("fault", 1, window_ns);
    end

    // LOADED PROGRAM WITH A FAULT
    if ($value$plusargs("program_expect=%s", text)) begin
      void'($sscanf(text, "%d.%d.%d", part, macro, address));
      if (program_steps.size() == 0)
        fail("+program_expect without a +program_sequence");
      in_window(2, window_ns);
      run("program", program_steps, 1, part, macro, address);
      check_window("program", 2, window_ns);
    end

    // REFUSED START
    if (refused_steps.size() != 0) begin
      in_window(3, window_ns);
      run("refused", refused_steps, 0, 0, 0, 0);
      check_window("refused", 3, window_ns);
    end

    // DECODE RESET DURING A RUN
    // The status handshake's phase at the decode reset depends on the status changes since the last
    // rst_n, so each run starts 40 clk cycles after a reset of its own. The fault in the sixth window
    // adds a change ahead of the reset, which puts the handshake in the other phase.
    if (reset_steps.size() != 0) begin
      in_window(4, window_ns);
      decode_reset(1, rise);
      repeat (40) @(posedge clk);
      run("reset", reset_steps, 0, 0, 0, 0);
      check_window("reset", 4, window_ns);
      in_window(5, window_ns);
      decode_reset(1, rise);
      repeat (40) @(posedge clk);
      run("reset_fault", reset_steps, 0, 0, 0, 0);
      check_window("reset_fault", 5, window_ns);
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
