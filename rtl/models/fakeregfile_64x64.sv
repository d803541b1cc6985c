// Simulation model of the 64-word by 64-bit register file macro.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [64];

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
  // Simulation only. +ram_fault=<part of the instance path>,<address>,<bit>[,<value>] makes every
  // read of that bit of that word return value (1 unless given), as a stuck-at cell would.
  bit   fault_on;
  int   fault_addr;
  int   fault_bit;
  logic fault_value = 1'b1;

  initial begin
    string spec;
    string here;
    string field [4];
    int    count;
    here = $sformatf("%m");
    if ($value$plusargs("ram_fault=%s", spec)) begin
      count = 0;
      for (int i = 0; i < spec.len(); i++) begin
        if (spec.substr(i, i) == ",")
          count = (count < 3) ? count + 1 : 3;
        else
          field[count] = {field[count], spec.substr(i, i)};
      end
      for (int i = 0; field[0].len() > 0 && i + field[0].len() <= here.len(); i++)
        if (here.substr(i, i + field[0].len() - 1) == field[0])
          fault_on = 1;
      if (fault_on) begin
        fault_addr = field[1].atoi();
        fault_bit = field[2].atoi();
        if (count == 3)
          fault_value = field[3].atoi() != 0;
        $display("ram_fault: %s address %0d bit %0d stuck at %0b", here, fault_addr, fault_bit, fault_value);
      end
    end
  end

  function automatic logic [63:0] read_word(int address, logic [63:0] word);
    if (fault_on && address == fault_addr)
      word[fault_bit] = fault_value;
    return word;
  endfunction

endmodule
