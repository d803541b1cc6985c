// Branch metric stage: selects the soft values of the step and forms the eight metrics.
module branch_metric (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic [1:0]           word_slot,   // t >> 5 of the step in the word
  input  logic [62:0]          word,
  input  logic                 metric_load,
  output logic [7:0][8:0]      metric,      // index {b2, b1, b0}
  output logic [3:0][7:0]      magnitude    // |metric| of index 0 to 3
);

  // SOFT VALUES
  logic [20:0] soft_value;

  always_ff @(posedge clk) begin
    case (word_slot)
      2'd0:    soft_value <= word[20:0];
      2'd1:    soft_value <= word[41:21];
      default: soft_value <= word[62:42];
    endcase
  end

  // METRICS
  logic signed [8:0]  y0;
  logic signed [8:0]  y1;
  logic signed [8:0]  y2;
  logic signed [8:0]  sum [8];
  logic [3:0][7:0]    size;
  logic               metric_clk;

  assign y0 = {{2{soft_value[6]}}, soft_value[6:0]};
  assign y1 = {{2{soft_value[13]}}, soft_value[13:7]};
  assign y2 = {{2{soft_value[20]}}, soft_value[20:14]};

  // All eight sums are formed side by side, so the magnitude is a select
  // and not a negation after the sum.
  assign sum[0] =  y0 + y1 + y2;
  assign sum[1] = -y0 + y1 + y2;
  assign sum[2] =  y0 - y1 + y2;
  assign sum[3] = -y0 - y1 + y2;
  assign sum[4] =  y0 + y1 - y2;
  assign sum[5] = -y0 + y1 - y2;
  assign sum[6] =  y0 - y1 - y2;
  assign sum[7] = -y0 - y1 - y2;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      size[p] = sum[p][8] ? sum[7 - p][7:0] : sum[p][7:0];
    end
  end

  clock_gate u_metric_gate (
    .clk         (clk),
    .enable      (metric_load),
    .test_enable (scan_en),
    .gated_clk   (metric_clk)
  );

  always_ff @(posedge metric_clk) begin
    for (int p = 0; p < 8; p++) begin
      metric[p] <= sum[p];
    end
    magnitude <= size;
  end

endmodule
