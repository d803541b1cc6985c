// Clocks of the top at unrelated phases, a clk cycle count and a TAP master, for benches that drive
// pdcch_top through its TAP.

// CLOCKS
initial begin
  #0.37;
  forever #0.5 clk = ~clk;
end

initial begin
  #3.1;
  forever #5.0 pclk = ~pclk;
end

initial begin
  #7.3;
  forever #10.0 tck = ~tck;
end

longint cycle = 0;
always @(posedge clk)
  cycle <= cycle + 1;

// TAP MASTER
longint tap_neg_cycle = 0;

task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
  @(negedge tck);
  tap_neg_cycle = cycle;
  tms = tms_value;
  tdi = tdi_value;
  @(posedge tck);
  tdo_value = tdo;
endtask

task automatic tap_ir(input int length, input logic [31:0] code, output logic [31:0] captured);
  bit unused;
  captured = 0;
  tap_step(1, 0, unused);
  tap_step(1, 0, unused);
  tap_step(0, 0, unused);
  tap_step(0, 0, unused);
  for (int i = 0; i < length; i++)
    tap_step(i == length - 1, code[i], captured[i]);
  tap_step(1, 0, unused);
  tap_step(0, 0, unused);
endtask

// Update-DR acts on the falling edge after Exit1-DR, which update_cycle gives in clk cycles.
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
