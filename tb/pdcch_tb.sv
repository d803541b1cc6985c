module pdcch_tb;
  import pdcch_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // SIZES
  localparam int BEATS_MAX  = 65536;
  localparam int EXPECT_MAX = 16384;
  localparam int APB_MAX    = 4096;
  localparam int GROUPS_MAX = 4096;
  localparam int PRINT_MAX  = 40;

  // REGISTER MAP
  localparam logic [11:0] A_ID          = 12'h000;
  localparam logic [11:0] A_CTRL        = 12'h004;
  localparam logic [11:0] A_STATUS      = 12'h008;
  localparam logic [11:0] A_ERR_CARRIER = 12'h00C;
  localparam logic [11:0] A_RNTI_EN     = 12'h010;
  localparam logic [11:0] A_RNTI0       = 12'h020;
  localparam logic [11:0] A_CARRIER     = 12'h100;
  localparam logic [31:0] ID_VALUE      = 32'h5044_4301;
  localparam logic [31:0] IDCODE_VALUE  = 32'h0D0C_C0C1;

  // TAP INSTRUCTIONS
  localparam logic [3:0] IR_IDCODE       = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'h8;
  localparam logic [3:0] IR_MBIST_PROG   = 4'h9;
  localparam logic [3:0] IR_MBIST_STATUS = 4'hA;
  localparam logic [3:0] IR_BYPASS       = 4'hF;

  localparam int MARCH_CYCLES   = 10 * 128 * 7;
  localparam int PROGRAM_CYCLES = 4 * 128 * 7;
  localparam int WRITE_PROGRAM_CYCLES = 128 * 7;
  localparam int MBIST_LIMIT    = 15000;

  // DUT PORTS
  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         tck;
  logic         trst_n;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         s_axis_tlast;
  logic [5:0]   s_axis_tuser;
  logic [127:0] dci_data;
  logic         dci_valid;
  logic         dci_ready;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         scan_en;
  logic         test_mode;
  logic [SCAN_PORTS-1:0] scan_in;
  logic [SCAN_PORTS-1:0] scan_out;

  pdcch_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .tck           (tck),
    .trst_n        (trst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .dci_data      (dci_data),
    .dci_valid     (dci_valid),
    .dci_ready     (dci_ready),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN OPTIONS
  string  test_name  = "workload";
  string  case_name  = "";
  string  cases_root = "tests/cases";
  real    period_ns  = 1.0;
  real    clk_half   = 0.5;
  int     seed       = 1;
  int     gap_pct    = 0;
  real    watchdog_ns = 0.0;

  // CASE DATA
  logic [31:0]  info        [0:7];
  logic [63:0]  apb_lines   [0:APB_MAX-1];
  logic [135:0] beats       [0:BEATS_MAX-1];
  logic [127:0] expect_recs [0:EXPECT_MAX-1];
  int           beat_group  [0:BEATS_MAX-1];
  int           group_first [0:GROUPS_MAX-1];
  int           group_done  [0:GROUPS_MAX-1];
  int           carrier_beat [0:GROUPS_MAX];
  bit           matched     [0:EXPECT_MAX-1];
  int           apb_count = 0;
  int           beat_count = 0;
  int           expect_count = 0;
  int           carrier_count = 0;
  int           group_count = 0;
  int           plan_cycles = 0;
  int           case_flags = 0;
  int           custom_beats = 0;
  int           custom_records = 0;

  // RESULTS
  int      errors = 0;
  int      checks_failed = 0;
  longint  cycle = 0;
  longint  first_beat_cycle = -1;
  longint  last_done_cycle = 0;
  longint  beats_taken = 0;
  int      dci_seen = 0;
  int      done_seen = 0;
  int      pending [$];
  int      resets_seen = 0;
  bit      finished = 0;

  // REPORTING
  function automatic void fail(string text);
    errors++;
    if (errors <= PRINT_MAX)
      $display("ERROR %.1f ns: %s", $realtime, text);
    else if (errors == PRINT_MAX + 1)
      $display("ERROR further errors are counted, not printed");
  endfunction

  function automatic void check(bit ok, string name, string detail);
    if (ok) begin
      $display("CHECK %s: pass (%s)", name, detail);
    end else begin
      checks_failed++;
      fail($sformatf("check %s failed: %s", name, detail));
      $display("CHECK %s: FAIL (%s)", name, detail);
    end
  endfunction

  function automatic string record_text(logic [127:0] r);
    if (r[REC_KIND+:2] == REC_HIT)
      return $sformatf("DCI carrier %0d rnti %0d space %0d L %0d cce %0d A %0d payload %016h",
                       r[REC_CARRIER+:5], r[REC_RNTI_IDX+:3], r[REC_SPACE], 1 << r[REC_LEVEL+:2],
                       r[REC_CCE+:7], r[REC_SIZE+:7], r[63:0]);
    if (r[REC_KIND+:2] == REC_COMPLETE)
      return $sformatf("DONE carrier %0d error %0d decodes %0d dci %0d (%032h)",
                       r[REC_CARRIER+:5], r[CMP_ERROR], r[CMP_DECODES+:6], r[CMP_HITS+:6], r);
    return $sformatf("record of kind %b: %032h", r[REC_KIND+:2], r);
  endfunction

  task automatic finish_bench(string why);
    finished = 1;
    $display("SUMMARY test=%s case=%s cycles=%0d beats=%0d dci=%0d completions=%0d errors=%0d failed_checks=%0d (%s)",
             test_name, case_name, cycle, beats_taken, dci_seen, done_seen, errors, checks_failed, why);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // CLOCKS
  initial begin
    clk = 0;
    if ($value$plusargs("period_ns=%f", period_ns))
      clk_half = period_ns / 2.0;
    #0.37;
    forever #(clk_half) clk = !clk;
  end

  initial begin
    pclk = 0;
    #3.1;
    forever #5.0 pclk = !pclk;
  end

  // tck finishes its high phase and then stays low while tck_on is clear
  bit tck_on = 1;
  initial begin
    tck = 0;
    #7.3;
    forever begin
      #10.0;
      if (tck_on || tck)
        tck = !tck;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // CASE LOADING
  task automatic load_case();
    string dir;
    int    fd;
    int    start;
    if (case_name == "") begin
      fail("no +case given");
      finish_bench("no case");
    end
    dir = {cases_root, "/", case_name, "/"};
    fd = $fopen({dir, "info.hex"}, "r");
    if (fd == 0) begin
      fail($sformatf("case files %sinfo.hex not found", dir));
      finish_bench("no case");
    end
    $fclose(fd);
    $readmemh({dir, "info.hex"}, info);
    apb_count     = info[0];
    beat_count    = info[1];
    expect_count  = info[2];
    carrier_count = info[3];
    plan_cycles   = info[4];
    case_flags    = info[5];
    if (apb_count > APB_MAX - 64 || beat_count > BEATS_MAX - 64 || expect_count > EXPECT_MAX - 64) begin
      fail("case larger than the bench's arrays");
      finish_bench("case too large");
    end
    if (apb_count > 0)
      $readmemh({dir, "apb.hex"}, apb_lines);
    $readmemh({dir, "beats.hex"}, beats);
    $readmemh({dir, "expect.hex"}, expect_recs);

    // carriers by their start beats
    carrier_count = 0;
    for (int i = 0; i < beat_count; i++) begin
      beat_group[i] = -1;
      if (beats[i][134]) begin
        beat_group[i] = carrier_count;
        carrier_beat[carrier_count] = i;
        carrier_count++;
      end
    end
    carrier_beat[carrier_count] = beat_count;

    // expected groups: DCI records, then the completion record
    group_count = 0;
    start = 0;
    for (int i = 0; i < expect_count; i++) begin
      if (expect_recs[i][REC_KIND+:2] == REC_COMPLETE) begin
        group_first[group_count] = start;
        group_done[group_count] = i;
        group_count++;
        start = i + 1;
      end else if (expect_recs[i][REC_KIND+:2] != REC_HIT) begin
        fail($sformatf("expect.hex line %0d is no record: %032h", i, expect_recs[i]));
      end
    end
    if (start != expect_count)
      fail("expect.hex ends without a completion record");
    if (group_count != carrier_count || carrier_count != int'(info[3]))
      fail($sformatf("case inconsistent: %0d start beats, %0d completion records, info says %0d carriers",
                     carrier_count, group_count, info[3]));
    custom_beats = beat_count;
    custom_records = expect_count;
    $display("CASE %s: %0d APB lines, %0d beats, %0d records, %0d carriers, planned cycles %0d, flags %0h",
             case_name, apb_count, beat_count, expect_count, carrier_count, plan_cycles, case_flags);
  endtask

  // a bench-made carrier: its beats, then an expected completion record and no DCI records
  function automatic int add_beat(logic [135:0] line, int group);
    beats[custom_beats] = line;
    beat_group[custom_beats] = group;
    custom_beats++;
    return custom_beats - 1;
  endfunction

  function automatic int add_group(logic [127:0] completion);
    expect_recs[custom_records] = completion;
    group_first[group_count] = custom_records;
    group_done[group_count] = custom_records;
    custom_records++;
    group_count++;
    return group_count - 1;
  endfunction

  // SCOREBOARD
  function automatic void push_group(int g);
    for (int l = group_first[g]; l <= group_done[g]; l++)
      matched[l] = 0;
    pending.push_back(g);
  endfunction

  function automatic void got_record(logic [127:0] r);
    bit found;
    int g;
    if (r[REC_KIND+:2] == REC_HIT) begin
      dci_seen++;
      found = 0;
      foreach (pending[k]) begin
        g = pending[k];
        if (!found && expect_recs[group_done[g]][REC_CARRIER+:5] == r[REC_CARRIER+:5]) begin
          for (int l = group_first[g]; l < group_done[g]; l++) begin
            if (!found && !matched[l] && expect_recs[l] == r) begin
              matched[l] = 1;
              found = 1;
            end
          end
        end
      end
      if (!found)
        fail($sformatf("unexpected record at cycle %0d: %s", cycle, record_text(r)));
    end else if (r[REC_KIND+:2] == REC_COMPLETE) begin
      done_seen++;
      last_done_cycle = cycle;
      if (pending.size() == 0) begin
        fail($sformatf("completion with no carrier outstanding at cycle %0d: %s", cycle, record_text(r)));
      end else begin
        g = pending.pop_front();
        if (r != expect_recs[group_done[g]])
          fail($sformatf("carrier #%0d completion at cycle %0d: expected %s, got %s",
                         g, cycle, record_text(expect_recs[group_done[g]]), record_text(r)));
        for (int l = group_first[g]; l < group_done[g]; l++)
          if (!matched[l])
            fail($sformatf("carrier #%0d completed at cycle %0d without record %s", g, cycle, record_text(expect_recs[l])));
      end
    end else begin
      fail($sformatf("record of unknown kind at cycle %0d: %032h", cycle, r));
    end
  endfunction

  function automatic void drop_pending();
    if (pending.size() != 0)
      $display("NOTE %0d carriers outstanding dropped by rst_n", pending.size());
    pending.delete();
  endfunction

  function automatic void report_pending();
    foreach (pending[k]) begin
      int missing = 0;
      for (int l = group_first[pending[k]]; l < group_done[pending[k]]; l++)
        missing += matched[l] ? 0 : 1;
      fail($sformatf("carrier #%0d outstanding: %0d DCI records missing, completion %s not seen",
                     pending[k], missing, record_text(expect_recs[group_done[pending[k]]])));
    end
  endfunction

  always @(posedge clk)
    if (rst_n && dci_valid && dci_ready)
      got_record(dci_data);

  // STREAM DRIVER
  int  send_index = 0;
  int  send_last = -1;
  int  bus_index = 0;
  bit  send_on = 0;
  longint beat_taken_cycle = 0;
  int  start_beat = -1;          // beat index of the last first beat taken
  longint start_beat_cycle = 0;

  function automatic void note_beat(int i);
    beats_taken++;
    beat_taken_cycle = cycle;
    if (beats[i][134]) begin
      start_beat = i;
      start_beat_cycle = cycle;
    end
    if (first_beat_cycle < 0)
      first_beat_cycle = cycle;
    if (beat_group[i] >= 0)
      push_group(beat_group[i]);
  endfunction

  always @(posedge clk) begin
    bit taken;
    taken = s_axis_tvalid && s_axis_tready;
    if (taken)
      note_beat(bus_index);
    if (!s_axis_tvalid || taken || !send_on) begin
      if (send_on && send_index <= send_last && !(gap_pct > 0 && $urandom_range(99) < gap_pct)) begin
        bus_index = send_index;
        send_index++;
        s_axis_tlast  <= beats[bus_index][135];
        s_axis_tuser  <= beats[bus_index][134:129];
        s_axis_tdata  <= beats[bus_index][127:0];
        s_axis_tvalid <= 1;
      end else begin
        s_axis_tvalid <= 0;
      end
    end
  end

  task automatic stream(int first, int last);
    @(negedge clk);
    send_index = first;
    send_last = last;
    send_on = 1;
  endtask

  task automatic stream_carriers(int first, int last);
    stream(carrier_beat[first], carrier_beat[last + 1] - 1);
  endtask

  task automatic wait_stream();
    do
      @(posedge clk);
    while (send_on && (send_index <= send_last || s_axis_tvalid));
  endtask

  task automatic stop_stream();
    @(negedge clk);
    send_on = 0;
    send_last = -1;
  endtask

  task automatic wait_drained(int limit, string name);
    longint start = cycle;
    while ((pending.size() != 0) && cycle - start < limit)
      @(posedge clk);
    if (pending.size() != 0) begin
      report_pending();
      check(0, name, $sformatf("carriers outstanding after %0d cycles", limit));
    end
  endtask

  // DCI READY
  int ready_mode = 0;            // 0 ready_level, 1 random long stalls
  bit ready_level = 1;
  int ready_left = 0;

  always @(posedge clk) begin
    if (ready_mode == 1) begin
      if (ready_left > 0) begin
        ready_left--;
      end else if (dci_ready) begin
        dci_ready <= 0;
        ready_left = 30 + $urandom_range(370);
      end else begin
        dci_ready <= 1;
        ready_left = 1 + $urandom_range(40);
      end
    end else begin
      dci_ready <= ready_level;
    end
  end

  // PORT ASSERTIONS
  logic [127:0] held_data = 0;
  bit           held = 0;
  int           held_resets = 0;
  int           since_rise = 0;
  longint       stall_checks = 0;

  always @(negedge rst_n)
    resets_seen++;

  always @(posedge clk) begin
    if (held && held_resets == resets_seen && rst_n) begin
      stall_checks++;
      if (!dci_valid)
        fail($sformatf("dci_valid fell at cycle %0d before the record was taken", cycle));
      else if (dci_data != held_data)
        fail($sformatf("record changed while valid and not ready at cycle %0d: %s became %s",
                       cycle, record_text(held_data), record_text(dci_data)));
    end
    held = rst_n && dci_valid && !dci_ready;
    held_data = dci_data;
    held_resets = resets_seen;
  end

  always @(posedge clk) begin
    // from the third edge on, so that a netlist's random start state has met the reset
    if (!rst_n && cycle >= 3 && (s_axis_tready || dci_valid))
      fail($sformatf("s_axis_tready %0b dci_valid %0b while rst_n is low", s_axis_tready, dci_valid));
    if (rst_n && since_rise < 32 && (s_axis_tready || dci_valid))
      fail($sformatf("s_axis_tready %0b dci_valid %0b in clk cycle %0d of the stretched reset",
                     s_axis_tready, dci_valid, since_rise + 1));
    if (!rst_n)
      since_rise <= 0;
    else if (since_rise < 1000000)
      since_rise <= since_rise + 1;
  end

  always @(negedge rst_n) begin
    if ($realtime > 1.0) begin
      #0.02;
      if (s_axis_tready || dci_valid)
        fail($sformatf("s_axis_tready %0b dci_valid %0b 20 ps after rst_n fell", s_axis_tready, dci_valid));
    end
  end

  // The MBIST command and program crossings take their data three clk edges after the toggle, so
  // each tck phase must hold at least four clk rising edges.
  int clk_edges_in_phase = 0;
  int short_tck_phases = 0;

  always @(posedge clk)
    clk_edges_in_phase++;

  always @(tck) begin
    if ($realtime > 100.0 && clk_edges_in_phase < 4) begin
      short_tck_phases++;
      if (short_tck_phases == 1)
        fail($sformatf("tck phase of %0d clk edges, at least 4 needed by the MBIST crossings", clk_edges_in_phase));
    end
    clk_edges_in_phase = 0;
  end

  // APB MASTER
  // with now set, the setup phase is driven at once, so that the next pclk edge takes it
  task automatic apb_xfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit err, input bit now = 0);
    int waits = 0;
    if (now) begin
      apb_psel    = 1;
      apb_penable = 0;
      apb_pwrite  = write;
      apb_paddr   = addr;
      apb_pwdata  = wdata;
    end else begin
      @(posedge pclk);
      apb_psel    <= 1;
      apb_penable <= 0;
      apb_pwrite  <= write;
      apb_paddr   <= addr;
      apb_pwdata  <= wdata;
    end
    @(posedge pclk);
    apb_penable <= 1;
    forever begin
      @(posedge pclk);
      if (apb_pready)
        break;
      waits++;
      if (waits > 400) begin
        fail($sformatf("APB %s of %03h got no PREADY in 400 cycles", write ? "write" : "read", addr));
        break;
      end
    end
    rdata = apb_prdata;
    err = apb_pslverr;
    apb_psel    <= 0;
    apb_penable <= 0;
    apb_pwrite  <= 0;
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data, bit refused = 0);
    logic [31:0] unused;
    bit err;
    apb_xfer(1, addr, data, unused, err);
    if (err != refused)
      fail($sformatf("APB write %03h <= %08h: PSLVERR %0b, expected %0b", addr, data, err, refused));
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data, input bit refused = 0);
    bit err;
    apb_xfer(0, addr, 0, data, err);
    if (err != refused)
      fail($sformatf("APB read %03h: PSLVERR %0b, expected %0b", addr, err, refused));
  endtask

  task automatic apb_expect(logic [11:0] addr, logic [31:0] value, logic [31:0] mask, string name);
    logic [31:0] data;
    apb_read(addr, data);
    check((data & mask) == (value & mask), name, $sformatf("%03h reads %08h, expected %08h under mask %08h", addr, data, value, mask));
  endtask

  function automatic bit is_hash(logic [11:0] addr);
    return addr >= A_CARRIER && addr[3:0] == 4'h8;
  endfunction

  // replay apb.hex; with writes_only the reads and refused accesses are skipped
  task automatic apply_apb(bit writes_only);
    int bad = 0;
    int done = 0;
    int prior;
    for (int i = 0; i < apb_count; i++) begin
      logic [15:0] op = apb_lines[i][63:48];
      logic [11:0] addr = apb_lines[i][43:32];
      logic [31:0] data = apb_lines[i][31:0];
      logic [31:0] got;
      bit err;
      prior = errors;
      if (op == 1) begin
        apb_write(addr, data);
      end else if (writes_only) begin
        continue;
      end else if (op == 2) begin
        apb_read(addr, got);
        // a HASH read may meet the entry still hashing
        for (int tries = 0; tries < 20 && is_hash(addr) && got !== data && got[18]; tries++)
          apb_read(addr, got);
        if (got !== data)
          fail($sformatf("apb.hex line %0d: read %03h gave %08h, expected %08h", i, addr, got, data));
      end else if (op == 3) begin
        apb_write(addr, data, 1);
      end else if (op == 4) begin
        apb_xfer(0, addr, 0, got, err);
        if (!err)
          fail($sformatf("apb.hex line %0d: read %03h gave %08h without PSLVERR", i, addr, got));
      end else begin
        fail($sformatf("apb.hex line %0d has operation %0d", i, op));
      end
      done++;
      bad += (errors != prior) ? 1 : 0;
    end
    check(bad == 0, writes_only ? "apb_rewrite" : "apb_script", $sformatf("%0d accesses, %0d wrong", done, bad));
  endtask

  // every written entry ready before traffic
  task automatic wait_hashing();
    logic [31:0] data;
    for (int c = 0; c < CARRIERS; c++) begin
      bit written = 0;
      for (int i = 0; i < apb_count; i++)
        if (apb_lines[i][63:48] == 1 && apb_lines[i][43:32] == A_CARRIER + 16 * c)
          written = 1;
      if (written) begin
        int tries = 0;
        do begin
          apb_read(A_CARRIER + 16 * c + 8, data);
          tries++;
        end while (data[18] && tries < 20);
        if (!data[17] || data[18])
          fail($sformatf("CARRIER[%0d].HASH reads %08h after its CFG write", c, data));
      end
    end
  endtask

  // TAP MASTER
  longint tap_neg_cycle = 0;
  longint tck_cycle = 0;
  int     ir_capture_bad = 0;

  always @(posedge tck)
    tck_cycle <= tck_cycle + 1;

  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tap_neg_cycle = cycle;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle();
    bit unused;
    for (int i = 0; i < 5; i++)
      tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  task automatic tap_ir(logic [3:0] code);
    bit unused;
    logic [3:0] captured;
    tap_step(1, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, code[i], captured[i]);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    if (captured != 4'b0001) begin
      ir_capture_bad++;
      fail($sformatf("instruction register captured %04b, expected 0001", captured));
    end
  endtask

  // Update-DR takes effect on the falling edge after Exit1-DR; update_cycle is the clk count there
  task automatic tap_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out,
                        output longint update_cycle);
    bit unused;
    data_out = 0;
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    for (int i = 0; i < length; i++)
      tap_step(i == length - 1, data_in[i], data_out[i]);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    update_cycle = tap_neg_cycle;
  endtask

  task automatic mbist_status(output logic [23:0] status);
    logic [31:0] data;
    longint unused;
    tap_ir(IR_MBIST_STATUS);
    tap_dr(24, 0, data, unused);
    status = data[23:0];
  endtask

  task automatic mbist_command(logic [2:0] command, output longint update_cycle);
    logic [31:0] unused;
    tap_ir(IR_MBIST_CTRL);
    mbist_update(command, update_cycle);
  endtask

  // with MBIST_CTRL already in the instruction register, so that a running MBIST goes on
  task automatic mbist_update(logic [2:0] command, output longint update_cycle);
    logic [31:0] unused;
    tap_dr(3, {29'd0, command}, unused, update_cycle);
  endtask

  // RESETS
  task automatic bring_up();
    rst_n = 0;
    presetn = 0;
    trst_n = 0;
    s_axis_tvalid = 0;
    s_axis_tdata = 0;
    s_axis_tlast = 0;
    s_axis_tuser = 0;
    dci_ready = 1;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    tms = 1;
    tdi = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    #23.3 presetn = 1;
    #8.4 trst_n = 1;
    #8.6 rst_n = 1;
    wait_clk_reset_end();
  endtask

  task automatic wait_clk_reset_end();
    while (!(rst_n && since_rise >= 36))
      @(posedge clk);
  endtask

  // assert rst_n away from a clk edge and see both handshakes fall at once
  task automatic pulse_rst_n(real width_ns, output bit tready_before, output bit valid_before,
                             output bit tready_after, output bit valid_after);
    @(posedge clk);
    #(clk_half * 0.6);
    tready_before = s_axis_tready;
    valid_before = dci_valid;
    rst_n = 0;
    drop_pending();
    #0.05;
    tready_after = s_axis_tready;
    valid_after = dci_valid;
    if (width_ns > 0.05)
      #(width_ns - 0.05);
    rst_n = 1;
  endtask

  // CHECKS OF STATUS AFTER TRAFFIC
  task automatic check_error_registers();
    logic [31:0] status;
    logic [31:0] err_carrier;
    int last_error = -1;
    for (int g = 0; g < group_count; g++)
      if (expect_recs[group_done[g]][CMP_ERROR])
        last_error = expect_recs[group_done[g]][REC_CARRIER+:5];
    apb_read(A_STATUS, status);
    apb_read(A_ERR_CARRIER, err_carrier);
    if (last_error < 0)
      check(!status[0], "carrier_error", $sformatf("no carrier in error, STATUS %08h", status));
    else
      check(status[0] && err_carrier[8:0] == (9'h100 | last_error), "carrier_error",
            $sformatf("STATUS %08h ERR_CARRIER %08h, last carrier in error %0d", status, err_carrier, last_error));
  endtask

  task automatic check_records(string name);
    check(errors == 0 && pending.size() == 0, name,
          $sformatf("%0d carriers, %0d DCI records, %0d completions, %0d beats", group_count, dci_seen, done_seen, beats_taken));
  endtask

  // SEARCH SPACE COUNT (for bench-made carriers)
  function automatic int hash_y(int rnti, int subframe);
    longint y = rnti;
    for (int i = 0; i <= subframe; i++)
      y = (39827 * y) % 65537;
    return int'(y);
  endfunction

  function automatic int decode_count(int ncce, int subframe, int rnti, int common_a0, int common_a1, int ue_a0, int ue_a1);
    bit seen [int];
    int y = hash_y(rnti, subframe);
    int common_m [4] = '{0, 0, 4, 2};
    int ue_m [4] = '{6, 6, 2, 2};
    for (int code = 0; code < 4; code++) begin
      int level = 1 << code;
      int q = ncce / level;
      if (q == 0)
        continue;
      for (int m = 0; m < common_m[code]; m++) begin
        int cce = level * (m % q);
        seen[cce * 1024 + code * 128 + common_a0] = 1;
        seen[cce * 1024 + code * 128 + common_a1] = 1;
      end
      for (int m = 0; m < ue_m[code]; m++) begin
        int cce = level * ((y + m) % q);
        seen[cce * 1024 + code * 128 + ue_a0] = 1;
        seen[cce * 1024 + code * 128 + ue_a1] = 1;
      end
    end
    return seen.num();
  endfunction

  // TESTS
  task automatic run_traffic(string name, int drain_limit, bit hashing_check = 1);
    int limit;
    apply_apb(0);
    if (hashing_check)
      wait_hashing();
    stream(0, beat_count - 1);
    wait_stream();
    wait_drained(drain_limit, name);
    repeat (200) @(posedge clk);
    check(carrier_count == done_seen, {name, "_count"},
          $sformatf("%0d completions for %0d carriers", done_seen, carrier_count));
    check_records(name);
    if (!$value$plusargs("decode_cycles_max=%d", limit))
      limit = plan_cycles;
    if (limit > 0)
      check(last_done_cycle - first_beat_cycle <= limit, {name, "_cycles"},
            $sformatf("%0d clk cycles from the first beat to the last completion, at most %0d",
                      last_done_cycle - first_beat_cycle, limit));
  endtask

  task automatic test_workload();
    load_case();
    bring_up();
    ready_mode = 0;
    ready_level = 1;
    gap_pct = 0;
    run_traffic("workload_records", 200000, 0);
    $display("FIGURE decode_cycles %0d", last_done_cycle - first_beat_cycle);
    $display("NOTE decode cycles %0d, planned %0d", last_done_cycle - first_beat_cycle, plan_cycles);
  endtask

  // +case may name several cases, separated by commas, each run from its own bring-up
  string case_list [$];

  function automatic void split_cases(string text);
    string item = "";
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.substr(i, i) == ",") begin
        case_list.push_back(item);
        item = "";
      end else begin
        item = {item, text.substr(i, i)};
      end
    end
  endfunction

  task automatic next_case(int k);
    case_name = case_list[k];
    dci_seen = 0;
    done_seen = 0;
    beats_taken = 0;
    first_beat_cycle = -1;
    stall_checks = 0;
    load_case();
    // away from the clk edge that ended the last case, whose port checks sample rst_n
    if (k > 0)
      @(negedge clk);
    bring_up();
  endtask

  task automatic test_stream();
    foreach (case_list[k]) begin
      next_case(k);
      ready_mode = 0;
      ready_level = 1;
      run_traffic({case_name, "_records"}, 50000);
      check_error_registers();
    end
  endtask

  task automatic test_stalls();
    if (gap_pct == 0)
      gap_pct = 20;
    foreach (case_list[k]) begin
      next_case(k);
      ready_mode = 1;
      run_traffic({case_name, "_stalled_records"}, 200000);
      check(stall_checks > 100, {case_name, "_stall_hold"},
            $sformatf("%0d clk cycles with a record held against dci_ready low", stall_checks));
    end
  endtask

  // beat b offered from before the reset ends must be taken soon after it, and emits nothing
  task automatic offer_beat_across_reset(int b, string name);
    longint taken_before = beats_taken;
    stream(b, b);
    while (!rst_n || since_rise < 32)
      @(posedge clk);
    repeat (64) begin
      if (beats_taken != taken_before)
        break;
      @(posedge clk);
    end
    check(beats_taken == taken_before + 1, name,
          $sformatf("non-start beat taken %0d clk cycles after rst_n rose", since_rise));
    stop_stream();
  endtask

  task automatic reset_during_traffic(real width_ns, string name, int first_carrier);
    bit tready_before;
    bit valid_before;
    bit tready_after;
    bit valid_after;
    longint start = cycle;
    ready_level = 0;
    stream_carriers(first_carrier, carrier_count - 1);
    while (!(dci_valid && s_axis_tready && s_axis_tvalid) && cycle - start < 6000)
      @(posedge clk);
    if (!(dci_valid && s_axis_tready))
      $display("NOTE %s: dci_valid %0b s_axis_tready %0b when rst_n fell", name, dci_valid, s_axis_tready);
    fork
      pulse_rst_n(width_ns, tready_before, valid_before, tready_after, valid_after);
      begin
        #(clk_half * 3.0);
        stop_stream();
        ready_level = 1;
      end
    join
    check(!tready_after && !valid_after, {name, "_fall"},
          $sformatf("%.1f ns pulse: s_axis_tready %0b->%0b, dci_valid %0b->%0b within 50 ps",
                    width_ns, tready_before, tready_after, valid_before, valid_after));
  endtask

  task automatic decode_one(int carrier, string name);
    int prior = errors;
    stream_carriers(carrier, carrier);
    wait_stream();
    wait_drained(20000, name);
    check(errors == prior, name, $sformatf("carrier #%0d after the reset", carrier));
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] rnti_en;
    logic [31:0] captured;
    longint unused;
    longint fall_time;
    bit ignored;
    int c = 0;
    load_case();
    bring_up();
    ready_mode = 0;
    apply_apb(0);
    wait_hashing();

    // short rst_n pulse, then a beat and an APB write right after the stretched reset
    reset_during_traffic(1.0, "rst_n_short", 0);
    fork
      offer_beat_across_reset(carrier_beat[1] + 1, "beat_after_short_reset");
      begin
        while (!rst_n || since_rise < 34)
          @(posedge clk);
        apply_apb(1);
      end
    join
    wait_hashing();
    c = (c + 2) % carrier_count;
    decode_one(c, "decode_after_short_reset");

    // long rst_n pulse with APB accesses while clk is in reset
    fork
      reset_during_traffic(600.0, "rst_n_long", 1 % carrier_count);
      begin
        @(negedge rst_n);
        fall_time = $realtime;
        apb_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, "id_in_clk_reset");
        apb_read(A_RNTI_EN, data, 1);
        check(data == 0, "clk_register_in_reset", $sformatf("RNTI_EN read in reset gives PSLVERR and %08h", data));
        apb_write(A_RNTI0, 32'h0000_BEEF, 1);
        apb_read(A_CARRIER + 8, data, 1);
        check($realtime - fall_time < 590.0, "apb_in_reset_timing",
              $sformatf("four accesses took %.0f ns of the 600 ns reset", $realtime - fall_time));
      end
    join
    fork
      offer_beat_across_reset(carrier_beat[1] + 1, "beat_after_long_reset");
      begin
        while (!rst_n || since_rise < 34)
          @(posedge clk);
        apb_read(A_CARRIER + 8, data);
        check(!data[17], "entry_invalid_after_reset", $sformatf("CARRIER[0].HASH %08h", data));
        apb_read(A_RNTI0, data);
        check(data[15:0] != 16'hBEEF, "write_in_reset_ignored", $sformatf("RNTI[0] %08h", data));
        apply_apb(1);
      end
    join
    wait_hashing();
    c = (c + 1) % carrier_count;
    decode_one(c, "decode_after_long_reset");

    // presetn alone during decoding
    apb_write(A_CTRL, 1);
    apb_read(A_RNTI_EN, rnti_en);
    c = (c + 1) % carrier_count;
    begin
      int prior = errors;
      longint taken = beats_taken;
      stream_carriers(c, c);
      while (beats_taken == taken)
        @(posedge clk);
      repeat (20) @(posedge clk);
      @(posedge pclk);
      #3.7 presetn = 0;
      #37.0 presetn = 1;
      begin
        bit err;
        apb_xfer(0, A_ID, 0, data, err, 1);
        check(!err && data == ID_VALUE, "apb_first_access_after_presetn",
              $sformatf("ID read from the first pclk edge after presetn rose: %08h, PSLVERR %0b", data, err));
      end
      apb_expect(A_CTRL, 0, 32'hFFFF_FFFF, "ctrl_reset_by_presetn");
      apb_expect(A_RNTI_EN, rnti_en, 32'hFFFF_FFFF, "clk_registers_kept_by_presetn");
      check(!irq, "irq_after_presetn", $sformatf("irq %0b", irq));
      wait_stream();
      wait_drained(20000, "decode_across_presetn");
      check(errors == prior, "decode_across_presetn", $sformatf("carrier #%0d", c));
    end

    // trst_n alone with tck stopped, a start bit shifted into MBIST_CTRL but never updated
    tap_idle();
    tap_ir(IR_MBIST_CTRL);
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    tap_step(0, 0, ignored);
    tap_step(0, 1, ignored);
    tap_step(0, 0, ignored);
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    @(negedge tck);
    tck_on = 0;
    c = (c + 1) % carrier_count;
    begin
      int prior = errors;
      int running = 0;
      stream_carriers(c, c);
      repeat (50) @(posedge clk);
      #0.29 trst_n = 0;
      #150.0 trst_n = 1;
      while (send_index <= send_last || s_axis_tvalid || pending.size() != 0) begin
        apb_read(A_STATUS, data);
        running += data[8] ? 1 : 0;
        if (cycle - beat_taken_cycle > 20000)
          break;
      end
      wait_drained(20000, "decode_across_trst");
      check(errors == prior, "decode_across_trst", $sformatf("carrier #%0d", c));
      check(running == 0, "no_mbist_with_trst", $sformatf("%0d STATUS reads saw mbist_running", running));
    end
    repeat (100) @(posedge clk);
    tms = 1;
    tck_on = 1;
    tap_step(1, 0, ignored);
    tap_step(0, 0, ignored);
    tap_dr(32, 0, captured, unused);
    check(captured == IDCODE_VALUE, "idcode_after_trst", $sformatf("%08h", captured));
    apb_expect(A_STATUS, 0, 32'h0000_0700, "mbist_idle_after_trst");
    check_records("resets_records");
  endtask

  // BENCH-MADE DECODES
  // A carrier of one CCE has a single decode (L = 1, UE-specific, CCE 0). With all its LLRs 0 every
  // path ties and the tie rules give the all-zero word, whose CRC residue is 0. With all of them
  // negative the all-one word wins, whose residue is the CRC of A ones, inverted.
  function automatic logic [15:0] crc_of_ones(int count);
    logic [15:0] register = 0;
    for (int i = 0; i < count; i++) begin
      logic feedback = 1'b1 ^ register[15];
      register = {register[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return register;
  endfunction

  function automatic int single_decode_carrier(int entry, logic [7:0] llr, int rnti_index, int size);
    logic [127:0] hit = '0;
    int g;
    hit[REC_KIND +: 2]     = REC_HIT;
    hit[REC_CARRIER +: 5]  = 5'(entry);
    hit[REC_RNTI_IDX +: 3] = 3'(rnti_index);
    hit[REC_SPACE]         = 1'b1;
    hit[REC_CCE +: 7]      = 7'd0;
    hit[REC_SIZE +: 7]     = 7'(size);
    if (llr[7])
      hit[63 -: 64] = ~(64'hFFFF_FFFF_FFFF_FFFF >> size);
    expect_recs[custom_records] = hit;
    custom_records++;
    g = add_group({REC_COMPLETE, 3'd0, 5'(entry), 1'b0, 6'd1, 6'd1, 105'd0});
    group_first[g] = custom_records - 2;
    for (int b = 0; b < 5; b++)
      void'(add_beat({b == 4, b == 0, 5'(entry), 1'b0, {16{llr}}}, b == 0 ? g : -1));
    return custom_beats - 5;
  endfunction

  // A carrier of ncce CCEs with all LLRs 0: every decode gives the all-zero word, in a record that
  // shows its size. Sizes 8 and 9 in both spaces, hashing RNTI 1234 and subframe 0 unless given.
  function automatic int zero_carrier(int entry, int ncce, int rnti_index, int subframe = 0,
                                      int hashing_rnti = 32'h1234, logic [31:0] sizes = 32'h0908_0908);
    bit seen [int];
    int common_m [4] = '{0, 0, 4, 2};
    int ue_m [4] = '{6, 6, 2, 2};
    int y = hash_y(hashing_rnti, subframe);
    int count = 0;
    int first_record = custom_records;
    int beats_needed = (9 * ncce + 1) / 2;
    int g;
    logic [127:0] hit;
    for (int space = 0; space < 2; space++) begin
      for (int code = 0; code < 4; code++) begin
        int level = 1 << code;
        int q = ncce / level;
        if (q == 0)
          continue;
        for (int m = 0; m < (space == 0 ? common_m[code] : ue_m[code]); m++) begin
          int cce = level * (((space == 0 ? 0 : y) + m) % q);
          for (int field = 0; field < 2; field++) begin
            int size = sizes[16 * space + 8 * field +: 7];
            if (seen.exists(cce * 1024 + code * 128 + size))
              continue;
            seen[cce * 1024 + code * 128 + size] = 1;
            hit = '0;
            hit[REC_KIND +: 2]     = REC_HIT;
            hit[REC_CARRIER +: 5]  = 5'(entry);
            hit[REC_RNTI_IDX +: 3] = 3'(rnti_index);
            hit[REC_SPACE]         = 1'(space);
            hit[REC_LEVEL +: 2]    = 2'(code);
            hit[REC_CCE +: 7]      = 7'(cce);
            hit[REC_SIZE +: 7]     = 7'(size);
            expect_recs[custom_records] = hit;
            custom_records++;
            count++;
          end
        end
      end
    end
    g = add_group({REC_COMPLETE, 3'd0, 5'(entry), 1'b0, 6'(count), 6'(count), 105'd0});
    group_first[g] = first_record;
    for (int b = 0; b < beats_needed; b++)
      void'(add_beat({b == beats_needed - 1, b == 0, 5'(entry), 1'b0, 128'd0}, b == 0 ? g : -1));
    return custom_beats - beats_needed;
  endfunction

  // Decodes of bench-made carriers:
  // - A = 40 from LLRs of -2 on the idle decoder, so that 72 of the 168 coded bits are received
  //   and the rest are punctured. Unreceived soft values must be 0 for the all-one word to win.
  // - Six of the all-zero word and then one of the all-one word while dci_ready is low. Their
  //   records wait at the DCI port and in the collection chain while the RNTI of the all-one word
  //   is disabled, and must keep the match of their CRC check.
  task automatic bench_made_decodes();
    logic [31:0] rnti_en;
    logic [15:0] residue_40 = ~crc_of_ones(40);
    logic [15:0] residue_8 = ~crc_of_ones(8);
    int prior = errors;
    int first;
    apb_read(A_RNTI_EN, rnti_en);
    apb_write(A_RNTI0 + 4 * 5, {16'd0, residue_40});
    apb_write(A_RNTI0 + 4 * 6, {16'd0, residue_8});
    apb_write(A_RNTI0 + 4 * 7, 32'h0);
    apb_write(A_RNTI_EN, rnti_en | 32'hE0);
    apb_write(A_CARRIER + 16 * 29, 32'h1234_0001);
    apb_write(A_CARRIER + 16 * 29 + 4, 32'h2828_2828);
    apb_write(A_CARRIER + 16 * 30, 32'h1234_0001);
    apb_write(A_CARRIER + 16 * 30 + 4, 32'h0808_0808);
    apb_write(A_CARRIER + 16 * 31, 32'h1234_0001);
    apb_write(A_CARRIER + 16 * 31 + 4, 32'h0808_0808);
    repeat (200) @(posedge clk);

    first = single_decode_carrier(29, 8'hFE, 5, 40);
    stream(first, first + 4);
    wait_stream();
    wait_drained(5000, "punctured_all_one_word");
    check(errors == prior, "punctured_all_one_word", $sformatf("A = 40, LLRs -2, residue %04h", residue_40));

    prior = errors;
    ready_level = 0;
    repeat (6) begin
      first = single_decode_carrier(30, 8'h00, 7, 8);
      stream(first, first + 4);
      wait_stream();
      repeat (500) @(posedge clk);
    end
    first = single_decode_carrier(31, 8'hD8, 6, 8);
    stream(first, first + 4);
    wait_stream();
    repeat (500) @(posedge clk);
    apb_write(A_RNTI_EN, rnti_en | 32'hA0);
    ready_level = 1;
    wait_drained(5000, "records_kept_across_rnti_write");
    apb_write(A_RNTI_EN, rnti_en);
    check(errors == prior, "records_kept_across_rnti_write",
          $sformatf("six carriers of the all-zero word, then one of the all-one word (residue %04h)", residue_8));

    // Four carriers of four CCEs (56 decodes) behind a low dci_ready fill the collection path up to
    // the CRC units, so that the last record checked waits in the CRC unit of an array 0 when RNTI 7
    // is disabled. A fifth carrier would leave decodes unchecked at that write.
    prior = errors;
    apb_write(A_CARRIER + 16 * 28, 32'h1234_0004);
    apb_write(A_CARRIER + 16 * 28 + 4, 32'h0908_0908);
    apb_write(A_RNTI_EN, rnti_en | 32'h80);
    repeat (200) @(posedge clk);
    ready_level = 0;
    repeat (4) begin
      first = zero_carrier(28, 4, 7);
      stream(first, custom_beats - 1);
      wait_stream();
      repeat (400) @(posedge clk);
    end
    apb_write(A_RNTI_EN, rnti_en & ~32'h80);
    ready_level = 1;
    wait_drained(5000, "records_kept_in_crc_units");
    apb_write(A_RNTI_EN, rnti_en);
    check(errors == prior, "records_kept_in_crc_units",
          "four carriers of 14 all-zero words each, RNTI 7 disabled while the last one waits");
  endtask

  // ENTRY COPY AT THE FIRST BEAT
  // Eight small carriers of entry 1 behind a low dci_ready take every carrier slot, so the first
  // beat of the carrier of entry 0 (40 CCEs) after them waits in the input register. With next set,
  // a second carrier of entry 0 with sizes 8 to 11 follows it. Returns once the beat has waited
  // 100 clk cycles, or after 5,000.
  task automatic hold_first_beat(input bit next, output int held, output bit still_held);
    int first;
    longint start;
    apb_write(A_CARRIER + 16, 32'h1234_0001);
    apb_write(A_CARRIER + 16 + 4, 32'h0908_0908);
    apb_write(A_CARRIER, 32'h3141_0328);
    apb_write(A_CARRIER + 4, 32'h1E28_3240);
    repeat (150) @(posedge clk);

    ready_level = 0;
    first = zero_carrier(1, 1, 0);
    repeat (7)
      void'(zero_carrier(1, 1, 0));
    held = zero_carrier(0, 40, 0, 3, 32'h3141, 32'h1E28_3240);
    if (next)
      void'(zero_carrier(0, 40, 0, 3, 32'h3141, 32'h0B0A_0908));
    stream(first, custom_beats - 1);
    start = cycle;
    while (!(start_beat == held && beat_taken_cycle == start_beat_cycle && cycle - start_beat_cycle >= 100)
           && cycle - start < 5000)
      @(posedge clk);
    still_held = start_beat == held && beat_taken_cycle == start_beat_cycle;
  endtask

  // A SIZE write made while the first beat waits must reach only the carrier after it.
  task automatic entry_copy_held_beat();
    int prior = errors;
    int held;
    bit still_held;
    longint held_cycles;
    hold_first_beat(1, held, still_held);
    apb_write(A_CARRIER + 4, 32'h0B0A_0908);
    still_held = start_beat == held && beat_taken_cycle == start_beat_cycle;
    held_cycles = cycle - start_beat_cycle;
    ready_level = 1;
    wait_stream();
    wait_drained(20000, "entry_copied_at_first_beat");
    check(errors == prior && still_held, "entry_copied_at_first_beat",
          $sformatf("first beat of entry 0 held %0s up to the end of a SIZE write, then one more carrier, %0d errors",
                    still_held ? $sformatf("%0d clk cycles", held_cycles) : "never", errors - prior));
  endtask

  // A first beat taken while a CFG write to its entry is in flight waits for the hashing that the
  // write starts. A SIZE write issued after that beat was taken must not reach its carrier. The two
  // CFG words give the same Y_k mod 8, so the records are the same whichever of them is copied.
  task automatic entry_copy_during_hashing();
    int prior = errors;
    int held = 0;
    int hashing_rnti = 1;
    logic [31:0] cfg [2];
    logic [31:0] unused;
    bit err;
    while (hash_y(hashing_rnti, 9) % 8 != hash_y(32'h2718, 2) % 8)
      hashing_rnti++;
    cfg[0] = 32'h2718_0208;
    cfg[1] = {16'(hashing_rnti), 16'h0908};
    apb_write(A_CARRIER + 16 * 6, cfg[0]);
    apb_write(A_CARRIER + 16 * 6 + 4, 32'h1716_1514);
    repeat (150) @(posedge clk);

    for (int trial = 0; trial < 7; trial++) begin
      int first = zero_carrier(6, 8, 0, 2, 32'h2718, 32'h1716_1514);
      fork
        apb_write(A_CARRIER + 16 * 6, cfg[(trial + 1) % 2]);
        begin
          @(posedge apb_psel);
          repeat (8 * trial) @(posedge clk);
          stream(first, first + 35);
        end
      join

      // The SIZE write follows back to back, so that it lands while the hashing still runs.
      #1;
      while (start_beat != first)
        @(posedge clk);
      held += (beat_taken_cycle == start_beat_cycle) ? 1 : 0;
      apb_xfer(1, A_CARRIER + 16 * 6 + 4, 32'h2B2A_2928, unused, err, 1);
      if (err)
        fail("SIZE write of entry 6 ended with PSLVERR");
      wait_stream();
      wait_drained(5000, "entry_copied_during_hashing");
      apb_write(A_CARRIER + 16 * 6 + 4, 32'h1716_1514);
    end
    check(errors == prior && held > 0, "entry_copied_during_hashing",
          $sformatf("first beats offered 0 to 48 clk cycles after a CFG write's PSEL, %0d of 7 still held when a SIZE write began, %0d errors",
                    held, errors - prior));
  endtask

  // APB WRITES ACROSS A SHORT RST_N
  // A write of RNTI_EN meets an rst_n pulse of 100 to 700 ps from 12 ns before to 4 ns after the
  // pclk edge that takes the access. After the reset RNTI_EN must read 0, unless the write ended
  // without PSLVERR after the reset, when it must read the value written.
  task automatic write_across_short_reset();
    int prior = errors;
    int refused = 0;
    int taken_before = 0;
    int taken_after = 0;
    int wrong = 0;
    for (int step = 0; step < 80; step++) begin
      real offset = -12.0 + 0.2 * step;
      real width = 0.1 + 0.2 * (step % 4);
      real rise;
      real ready_time;
      logic [31:0] unused;
      logic [31:0] data;
      logic [31:0] expected;
      bit err;
      fork
        apb_xfer(1, A_RNTI_EN, 32'hA5, unused, err);
        begin
          @(posedge pclk);
          #(20.0 + offset) rst_n = 0;
          #(width) rst_n = 1;
          rise = $realtime;
        end
      join
      ready_time = $realtime;
      wait_clk_reset_end();
      apb_read(A_RNTI_EN, data);
      expected = (!err && ready_time > rise + 32.0 * period_ns) ? 32'hA5 : 32'h0;
      if (data != expected) begin
        wrong++;
        if (wrong <= 4)
          $display("NOTE write %0s, rst_n low for %.1f ns from %.1f ns %0s the access edge, RNTI_EN then %02h",
                   err ? "refused" : "taken", width, offset < 0.0 ? -offset : offset,
                   offset < 0.0 ? "before" : "after", data);
      end else if (err) begin
        refused++;
      end else if (expected != 0) begin
        taken_after++;
      end else begin
        taken_before++;
      end
    end
    check(wrong == 0 && errors == prior, "apb_write_across_short_rst_n",
          $sformatf("80 writes: %0d refused, %0d taken before the reset, %0d after it, %0d with RNTI_EN wrong afterwards",
                    refused, taken_before, taken_after, wrong));
  endtask

  task automatic test_apb();
    logic [31:0] data;
    int cfg;
    int size;
    int count;
    int y;
    int g;
    int b;
    int prior;
    load_case();
    bring_up();
    apply_apb(0);

    prior = errors;
    apb_expect(A_ID, ID_VALUE, 32'hFFFF_FFFF, "id");
    apb_write(A_ID, 32'h1, 1);
    apb_write(A_ERR_CARRIER, 32'h1, 1);
    apb_read(12'h014, data, 1);
    apb_write(12'h0FC, 32'h1, 1);
    apb_write(A_CARRIER + 16 * 3 + 8, 32'h1, 1);
    apb_read(12'h30C, data, 1);
    check(errors == prior, "refused_accesses", "writes to read-only and undefined addresses, reads of undefined ones");

    // irq follows irq_enable and the sticky flags
    apb_write(A_CTRL, 0);
    apb_write(A_STATUS, 32'h3);
    apb_expect(A_STATUS, 0, 32'h3, "status_cleared");
    repeat (4) @(posedge pclk);
    check(!irq, "irq_idle", $sformatf("irq %0b", irq));
    apb_write(A_CTRL, 1);
    apb_expect(A_CTRL, 1, 32'hFFFF_FFFF, "ctrl_readback");
    repeat (4) @(posedge pclk);
    check(!irq, "irq_enabled_no_error", $sformatf("irq %0b", irq));
    apb_write(A_CARRIER + 16 * 5, 32'h1234_0000, 1);
    apb_write(A_CARRIER + 16 * 5, 32'h1234_0059, 1);
    apb_write(A_CARRIER + 16 * 5, 32'h1234_0a08, 1);
    apb_write(A_CARRIER + 16 * 5, 32'h0000_0008, 1);
    apb_write(A_CARRIER + 16 * 5 + 4, 32'h2020_2007, 1);
    apb_write(A_CARRIER + 16 * 5 + 4, 32'h2041_2020, 1);
    apb_expect(A_STATUS, 32'h2, 32'h3, "apb_error_set");
    apb_write(A_ID, 32'h0, 1);
    apb_write(12'h0F0, 32'h0, 1);
    apb_read(12'h018, data, 1);
    apb_expect(A_CTRL, 1, 32'hFFFF_FFFF, "ctrl_kept_by_refused_accesses");
    repeat (4) @(posedge pclk);
    check(irq, "irq_on_apb_error", $sformatf("irq %0b", irq));
    apb_write(A_CTRL, 0);
    repeat (4) @(posedge pclk);
    check(!irq, "irq_masked", $sformatf("irq %0b", irq));
    apb_write(A_CTRL, 1);
    repeat (4) @(posedge pclk);
    check(irq, "irq_unmasked", $sformatf("irq %0b", irq));
    apb_write(A_STATUS, 32'h1);
    apb_expect(A_STATUS, 32'h2, 32'h3, "w1c_other_bit_kept");
    apb_write(A_STATUS, 32'h2);
    apb_expect(A_STATUS, 0, 32'h3, "w1c_clears");
    repeat (4) @(posedge pclk);
    check(!irq, "irq_cleared", $sformatf("irq %0b", irq));

    // a carrier ended by tlast on its first beat: every decode cancelled
    cfg = 8 | (0 << 8) | (32'h1234 << 16);
    size = 27 | (31 << 8) | (27 << 16) | (45 << 24);
    apb_write(A_CARRIER + 16 * 3, cfg);
    apb_write(A_CARRIER + 16 * 3 + 4, size);
    y = hash_y(32'h1234, 0);
    do
      apb_read(A_CARRIER + 16 * 3 + 8, data);
    while (data[18]);
    check(data[18:0] == (19'h20000 | y[16:0]), "hash_value", $sformatf("HASH %08h, Y0 %05h", data, y));

    // Y0 of 65536 needs all 17 bits of the field
    y = hash_y(32'h0EB5, 0);
    apb_write(A_CARRIER, 32'h0EB5_0058);
    repeat (150) @(posedge clk);
    apb_expect(A_CARRIER + 8, 32'h2_0000 | y, 32'hFFFF_FFFF, "hash_value_65536");

    count = decode_count(8, 0, 32'h1234, 27, 31, 27, 45);
    g = add_group({REC_COMPLETE, 3'd0, 5'd3, 1'b1, 6'(count), 6'd0, 105'd0});
    b = add_beat({1'b1, 1'b1, 5'd3, 1'b0, {8{16'h7f01}}}, g);
    stream(b, b);
    wait_stream();
    wait_drained(5000, "cancelled_carrier");
    apb_expect(A_STATUS, 32'h1, 32'h3, "carrier_error_set");
    apb_expect(A_ERR_CARRIER, 32'h103, 32'h1FF, "err_carrier");
    repeat (4) @(posedge pclk);
    check(irq, "irq_on_carrier_error", $sformatf("irq %0b", irq));
    apb_write(A_STATUS, 32'h1);
    apb_expect(A_STATUS, 0, 32'h3, "carrier_error_cleared");
    repeat (4) @(posedge pclk);
    check(!irq, "irq_cleared_again", $sformatf("irq %0b", irq));

    bench_made_decodes();

    // reads that meet a falling rst_n: the register's value without PSLVERR, or 0 with it
    begin
      int okay = 0;
      int refused = 0;
      int wrong = 0;
      for (int step = 0; step < 32; step++) begin
        bit err;
        apb_write(A_RNTI_EN, 32'hA5);
        fork
          apb_xfer(0, A_RNTI_EN, 0, data, err);
          begin
            @(posedge pclk);
            #(15.0 + 1.25 * step) rst_n = 0;
            #12.0 rst_n = 1;
          end
        join
        if (!err && data == 32'hA5)
          okay++;
        else if (err && data == 0)
          refused++;
        else
          wrong++;
        wait_clk_reset_end();
      end
      check(wrong == 0 && okay > 0 && refused > 0, "apb_read_across_rst_n",
            $sformatf("%0d reads gave the value, %0d PSLVERR and 0, %0d anything else", okay, refused, wrong));
    end

    // bench-made carriers with RNTI 0 matching every all-zero word
    apb_write(A_RNTI0, 0);
    apb_write(A_RNTI_EN, 32'h01);
    entry_copy_held_beat();
    entry_copy_during_hashing();
    write_across_short_reset();
    check_records("apb_records");
  endtask

  // MBIST_PROG elements: up (w0), down (r0, w1, r1)
  // The r1 right after w1 on one word sees a write that did not land, which March C- covers
  // only through the later elements.
  task automatic load_program();
    logic [31:0] unused;
    longint ignored;
    tap_ir(IR_MBIST_PROG);
    tap_dr(18, {14'd0, 4'd0, 1'b0, 1'b0, 9'd0, 3'b110}, unused, ignored);
    tap_dr(18, {14'd0, 4'd1, 1'b1, 1'b1, 3'd0, 3'b101, 3'b111, 3'b100}, unused, ignored);
  endtask

  // poll STATUS over APB until mbist_done; reads completed before minimum must not see it done
  task automatic mbist_wait(longint update_cycle, int minimum, output longint cycles, output logic [31:0] status);
    bit seen_running = 0;
    do begin
      apb_read(A_STATUS, status);
      seen_running |= status[8];
      if (status[9] && cycle - update_cycle < minimum)
        fail($sformatf("mbist_done after only %0d clk cycles", cycle - update_cycle));
    end while (!status[9] && cycle - update_cycle < 3 * MBIST_LIMIT);
    cycles = cycle - update_cycle;
    if (!seen_running)
      $display("NOTE mbist_running never seen while polling");
  endtask

  // MBIST START AND CARRIERS
  // MBIST_PROG element: up (w0) alone
  task automatic load_write_program();
    logic [31:0] unused;
    longint ignored;
    tap_ir(IR_MBIST_PROG);
    tap_dr(18, {14'd0, 4'd0, 1'b1, 1'b0, 9'd0, 3'b110}, unused, ignored);
    tap_ir(IR_MBIST_CTRL);
  endtask

  // A carrier of entry 7 (16 CCEs, 72 beats) is offered 2 to 8 clk cycles after the Update-DR of a
  // program start {up (w0)}. It must be taken whole before the March begins, or its first beat must
  // wait until MBIST has ended. The run takes at least WRITE_PROGRAM_CYCLES, so in the first case
  // done is seen that long after the tlast, and in the second the first beat is taken that long after
  // the Update-DR. A SIZE write during the run reaches the carrier only in the second case.
  task automatic mbist_start_near_first_beat();
    logic [31:0] sizes [2] = '{32'h0908_0908, 32'h0B0A_0A0B};
    logic [31:0] apb_status;
    string outcomes = "";
    int prior = errors;
    int cut = 0;
    int bad_runs = 0;
    int record_errors;
    apb_write(A_CARRIER + 16 * 7, 32'h1234_0010);
    apb_write(A_CARRIER + 16 * 7 + 4, sizes[0]);
    repeat (150) @(posedge clk);
    load_write_program();

    for (int delay = 2; delay <= 8; delay++) begin
      int first = zero_carrier(7, 16, 0, 0, 32'h1234, sizes[delay % 2]);
      int later = beat_group[zero_carrier(7, 16, 0, 0, 32'h1234, sizes[(delay + 1) % 2])];
      longint update;
      longint updated;
      longint offered;
      longint cycles;
      bit whole;
      bit waited;
      fork
        mbist_update(3'b101, update);
        begin
          repeat (8) @(negedge tck);
          updated = cycle;
          repeat (delay - 1) @(posedge clk);
          stream(first, first + 71);
          @(posedge clk iff s_axis_tvalid);
          offered = cycle;
        end
      join
      if (updated != update)
        fail($sformatf("Update-DR at clk cycle %0d, offer counted from %0d", update, updated));

      apb_write(A_CARRIER + 16 * 7 + 4, sizes[(delay + 1) % 2]);
      if (start_beat != first)
        beat_group[first] = later;
      mbist_wait(update, WRITE_PROGRAM_CYCLES, cycles, apb_status);
      wait_stream();
      wait_drained(5000, "mbist_start_near_first_beat");
      bad_runs += (apb_status[10:8] == 3'b010) ? 0 : 1;

      whole = update + cycles - beat_taken_cycle >= WRITE_PROGRAM_CYCLES;
      waited = start_beat_cycle - update >= WRITE_PROGRAM_CYCLES;
      cut += (whole || waited) ? 0 : 1;
      outcomes = {outcomes, $sformatf(" %0d:%0d-%0d/%0d", offered - update, start_beat_cycle - update,
                                      beat_taken_cycle - update, cycles)};
    end
    record_errors = errors - prior;
    check(cut == 0 && bad_runs == 0, "mbist_start_near_first_beat",
          $sformatf("%0d of 7 carriers with the March inside, %0d runs not passed; offer:first-tlast/done from Update-DR%0s",
                    cut, bad_runs, outcomes));
    check(record_errors == 0, "entry_copied_before_mbist",
          $sformatf("SIZE of entry 7 written during each run, %0d errors", record_errors));
  endtask

  // A program start while the first beat of entry 0 waits for a carrier slot, with dci_ready then
  // high, must take that carrier to its tlast before the March begins.
  task automatic mbist_start_with_held_beat();
    logic [31:0] apb_status;
    longint update;
    longint cycles;
    int held;
    bit still_held;
    hold_first_beat(0, held, still_held);

    mbist_update(3'b101, update);
    ready_level = 1;
    mbist_wait(update, WRITE_PROGRAM_CYCLES, cycles, apb_status);
    wait_stream();
    wait_drained(5000, "mbist_after_held_carrier");
    check(still_held && apb_status[10:8] == 3'b010 && update + cycles - beat_taken_cycle >= WRITE_PROGRAM_CYCLES,
          "mbist_after_held_carrier",
          $sformatf("first beat held %0s, tlast taken %0d clk cycles after the Update-DR, MBIST done within %0d, STATUS %08h",
                    still_held ? "at the start" : "never", beat_taken_cycle - update, cycles, apb_status));
  endtask

  task automatic test_mbist();
    logic [31:0] data;
    logic [23:0] status;
    logic [31:0] apb_status;
    longint update;
    longint cycles;
    longint first_taken;
    longint taken;
    load_case();
    bring_up();

    // TAP basics
    tap_idle();
    tap_dr(32, 0, data, update);
    check(data == IDCODE_VALUE, "idcode", $sformatf("%08h", data));
    tap_ir(IR_BYPASS);
    tap_dr(9, 32'h0CB, data, update);
    check(data[8:0] == 9'h196, "bypass", $sformatf("shifted 0cb through, out %03h", data[8:0]));
    tap_ir(4'h3);
    tap_dr(9, 32'h135, data, update);
    check(data[8:0] == 9'h06A, "bypass_unused_code", $sformatf("shifted 135 through, out %03h", data[8:0]));
    tap_ir(IR_IDCODE);
    tap_dr(32, 0, data, update);
    check(data == IDCODE_VALUE, "idcode_instruction", $sformatf("%08h", data));
    check(ir_capture_bad == 0, "ir_capture", $sformatf("%0d bad captures", ir_capture_bad));

    // default March C- over seven backgrounds
    mbist_command(3'b001, update);
    mbist_wait(update, MARCH_CYCLES, cycles, apb_status);
    $display("FIGURE mbist_cycles %0d", cycles);
    check(apb_status[10:8] == 3'b010 && cycles < MBIST_LIMIT, "mbist_default",
          $sformatf("STATUS %08h, done within %0d clk cycles of Update-DR", apb_status, cycles));
    mbist_status(status);
    check(status[3:0] == 4'b0001 && status[23:17] == 0, "mbist_status_pass", $sformatf("MBIST_STATUS %06h", status));

    // abort by MBIST_CTRL
    mbist_command(3'b001, update);
    repeat (800) @(posedge clk);
    apb_expect(A_STATUS, 32'h100, 32'h700, "mbist_running");
    begin
      logic [31:0] unused;
      tap_dr(3, 32'b010, unused, update);
    end
    repeat (100) @(posedge clk);
    apb_expect(A_STATUS, 0, 32'h100, "mbist_stopped_by_abort");
    mbist_status(status);
    check(status[3] && !status[2], "mbist_abort", $sformatf("MBIST_STATUS %06h", status));

    // abort by an instruction change
    mbist_command(3'b001, update);
    repeat (800) @(posedge clk);
    mbist_status(status);
    repeat (100) @(posedge clk);
    mbist_status(status);
    check(status[3] && !status[2], "mbist_abort_by_instruction", $sformatf("MBIST_STATUS %06h", status));

    // loaded program started while a carrier decodes: waits for idle, holds the stream
    load_program();
    apply_apb(0);
    wait_hashing();
    tap_ir(IR_MBIST_CTRL);
    ready_level = 0;
    stream_carriers(0, 0);
    wait_stream();
    begin
      logic [31:0] unused;
      tap_dr(3, 32'b101, unused, update);
    end
    taken = beats_taken;
    stream(carrier_beat[1], carrier_beat[2] - 1);
    repeat (300) @(posedge clk);
    ready_level = 1;
    while (beats_taken == taken && cycle - update < 3 * MBIST_LIMIT)
      @(posedge clk);
    first_taken = cycle;
    check(first_taken - update >= PROGRAM_CYCLES, "stream_held_by_mbist",
          $sformatf("next carrier taken %0d clk cycles after the start", first_taken - update));
    wait_stream();
    wait_drained(20000, "records_around_mbist");
    mbist_wait(update, PROGRAM_CYCLES, cycles, apb_status);
    mbist_status(status);
    check(status[3:0] == 4'b0001, "mbist_program_pass",
          $sformatf("MBIST_STATUS %06h, done within %0d clk cycles of Update-DR", status, cycles));

    // trst_n clears the tck side's copy. The clk side hands the finished run's status over again
    // at once when the handshake stood at an odd phase, so 0 and 000001 are both right here.
    @(posedge tck);
    #3.1 trst_n = 0;
    #47.0 trst_n = 1;
    tap_idle();
    mbist_status(status);
    check(status == 0 || status == 24'h000001, "mbist_status_after_trst_n", $sformatf("MBIST_STATUS %06h", status));

    // rst_n loses a running MBIST
    mbist_command(3'b001, update);
    repeat (500) @(posedge clk);
    @(posedge clk);
    #0.41 rst_n = 0;
    #100.0 rst_n = 1;
    wait_clk_reset_end();
    apb_expect(A_STATUS, 0, 32'h700, "mbist_lost_by_rst_n");
    mbist_status(status);
    check(!status[2] && !status[0], "mbist_status_idle_after_rst_n", $sformatf("MBIST_STATUS %06h", status));

    // carriers met by a start, with RNTI 0 matching every all-zero word
    apb_write(A_RNTI0, 0);
    apb_write(A_RNTI_EN, 32'h01);
    mbist_start_near_first_beat();
    mbist_start_with_held_beat();
    check_records("mbist_records");
  endtask

  // +fault_expect=<partition>.<macro>.<address>;... gives one loaded-program run per entry,
  // run k in fault window k + 1 of +ram_fault_window_ns (window 0 is for the set-up)
  task automatic test_mbist_fault();
    logic [23:0] status;
    logic [31:0] apb_status;
    longint update;
    longint cycles;
    string  spec;
    string  item;
    int     expected [$];
    real    window_ns = 10000.0;
    int     run = 0;
    void'($value$plusargs("ram_fault_window_ns=%f", window_ns));
    if (!$value$plusargs("fault_expect=%s", spec))
      fail("no +fault_expect given");
    item = "";
    for (int i = 0; i <= spec.len(); i++) begin
      if (i == spec.len() || spec.substr(i, i) == ";" || spec.substr(i, i) == ".") begin
        expected.push_back(item.atoi());
        item = "";
      end else begin
        item = {item, spec.substr(i, i)};
      end
    end
    if (expected.size() % 3 != 0)
      fail($sformatf("+fault_expect=%s is not a list of partition.macro.address", spec));
    bring_up();
    tap_idle();
    load_program();
    for (int e = 0; e + 2 < expected.size(); e += 3) begin
      int part = expected[e];
      int macro = expected[e + 1];
      int addr = expected[e + 2];
      run++;
      if ($realtime > run * window_ns)
        fail($sformatf("run %0d set up only at %.0f ns", run, $realtime));
      else
        #(run * window_ns + 100.0 - $realtime);
      mbist_command(3'b101, update);
      mbist_wait(update, PROGRAM_CYCLES, cycles, apb_status);
      check(apb_status[10:8] == 3'b110, $sformatf("mbist_fail_flag_%0d", run),
            $sformatf("STATUS %08h after %0d cycles", apb_status, cycles));
      mbist_status(status);
      check(status[3:0] == 4'b0011 && status[6:4] == part && status[9:7] == macro && status[16:10] == addr,
            $sformatf("mbist_fail_report_%0d", run),
            $sformatf("MBIST_STATUS %06h: partition %0d macro %0d address %0d, expected %0d %0d %0d",
                      status, status[6:4], status[9:7], status[16:10], part, macro, addr));
      check($realtime < (run + 1) * window_ns, $sformatf("mbist_fault_window_%0d", run),
            $sformatf("run read out at %.0f ns, window ends at %.0f ns", $realtime, (run + 1) * window_ns));
    end
    check(run > 0, "mbist_fault_runs", $sformatf("%0d runs", run));
  endtask

  // REFUSED PROGRAM START
  task automatic mbist_apb(logic [2:0] bits, string what);
    logic [31:0] apb_status;
    apb_read(A_STATUS, apb_status);
    if (apb_status[10:8] != bits)
      fail($sformatf("%s: STATUS %08h, expected fail, done, running %03b", what, apb_status, bits));
  endtask

  // A program start with no program taken since rst_n: it must read done and fail, never run and
  // never close the stream port.
  task automatic refused_start(string name);
    logic [23:0] status;
    logic [31:0] apb_status;
    longint update;
    int running = 0;
    int reads = 0;
    int closed = 0;
    mbist_update(3'b101, update);
    fork
      while (cycle - update < 600) begin
        apb_read(A_STATUS, apb_status);
        running += apb_status[8] ? 1 : 0;
        reads++;
      end
      while (cycle - update < 600) begin
        @(posedge clk);
        closed += s_axis_tready ? 0 : 1;
      end
    join
    check(apb_status[10:8] == 3'b110 && running == 0, {name, "_apb"},
          $sformatf("STATUS %08h, mbist_running in %0d of %0d reads over 600 clk cycles", apb_status, running, reads));
    check(closed == 0, {name, "_no_hold"},
          $sformatf("s_axis_tready low in %0d of the 600 clk cycles after the start", closed));
    mbist_status(status);
    check(status == 24'h020003, name, $sformatf("MBIST_STATUS %06h, expected 020003", status));
    tap_ir(IR_MBIST_CTRL);
  endtask

  task automatic test_mbist_refused();
    logic [23:0] status;
    logic [31:0] apb_status;
    logic [31:0] unused;
    longint update;
    longint cycles;
    bring_up();
    tap_idle();
    tap_ir(IR_MBIST_CTRL);
    refused_start("refused_start");

    // abort while idle keeps the report
    mbist_update(3'b010, update);
    repeat (200) @(posedge clk);
    mbist_status(status);
    check(status == 24'h020003, "refused_kept_by_abort", $sformatf("MBIST_STATUS %06h", status));

    // a word for element 12 loads nothing
    tap_ir(IR_MBIST_PROG);
    tap_dr(18, {14'd0, 4'd12, 1'b1, 1'b0, 9'd0, 3'b110}, unused, update);
    tap_ir(IR_MBIST_CTRL);
    refused_start("refused_after_element_12");

    // built-in March C- runs and clears no_program
    mbist_update(3'b001, update);
    mbist_wait(update, MARCH_CYCLES, cycles, apb_status);
    mbist_status(status);
    check(apb_status[10:8] == 3'b010 && status == 24'h000001, "builtin_after_refused",
          $sformatf("STATUS %08h after %0d clk cycles, MBIST_STATUS %06h", apb_status, cycles, status));

    // loaded program, kept across trst_n
    tap_ir(IR_MBIST_CTRL);
    refused_start("refused_before_load");
    load_program();
    @(posedge tck);
    #3.1 trst_n = 0;
    #47.0 trst_n = 1;
    tap_idle();
    mbist_command(3'b101, update);
    mbist_wait(update, PROGRAM_CYCLES, cycles, apb_status);
    mbist_status(status);
    check(apb_status[10:8] == 3'b010 && status == 24'h000001 && cycles >= PROGRAM_CYCLES, "program_after_load",
          $sformatf("STATUS %08h after %0d clk cycles, MBIST_STATUS %06h", apb_status, cycles, status));

    // rst_n drops the program
    @(posedge clk);
    #0.41 rst_n = 0;
    #20.0 rst_n = 1;
    wait_clk_reset_end();
    tap_ir(IR_MBIST_CTRL);
    refused_start("refused_after_rst_n");

    // The idle status that rst_n hands over and the refusal leave the handshake at rest, so after
    // trst_n nothing is handed over again and MBIST_STATUS reads 0.
    @(posedge tck);
    #3.1 trst_n = 0;
    #47.0 trst_n = 1;
    tap_idle();
    mbist_status(status);
    check(status == 0, "status_cleared_by_trst_n", $sformatf("MBIST_STATUS %06h", status));
  endtask

  // MBIST STATUS ACROSS RST_N
  // MBIST_PROG elements: up (w0), up (r0), so that a stuck-at-1 cell fails early in a short run
  task automatic load_short_program();
    logic [31:0] unused;
    longint ignored;
    tap_ir(IR_MBIST_PROG);
    tap_dr(18, {14'd0, 4'd0, 1'b0, 1'b0, 9'd0, 3'b110}, unused, ignored);
    tap_dr(18, {14'd0, 4'd1, 1'b1, 1'b0, 9'd0, 3'b100}, unused, ignored);
    tap_ir(IR_MBIST_CTRL);
  endtask

  task automatic wait_mbist_flag(longint update, int bit_index, string what);
    logic [31:0] apb_status;
    do
      apb_read(A_STATUS, apb_status);
    while (!apb_status[bit_index] && cycle - update < MBIST_LIMIT);
    if (!apb_status[bit_index])
      fail($sformatf("%s: STATUS %08h %0d clk cycles after the start", what, apb_status, cycle - update));
  endtask

  // rst_n alone, trst_n kept high: MBIST_STATUS captured 10 tck or more after rst_n rises must read
  // idle or aborted, whatever the parity of the status changes before it
  task automatic status_after_rst_n(string name, int changes, real offset_ns, real width_ns);
    logic [31:0] data;
    longint rise;
    longint capture;
    longint unused;
    @(posedge clk);
    #(offset_ns) rst_n = 0;
    #(width_ns) rst_n = 1;
    rise = tck_cycle;
    tap_ir(IR_MBIST_STATUS);
    capture = tck_cycle + 3;
    tap_dr(24, 0, data, unused);
    check(!data[2] && (data[23:0] == 24'h000000 || data[23:0] == 24'h000008), name,
          $sformatf("MBIST_STATUS %06h captured %0d tck after rst_n rose, %0d status changes before it",
                    data[23:0], capture - rise, changes));
    wait_clk_reset_end();
    tap_ir(IR_MBIST_CTRL);
  endtask

  task automatic test_mbist_rst_n();
    logic [23:0] status;
    longint update;
    bring_up();
    tap_idle();
    tap_ir(IR_MBIST_CTRL);

    // running
    mbist_update(3'b001, update);
    repeat (40) @(posedge clk);
    mbist_apb(3'b001, "running before its fail");
    status_after_rst_n("rst_n_running", 1, 0.31, 2.0);

    // running, failed
    mbist_update(3'b001, update);
    wait_mbist_flag(update, 10, "no fail flagged");
    mbist_apb(3'b101, "failed and running");
    status_after_rst_n("rst_n_failed", 2, 0.12, 30.0);

    // running, aborted
    mbist_update(3'b001, update);
    repeat (100) @(posedge clk);
    mbist_update(3'b010, update);
    repeat (100) @(posedge clk);
    mbist_apb(3'b000, "aborted before its fail");
    status_after_rst_n("rst_n_aborted", 2, 0.77, 1.0);

    // running, failed, aborted
    mbist_update(3'b001, update);
    wait_mbist_flag(update, 10, "no fail flagged");
    mbist_update(3'b010, update);
    repeat (100) @(posedge clk);
    mbist_apb(3'b100, "failed and aborted");
    status_after_rst_n("rst_n_failed_aborted", 3, 0.45, 7.0);

    // running, aborted, running, failed
    mbist_update(3'b001, update);
    repeat (100) @(posedge clk);
    mbist_update(3'b010, update);
    repeat (100) @(posedge clk);
    mbist_update(3'b001, update);
    wait_mbist_flag(update, 10, "no fail flagged");
    mbist_apb(3'b101, "restarted, failed and running");
    status_after_rst_n("rst_n_restarted_failed", 4, 0.63, 3.0);

    // running, aborted, running
    mbist_update(3'b001, update);
    repeat (100) @(posedge clk);
    mbist_update(3'b010, update);
    repeat (100) @(posedge clk);
    mbist_update(3'b001, update);
    repeat (40) @(posedge clk);
    mbist_apb(3'b001, "restarted and running");
    status_after_rst_n("rst_n_restarted", 3, 0.19, 60.0);

    // running, failed, done
    load_short_program();
    mbist_update(3'b101, update);
    wait_mbist_flag(update, 9, "not done");
    mbist_status(status);
    check(status == {7'd0, 7'd100, 3'd6, 3'd6, 4'b0011}, "rst_n_fault_report",
          $sformatf("MBIST_STATUS %06h: partition %0d macro %0d address %0d", status, status[6:4], status[9:7], status[16:10]));
    status_after_rst_n("rst_n_done", 3, 0.55, 5.0);

    // running, failed, done, running
    load_short_program();
    mbist_update(3'b101, update);
    wait_mbist_flag(update, 9, "not done");
    mbist_apb(3'b110, "failed and done");
    mbist_update(3'b101, update);
    repeat (40) @(posedge clk);
    mbist_apb(3'b001, "run after a done run");
    status_after_rst_n("rst_n_done_restarted", 4, 0.88, 12.0);

    // failed, aborted, refused: the refusal clears the fail report. While rst_n is low the status
    // reads the last one taken or aborted.
    mbist_update(3'b001, update);
    wait_mbist_flag(update, 10, "no fail flagged");
    mbist_update(3'b010, update);
    repeat (100) @(posedge clk);
    refused_start("refused_after_fail");
    tap_ir(IR_MBIST_STATUS);
    begin
      logic [31:0] data;
      longint fall;
      longint rise;
      longint capture;
      longint unused;
      @(posedge clk);
      #0.53 rst_n = 0;
      fall = tck_cycle;
      repeat (6) @(posedge tck);
      capture = tck_cycle + 3;
      tap_dr(24, 0, data, unused);
      check(data[23:0] == 24'h020003 || data[23:0] == 24'h000008, "status_in_rst_n",
            $sformatf("MBIST_STATUS %06h captured %0d tck after rst_n fell", data[23:0], capture - fall));
      rst_n = 1;
      rise = tck_cycle;
      repeat (8) @(posedge tck);
      capture = tck_cycle + 3;
      tap_dr(24, 0, data, unused);
      check(!data[2] && (data[23:0] == 24'h000000 || data[23:0] == 24'h000008), "rst_n_refused",
            $sformatf("MBIST_STATUS %06h captured %0d tck after rst_n rose, 4 status changes before it",
                      data[23:0], capture - rise));
    end
    wait_clk_reset_end();
  endtask

  // WATCHDOG
  initial begin
    real limit_ns;
    #1;
    limit_ns = watchdog_ns;
    if (limit_ns <= 0.0)
      limit_ns = (test_name == "workload") ? 300000.0 : 120000.0;
    #(limit_ns);
    if (!finished) begin
      fail($sformatf("watchdog: no verdict after %.0f ns", limit_ns));
      report_pending();
      finish_bench("watchdog");
    end
  end

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", cases_root));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gaps=%d", gap_pct));
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    void'($urandom(seed));
    split_cases(case_name);
    $display("RUN test=%s case=%s seed=%0d gaps=%0d%% clk period %.3f ns", test_name, case_name, seed, gap_pct, period_ns);
    case (test_name)
      "workload":   test_workload();
      "stream":     test_stream();
      "stalls":     test_stalls();
      "resets":     test_resets();
      "apb":        test_apb();
      "mbist":      test_mbist();
      "mbist_fault": test_mbist_fault();
      "mbist_refused": test_mbist_refused();
      "mbist_rst_n": test_mbist_rst_n();
      default:      fail($sformatf("unknown +test=%s", test_name));
    endcase
    finish_bench("end of test");
  end

endmodule
