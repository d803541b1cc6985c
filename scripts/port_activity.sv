// Wrapper around the testbench that counts the accesses and clock edges of every register file port.
module port_activity;
  timeunit 1ns;
  timeprecision 1ps;

  pdcch_tb tb ();

  localparam int PARTS   = 8;
  localparam int MACROS  = PARTS * 8;
  localparam int COLUMNS = 7;
  localparam int WINDOWS = 4;

  // enables high, rising clock edges, cycles in which the edges disagree with the enable, and
  // samples with an unknown enable
  localparam int READS       = 0;
  localparam int WRITES      = 1;
  localparam int READ_EDGES  = 2;
  localparam int WRITE_EDGES = 3;
  localparam int READ_OFF    = 4;
  localparam int WRITE_OFF   = 5;
  localparam int UNKNOWN     = 6;

  localparam int RUN         = 0;
  localparam int DECODE      = 1;
  localparam int MBIST       = 2;
  localparam int MBIST_FIRST = 3;

  localparam string COLUMN_NAMES [COLUMNS] = '{"ren", "wen", "rclk", "wclk", "rclk_off", "wclk_off", "unknown"};
  localparam string WINDOW_NAMES [WINDOWS] = '{"run", "decode", "mbist", "mbist_first"};
  localparam string KINDS [2] = '{"64x64", "128x64"};

  typedef longint counts_t [MACROS][COLUMNS];

  // MACRO PINS
  // Macro n of partition p is number 8p + n, n as the MBIST status reports it: the candidate
  // buffers 0 to 3, then survivor memory m of array a as 4 + 2a + m.
  logic [MACROS-1:0] read_enable;
  logic [MACROS-1:0] write_enable;
  logic [MACROS-1:0] read_clock;
  logic [MACROS-1:0] write_clock;
  logic [MACROS-1:0] collar_bist;

`define PORT_ACTIVITY_PINS(index, path) \
  assign read_enable[index]  = path.u_collar.mem_ren; \
  assign write_enable[index] = path.u_collar.mem_wen; \
  assign read_clock[index]   = path.u_macro.rclk; \
  assign write_clock[index]  = path.u_macro.wclk; \
  assign collar_bist[index]  = path.u_collar.bist_en;

`define PORT_ACTIVITY_PART(p) \
  for (genvar b = 0; b < 4; b++) begin : g_part``p``_buffer \
    `PORT_ACTIVITY_PINS(8 * p + b, tb.dut.u_part``p.g_buffer[b].u_buffer) \
  end \
  for (genvar s = 0; s < 4; s++) begin : g_part``p``_surv \
    `PORT_ACTIVITY_PINS(8 * p + 4 + s, tb.dut.u_part``p.g_array[s / 2].u_array.g_surv[s % 2].u_surv_ram) \
  end

  `PORT_ACTIVITY_PART(0)
  `PORT_ACTIVITY_PART(1)
  `PORT_ACTIVITY_PART(2)
  `PORT_ACTIVITY_PART(3)
  `PORT_ACTIVITY_PART(4)
  `PORT_ACTIVITY_PART(5)
  `PORT_ACTIVITY_PART(6)
  `PORT_ACTIVITY_PART(7)

