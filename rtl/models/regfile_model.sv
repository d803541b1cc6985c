// Simulation model of a register file macro, with a fault hook for the MBIST tests.
module regfile_model #(
  parameter int WORDS = 64,
  parameter int ADDR_BITS = 6
) (
  input  logic                 rclk,
  input  logic                 ren_in,
  input  logic [ADDR_BITS-1:0] raddr_in,
  output logic [63:0]          rdata_out,
  input  logic                 wclk,
  input  logic                 wen_in,
  input  logic [ADDR_BITS-1:0] waddr_in,
  input  logic [63:0]          wdata_in,
  input  logic [63:0]          wmask_in
);

  logic [63:0] mem [WORDS];

  // A read on the edge of a write to the same word returns the old word.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= read_word(raddr_in, mem[raddr_in]);
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // FAULT HOOK
  // Simulation only. +ram_fault=<part of the instance path>,<address>,<bit>[,<value>[,<window>]]
  // makes every read of that bit of that word return value (1 unless given), as a stuck-at cell
  // would. Several faults are separated by ';'. A fault with a window number w is present only
  // from w * T to (w + 1) * T ns, T being +ram_fault_window_ns, so that one run can test
  // several macros in turn.
  localparam int FAULTS_MAX = 8;

  int   fault_count = 0;
  int   fault_addr   [FAULTS_MAX];
  int   fault_bit    [FAULTS_MAX];
  logic fault_value  [FAULTS_MAX];
  real  fault_from   [FAULTS_MAX];
  real  fault_to     [FAULTS_MAX];

  // A netlist writes the generate scopes as escaped names, which the simulator may print with a
  // leading backslash or a u_ prefix, so both paths drop backslashes, spaces and every u_ that
  // follows a dot.
  function automatic string plain_path(string path);
    string bare;
    string out;
    bare = "";
    for (int i = 0; i < path.len(); i++)
      if (path.substr(i, i) != "\\" && path.substr(i, i) != " ")
        bare = {bare, path.substr(i, i)};
    out = "";
    for (int i = 0; i < bare.len(); i++) begin
      if (i + 2 < bare.len() && bare.substr(i, i + 2) == ".u_") begin
        out = {out, "."};
        i += 2;
        while (i + 2 < bare.len() && bare.substr(i + 1, i + 2) == "u_")
          i += 2;
        continue;
      end
      out = {out, bare.substr(i, i)};
    end
    return out;
  endfunction

  function automatic void arm(string spec, string here, real window_ns);
    string field [5];
    int    count;
    bit    found;
    count = 0;
    for (int i = 0; i < spec.len(); i++) begin
      if (spec.substr(i, i) == ",")
        count = (count < 4) ? count + 1 : 4;
      else
        field[count] = {field[count], spec.substr(i, i)};
    end
    found = 0;
    field[0] = plain_path({".", field[0]});
    here = plain_path(here);
    for (int i = 0; field[0].len() > 1 && i + field[0].len() <= here.len(); i++)
      if (here.substr(i, i + field[0].len() - 1) == field[0])
        found = 1;
    if (!found || fault_count == FAULTS_MAX)
      return;
    fault_addr[fault_count]  = field[1].atoi();
    fault_bit[fault_count]   = field[2].atoi();
    fault_value[fault_count] = (count >= 3) ? (field[3].atoi() != 0) : 1'b1;
    fault_from[fault_count]  = 0.0;
    fault_to[fault_count]    = 1.0e30;
    if (count == 4) begin
      fault_from[fault_count] = window_ns * field[4].atoi();
      fault_to[fault_count]   = fault_from[fault_count] + window_ns;
    end
    $display("ram_fault: %s address %0d bit %0d stuck at %0b from %.0f ns to %.0f ns", here,
             fault_addr[fault_count], fault_bit[fault_count], fault_value[fault_count],
             fault_from[fault_count], fault_to[fault_count]);
    fault_count++;
  endfunction

  initial begin
    string spec;
    string here;
    string part;
    real   window_ns;
    // The macro's path is the wrapper's, one scope above this model.
    here = $sformatf("%m");
    for (int i = here.len() - 1; i > 0; i--) begin
      if (here.substr(i, i) == ".") begin
        here = here.substr(0, i - 1);
        break;
      end
    end
    window_ns = 10000.0;
    void'($value$plusargs("ram_fault_window_ns=%f", window_ns));
    if ($value$plusargs("ram_fault=%s", spec)) begin
      part = "";
      for (int i = 0; i <= spec.len(); i++) begin
        if (i == spec.len() || spec.substr(i, i) == ";") begin
          arm(part, here, window_ns);
          part = "";
        end else begin
          part = {part, spec.substr(i, i)};
        end
      end
    end
  end

  function automatic logic [63:0] read_word(int address, logic [63:0] word);
    for (int f = 0; f < fault_count; f++)
      if (address == fault_addr[f] && $realtime >= fault_from[f] && $realtime < fault_to[f])
        word[fault_bit[f]] = fault_value[f];
    return word;
  endfunction

endmodule
