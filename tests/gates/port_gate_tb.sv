// Port clock gates of both register file wrappers, watched at the macro's clock pins.
module port_gate_agent #(
  parameter int DEPTH  = 64,
  parameter int ADDR_W = 6
) (
  input logic clk
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int    INDICES    = 128;
  localparam int    BACKGROUND = 1;
  localparam string NAME       = (DEPTH == 64) ? "cand_buf_ram" : "surv_ram";

  // WRAPPER PORTS
  logic              rst_n      = 1'b0;
  logic              scan_en    = 1'b0;
  logic              test_mode  = 1'b0;
  logic              wr_en      = 1'b0;
  logic [ADDR_W-1:0] wr_addr    = '0;
  logic [63:0]       wr_data    = '0;
  logic              rd_en      = 1'b0;
  logic [ADDR_W-1:0] rd_addr    = '0;
  logic [63:0]       rd_data;
  logic              bist_en    = 1'b0;
  logic              bist_valid = 1'b0;
  logic              bist_write = 1'b0;
  logic              bist_down  = 1'b0;
  logic              bist_inv   = 1'b0;
  logic [6:0]        bist_index = '0;
  logic [2:0]        bist_bg    = '0;
  logic              bist_clear = 1'b0;
  logic              bist_fail;
  logic [6:0]        bist_fail_addr;
  logic              bist_fail_new;

  if (DEPTH == 64) begin : g_memory
    cand_buf_ram u_memory (.*);
  end else begin : g_memory
    surv_ram u_memory (.*);
  end

  // MACRO CLOCK PINS
  int read_edges  = 0;
  int write_edges = 0;

  always @(posedge g_memory.u_memory.u_macro.rclk) read_edges++;
  always @(posedge g_memory.u_memory.u_macro.wclk) write_edges++;

  // RESULTS
  typedef enum {TRAFFIC, MARCH, FAULT_MARCH, SCAN} phase_e;

  phase_e phase = TRAFFIC;
  bit     done  = 1'b0;

  int    errors [1:4]      = '{default: 0};
  string first_error [1:4] = '{default: ""};
  int    idle_mission      = 0;
  int    idle_mbist        = 0;
  int    reads             = 0;
  int    writes            = 0;
  int    march_ops         = 0;
  int    scan_cycles [2]   = '{default: 0};
  int    fault_expected    = -1;
  logic  fault_found;
  logic [6:0] fault_address;

  function automatic void error(input int check, input string text);
    if (errors[check] == 0)
      first_error[check] = $sformatf("%s at %.1f ns", text, $realtime);
    errors[check]++;
  endfunction

  function automatic logic [63:0] background(input logic [2:0] index, input logic inverted);
    logic [63:0] word;
    case (index)
      3'd1:    word = 64'h5555_5555_5555_5555;
      3'd2:    word = 64'h3333_3333_3333_3333;
      3'd3:    word = 64'h0F0F_0F0F_0F0F_0F0F;
      3'd4:    word = 64'h00FF_00FF_00FF_00FF;
      3'd5:    word = 64'h0000_FFFF_0000_FFFF;
      3'd6:    word = 64'h0000_0000_FFFF_FFFF;
      default: word = 64'h0000_0000_0000_0000;
    endcase
    return inverted ? ~word : word;
  endfunction

  function automatic int march_address(input int index, input bit down);
    return (down ? ~index : index) & (DEPTH - 1);
  endfunction

  // CYCLE CHECK
  // Edges are counted from one falling edge of clk to the next, so that each window holds the one
  // rising edge that acts on what the bench drove before the window opened. The bench drives on the
  // rising edge, as the engines' registers do.
  typedef struct {
    bit          watched;
    phase_e      phase;
    bit          scan;
    bit          shift;
    bit          mbist;
    bit          read;
    bit          write;
    int          read_address;
    logic [63:0] read_word;
  } cycle_t;

  logic [63:0] reference [DEPTH];
  bit          watching    = 1'b0;
  cycle_t      coming;
  int          read_taken  = 0;
  int          write_taken = 0;

  function automatic string count_edges(input int edges);
    return (edges == 0) ? "no edge" : (edges == 1) ? "1 edge" : $sformatf("%0d edges", edges);
  endfunction

  function automatic void check_port(input cycle_t cycle, input string port, input bit active, input int edges);
    if (cycle.scan) begin
      if (edges != 1)
        error(4, $sformatf("%s clock got %s in a test_mode cycle", port, count_edges(edges)));
    end else if (active) begin
      if (edges != 1)
        error(cycle.phase == TRAFFIC ? 2 : 3, $sformatf("%s access got %s", port, count_edges(edges)));
    end else begin
      if (cycle.mbist)
        idle_mbist++;
      else
        idle_mission++;
      if (edges != 0)
        error(1, $sformatf("idle %s port got %s in %s mode", port, count_edges(edges),
                           cycle.mbist ? "MBIST" : "mission"));
    end
  endfunction

  function automatic cycle_t expectation();
    cycle_t      cycle;
    int          write_address;
    logic [63:0] write_word;
    cycle.watched = watching;
    cycle.phase   = phase;
    cycle.scan    = test_mode;
    cycle.shift   = scan_en;
    cycle.mbist   = bist_en;
    if (bist_en) begin
      cycle.read         = bist_valid && bist_index < DEPTH && !bist_write;
      cycle.write        = bist_valid && bist_index < DEPTH && bist_write;
      cycle.read_address = march_address(bist_index, bist_down);
      write_address      = cycle.read_address;
      write_word         = background(bist_bg, bist_inv);
    end else begin
      cycle.read         = rd_en;
      cycle.write        = wr_en;
      cycle.read_address = rd_addr;
      write_address      = wr_addr;
      write_word         = wr_data;
    end
    cycle.read_word = cycle.read ? reference[cycle.read_address] : 'x;
    if (cycle.write)
      reference[write_address] = write_word;
    return cycle;
  endfunction

  always @(negedge clk) begin
    int read_count;
    int write_count;
    int check;
    read_count  = read_edges - read_taken;
    write_count = write_edges - write_taken;
    read_taken  = read_edges;
    write_taken = write_edges;

    if (coming.watched) begin
      check_port(coming, "read", coming.read, read_count);
      check_port(coming, "write", coming.write, write_count);
      case (coming.phase)
        TRAFFIC: check = 2;
        SCAN:    check = 4;
        default: check = 3;
      endcase
      if (coming.scan)
        scan_cycles[coming.shift]++;
      else if (coming.phase == TRAFFIC) begin
        reads  += coming.read;
        writes += coming.write;
      end else
        march_ops += coming.read + coming.write;

      // The fault run's reads are left to the collar's compare.
      if (coming.read && coming.phase != FAULT_MARCH && !$isunknown(coming.read_word) &&
          rd_data !== coming.read_word)
        error(check, $sformatf("read of address %0d returned %h, not %h", coming.read_address, rd_data,
                               coming.read_word));
    end

    coming = expectation();
  end

  // DRIVE
  task automatic mission(input bit write, input int write_address, input bit read, input int read_address);
    @(posedge clk);
    wr_en   <= write;
    wr_addr <= ADDR_W'(write_address);
    wr_data <= {$urandom(), $urandom()};
    rd_en   <= read;
    rd_addr <= ADDR_W'(read_address);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      wr_en      <= 1'b0;
      rd_en      <= 1'b0;
      bist_valid <= 1'b0;
      bist_clear <= 1'b0;
    end
  endtask

  task automatic set_mode(input bit mbist, input bit test, input bit shift);
    @(posedge clk);
    bist_en    <= mbist;
    test_mode  <= test;
    scan_en    <= shift;
    wr_en      <= 1'b0;
    rd_en      <= 1'b0;
    bist_valid <= 1'b0;
    idle(4);
  endtask

  // The mission ports carry noise while MBIST owns the macro, so that a gate fed from them shows.
  task automatic broadcast(input bit valid, input bit write, input bit down, input bit inverted, input int index,
                           input int pattern);
    @(posedge clk);
    bist_valid <= valid;
    bist_write <= write;
    bist_down  <= down;
    bist_inv   <= inverted;
    bist_index <= 7'(index);
    bist_bg    <= 3'(pattern);
    wr_en      <= 1'($urandom());
    wr_addr    <= ADDR_W'($urandom());
    wr_data    <= {$urandom(), $urandom()};
    rd_en      <= 1'($urandom());
    rd_addr    <= ADDR_W'($urandom());
  endtask

  task automatic clear_fail();
    @(posedge clk);
    bist_valid <= 1'b0;
    bist_clear <= 1'b1;
    idle(1);
  endtask

  // RANDOM TRAFFIC
  // Activity changes every 64 cycles, from a stretch with both ports idle to one with both busy.
  task automatic random_mission(input int cycles);
    int density;
    bit write;
    bit read;
    int write_address;
    int read_address;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle % 64 == 0)
        density = $urandom_range(0, 4);
      write         = $urandom_range(1, 4) <= density;
      read          = $urandom_range(1, 4) <= density;
      write_address = $urandom_range(0, DEPTH - 1);
      read_address  = $urandom_range(0, DEPTH - 1);
      if (write && read && write_address == read_address)
        read_address = (read_address + 1) % DEPTH;
      mission(write, write_address, read, read_address);
    end
  endtask

  // A read asks for the background last written to its word, so the collar's compare stays quiet.
  task automatic random_mbist(input int cycles);
    int density;
    int written [DEPTH];
    bit valid;
    bit write;
    bit down;
    int index;
    int address;
    int pattern;
    written = '{default: -1};
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle % 64 == 0)
        density = $urandom_range(0, 4);
      valid   = $urandom_range(1, 4) <= density;
      index   = $urandom_range(0, INDICES - 1);
      down    = $urandom_range(0, 1);
      address = march_address(index, down);
      write   = $urandom_range(0, 1) || written[address] < 0;
      pattern = write ? $urandom_range(0, 15) : written[address];
      if (write && valid && index < DEPTH)
        written[address] = pattern;
      broadcast(valid, write, down, pattern[3], index, pattern[2:0]);
    end
    idle(6);
    if (bist_fail !== 1'b0)
      error(2, $sformatf("bist_fail %b after the random MBIST traffic", bist_fail));
  endtask

  // MARCH
  // w0 up; r0, w1 up; r1 down, over all 128 indices of the broadcast as the controller sends them.
  task automatic march();
    clear_fail();
    for (int index = 0; index < INDICES; index++)
      broadcast(1'b1, 1'b1, 1'b0, 1'b0, index, BACKGROUND);
    for (int index = 0; index < INDICES; index++) begin
      broadcast(1'b1, 1'b0, 1'b0, 1'b0, index, BACKGROUND);
      broadcast(1'b1, 1'b1, 1'b0, 1'b1, index, BACKGROUND);
    end
    for (int index = 0; index < INDICES; index++)
      broadcast(1'b1, 1'b0, 1'b1, 1'b1, index, BACKGROUND);
    idle(6);
  endtask

  // SEQUENCE
  initial begin
    real window_ns;
    window_ns = 20000.0;
    void'($value$plusargs("ram_fault_window_ns=%f", window_ns));
    void'($value$plusargs($sformatf("fault_address_%0d=%%d", DEPTH), fault_expected));

    // RESET
    idle(2);
    watching = 1'b1;
    idle(10);

    // FIRST ACCESS AFTER RESET
    mission(1'b1, 5, 1'b0, 0);
    rst_n <= 1'b1;
    mission(1'b0, 0, 1'b1, 5);

    // BACK TO BACK
    for (int address = 0; address < DEPTH; address++)
      mission(1'b1, address, 1'b0, 0);
    for (int address = 0; address < DEPTH; address++)
      mission(1'b0, 0, 1'b1, address);
    for (int address = 0; address < DEPTH; address++)
      mission(1'b1, address, 1'b1, (address + DEPTH / 2) % DEPTH);

    // PORTS ALTERNATING
    for (int address = 0; address < DEPTH; address++) begin
      mission(1'b1, address, 1'b0, 0);
      mission(1'b0, 0, 1'b1, address);
    end

    // AFTER A LONG IDLE
    idle(300);
    mission(1'b1, 7, 1'b0, 0);
    idle(300);
    mission(1'b0, 0, 1'b1, 7);
    idle(500);
    mission(1'b1, 8, 1'b1, 7);
    idle(400);
    mission(1'b0, 0, 1'b1, 8);
    idle(2);

    // RANDOM TRAFFIC
    random_mission(2000);
    set_mode(1'b1, 1'b0, 1'b0);
    random_mbist(1500);

    // CLEAN MARCH
    phase = MARCH;
    march();
    if (bist_fail !== 1'b0)
      error(3, $sformatf("bist_fail %b after the clean March, address %0d", bist_fail, bist_fail_addr));

    // SCAN
    set_mode(1'b0, 1'b1, 1'b1);
    phase = SCAN;
    random_mission(512);
    set_mode(1'b0, 1'b1, 1'b0);
    random_mission(512);
    phase = TRAFFIC;
    set_mode(1'b1, 1'b0, 1'b0);

    // MARCH WITH A STUCK BIT
    // The stuck bit is armed from window_ns on, after everything above.
    if ($realtime >= window_ns)
      error(3, $sformatf("the clean checks ran into the fault window at %.0f ns", window_ns));
    while ($realtime < window_ns)
      idle(1);
    phase = FAULT_MARCH;
    march();
    fault_found   = bist_fail;
    fault_address = bist_fail_addr;
    if (fault_expected < 0)
      error(3, $sformatf("no +fault_address_%0d for the stuck bit", DEPTH));
    else if (fault_found !== 1'b1)
      error(3, $sformatf("bist_fail %b after the March with a stuck bit at address %0d", fault_found,
                         fault_expected));
    else if (fault_address !== 7'(fault_expected))
      error(3, $sformatf("bist_fail_addr %0d, the stuck bit is at address %0d", fault_address, fault_expected));
    if ($realtime >= 2 * window_ns)
      error(3, "the March with a stuck bit ran past the fault window");
    phase = TRAFFIC;
    idle(4);
    done = 1'b1;
  end

  // REPORT
  function automatic string detail(input int check);
    string text;
    if (errors[check] > 0)
      return $sformatf("%s %0d errors, first: %s", NAME, errors[check], first_error[check]);
    case (check)
      1: text = $sformatf("no edge in %0d idle port-cycles in mission mode and %0d in MBIST", idle_mission,
                          idle_mbist);
      2: text = $sformatf("%0d reads and %0d writes with one edge each and their data", reads, writes);
      3: text = $sformatf("%0d ops of two Marches with one edge each, clean March passed, stuck bit at %0d found",
                          march_ops, fault_address);
      4: text = $sformatf("both ports clocked in %0d cycles with scan_en 1 and %0d with scan_en 0", scan_cycles[1],
                          scan_cycles[0]);
      default: text = "";
    endcase
    return {NAME, " ", text};
  endfunction

endmodule

module port_gate_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real WATCHDOG_NS = 100000.0;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  port_gate_agent #(.DEPTH(64), .ADDR_W(6)) cand_buf (.clk(clk));
  port_gate_agent #(.DEPTH(128), .ADDR_W(7)) survivors (.clk(clk));

  initial begin
    string titles [1:4];
    int    failed;
    titles = '{"idle ports get no edge", "every access gets its edge", "MBIST March gets its edges",
               "scan clocks both ports"};
    failed = 0;
    wait (cand_buf.done && survivors.done);
    for (int check = 1; check <= 4; check++) begin
      if (cand_buf.errors[check] + survivors.errors[check] == 0) begin
        $display("PASS check %0d %s: %s; %s", check, titles[check], cand_buf.detail(check), survivors.detail(check));
      end else begin
        $display("FAIL check %0d %s: %s; %s", check, titles[check], cand_buf.detail(check), survivors.detail(check));
        failed++;
      end
    end
    if (failed == 0) begin
      $display("PASS port-gates");
    end else begin
      $display("FAIL port-gates: %0d of 4 checks failed", failed);
      $error("port clock gates");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS * 1ns);
    $display("FAIL port-gates: no end within %.0f ns", WATCHDOG_NS);
    $fatal(1, "watchdog");
  end

endmodule