`undef PORT_ACTIVITY_PART
`undef PORT_ACTIVITY_PINS

  // COUNTS FROM TIME ZERO
  counts_t total;
  bit      in_reset;
  bit      bist_sampled;
  realtime edge_ns;

  initial begin
    foreach (total[i, j])
      total[i][j] = 0;
  end

  always @(posedge tb.clk) begin
    edge_ns = $realtime;
    in_reset = (tb.rst_n !== 1'b1);
    bist_sampled = 0;
    for (int i = 0; i < MACROS; i++) begin
      total[i][READS] += (read_enable[i] === 1'b1);
      total[i][WRITES] += (write_enable[i] === 1'b1);
      total[i][UNKNOWN] += $isunknown({read_enable[i], write_enable[i], collar_bist[i]});
      bist_sampled |= (collar_bist[i] === 1'b1);
    end
  end

  for (genvar i = 0; i < MACROS; i++) begin : g_edges
    always @(posedge read_clock[i])
      if (read_clock[i] === 1'b1)
        total[i][READ_EDGES]++;
    always @(posedge write_clock[i])
      if (write_clock[i] === 1'b1)
        total[i][WRITE_EDGES]++;
  end

  // WINDOWS
  // A window is a run of clk rising edges, each named by the bench's cycle count ahead of it.
  // Counts are read at the falling edges, away from the gated clocks' edges: before_edge holds
  // those of the edges ahead of the one just passed, after_edge includes it. The decode window
  // runs from the edge that takes the first beat up to the one that takes the last completion,
  // without it, so that its length is the bench's decode_cycles.
  counts_t before_edge;
  counts_t after_edge;
  counts_t window_from [WINDOWS];
  counts_t window_to [WINDOWS];
  longint  window_first [WINDOWS] = '{-1, -1, -1, -1};
  longint  window_last [WINDOWS] = '{-1, -1, -1, -1};
  realtime window_first_ns [WINDOWS];
  realtime window_last_ns [WINDOWS];
  longint  sampled;
  realtime previous_ns;
  longint  bist_cycles = 0;
  longint  stretch_first = -1;
  realtime stretch_first_ns;

  initial begin
    foreach (after_edge[i, j])
      after_edge[i][j] = 0;
  end

  task automatic open_window(int w);
    window_first[w] = sampled;
    window_first_ns[w] = edge_ns;
    window_from[w] = before_edge;
  endtask

  task automatic close_window(int w, longint last, realtime last_ns, counts_t counts);
    window_last[w] = last;
    window_last_ns[w] = last_ns;
    window_to[w] = counts;
  endtask

  always @(negedge tb.clk) begin
    sampled = tb.cycle - 1;
    for (int i = 0; i < MACROS; i++) begin
      total[i][READ_OFF] += (total[i][READ_EDGES] - after_edge[i][READ_EDGES]
                             != total[i][READS] - after_edge[i][READS]);
      total[i][WRITE_OFF] += (total[i][WRITE_EDGES] - after_edge[i][WRITE_EDGES]
                              != total[i][WRITES] - after_edge[i][WRITES]);
    end
    before_edge = after_edge;
    after_edge = total;

    if (window_first[RUN] < 0 && !in_reset)
      open_window(RUN);
    if (window_first[RUN] >= 0)
      close_window(RUN, sampled, edge_ns, after_edge);

    if (window_first[DECODE] < 0 && tb.first_beat_cycle == sampled)
      open_window(DECODE);
    if (window_first[DECODE] >= 0 && tb.done_seen > 0 && tb.last_done_cycle == sampled)
      close_window(DECODE, sampled - 1, previous_ns, before_edge);

    // MBIST spans every run of the bench, MBIST_FIRST the first stretch of bist_en alone
    if (bist_sampled) begin
      bist_cycles++;
      if (stretch_first < 0) begin
        stretch_first = sampled;
        stretch_first_ns = edge_ns;
      end
      if (window_first[MBIST] < 0) begin
        open_window(MBIST);
        open_window(MBIST_FIRST);
      end
      close_window(MBIST, sampled, edge_ns, after_edge);
      if (window_first[MBIST_FIRST] == stretch_first)
        close_window(MBIST_FIRST, sampled, edge_ns, after_edge);
    end else if (stretch_first >= 0) begin
      $display("activity: bist_en high from edge %0d to %0d, %.3f ns to %.3f ns, %0d clk cycles", stretch_first,
               sampled - 1, stretch_first_ns, previous_ns, sampled - stretch_first);
      stretch_first = -1;
    end

    previous_ns = edge_ns;
  end

  // REPORT
  // The bench's verdict ends its own output; this report follows it from the final block.
  function automatic string kind_name(int i);
    return (i % 8 < 4) ? KINDS[0] : KINDS[1];
  endfunction

  function automatic string instance_path(int i);
    int n = i % 8;
    if (n < 4)
      return $sformatf("u_part%0d.g_buffer[%0d].u_buffer", i / 8, n);
    return $sformatf("u_part%0d.g_array[%0d].u_array.g_surv[%0d].u_surv_ram", i / 8, (n - 4) / 2, (n - 4) % 2);
  endfunction

  function automatic void report_window(int w, int file);
    longint cycles = window_last[w] - window_first[w] + 1;
    string name = WINDOW_NAMES[w];
    longint counts [COLUMNS];
    $display("activity: %s window: %0d clk cycles, edges %0d to %0d, %.3f ns to %.3f ns", name, cycles,
             window_first[w], window_last[w], window_first_ns[w], window_last_ns[w]);
    foreach (KINDS[k]) begin
      for (int j = READS; j <= WRITE_EDGES; j++) begin
        real sum = 0.0;
        real low = 1.0e9;
        real high = -1.0;
        int macros = 0;
        for (int i = 0; i < MACROS; i++) begin
          real rate;
          if (kind_name(i) != KINDS[k])
            continue;
          rate = real'(window_to[w][i][j] - window_from[w][i][j]) / real'(cycles);
          sum += rate;
          low = (rate < low) ? rate : low;
          high = (rate > high) ? rate : high;
          macros++;
        end
        $display("activity: %s %s %s per clk cycle: mean %.4f min %.4f max %.4f over %0d macros", name,
                 KINDS[k], COLUMN_NAMES[j], sum / macros, low, high, macros);
      end
    end
    foreach (counts[j])
      counts[j] = 0;
    for (int i = 0; i < MACROS; i++) begin
      string row = $sformatf("%s\t%0d\t%0d\t%s\t%s\t%0d", name, i / 8, i % 8, kind_name(i), instance_path(i), cycles);
      for (int j = 0; j < COLUMNS; j++) begin
        row = $sformatf("%s\t%0d", row, window_to[w][i][j] - window_from[w][i][j]);
        counts[j] += window_to[w][i][j] - window_from[w][i][j];
      end
      $fdisplay(file, "%s", row);
    end
    $display("activity: %s edges against enables: rclk off in %0d macro cycles, wclk in %0d; %0d unknown samples",
             name, counts[READ_OFF], counts[WRITE_OFF], counts[UNKNOWN]);
  endfunction

  final begin
    string activity_out;
    int file;
    if (!$value$plusargs("activity_out=%s", activity_out)) begin
      $display("activity: ERROR no +activity_out file");
    end else begin
      file = $fopen(activity_out, "w");
      if (file == 0) begin
        $display("activity: ERROR cannot write %s", activity_out);
      end else begin
        $fwrite(file, "window\tpartition\tmacro\tkind\tinstance\tcycles");
        foreach (COLUMN_NAMES[j])
          $fwrite(file, "\t%s", COLUMN_NAMES[j]);
        $fwrite(file, "\n");
        for (int w = 0; w < WINDOWS; w++)
          if (window_first[w] >= 0 && window_last[w] >= window_first[w])
            report_window(w, file);
          else
            $display("activity: %s window: none", WINDOW_NAMES[w]);
        $fclose(file);
        $display("activity: %0d clk cycles with a collar's bist_en high", bist_cycles);
        $display("activity: table written to %s", activity_out);
      end
    end
  end

endmodule
