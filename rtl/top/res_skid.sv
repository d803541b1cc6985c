// Two-entry buffer at the end of the collection chain, whose ready comes from a flop.
module res_skid (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         in_ready,
  output logic         out_valid,
  output logic [127:0] out_data,
  input  logic         out_ready
);

  logic         main_valid;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         main_free;
  logic         take;
  logic         main_load;
  logic         skid_load;

  // The skid register takes a record while the main register is held, so in_ready depends on
  // skid_valid alone and the queue's own ready logic stays out of the chain's paths.
  assign in_ready  = !skid_valid;
  assign out_valid = main_valid;
  assign main_free = out_ready | !main_valid;
  assign take      = in_valid & in_ready;
  assign main_load = main_free & (skid_valid | take);
  assign skid_load = !main_free & take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_free) begin
      main_valid <= skid_valid | take;
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  // DATA REGISTERS
  logic main_clk;
  logic skid_clk;

  clock_gate u_main_gate (
    .clk        (clk),
    .enable     (main_load),
    .test_enable(scan_en),
    .gated_clk  (main_clk)
  );

  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
