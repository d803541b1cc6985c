// Best-state search over the final path metrics: pairwise modulo compares, two levels a stage.
module best_state (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              capture,       // path metrics are final in this cycle
  input  logic [63:0][11:0] path_metric,
  output logic              found,
  output logic [5:0]        state
);

  // Winner of each group of four (two levels of pairs), as {index within group, metric}.
  // The lower index is kept when the other is not strictly larger.
  function automatic logic [13:0] pick(input logic [3:0][11:0] value);
    logic [11:0] difference;
    logic        upper_low;
    logic        upper_high;
    logic        upper;
    logic [11:0] low;
    logic [11:0] high;
    difference = value[0] - value[1];
    upper_low  = difference[11];
    difference = value[2] - value[3];
    upper_high = difference[11];
    low        = upper_low ? value[1] : value[0];
    high       = upper_high ? value[3] : value[2];
    difference = low - high;
    upper      = difference[11];
    pick       = upper ? {1'b1, upper_high, high} : {1'b0, upper_low, low};
  endfunction

  // STAGE ONE
  logic [15:0][13:0] winner_one;
  logic [15:0][13:0] level_one;
  logic              valid_one;
  logic              capture_clk;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      winner_one[g] = pick(path_metric[4 * g +: 4]);
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    level_one <= winner_one;
  end

  // STAGE TWO
  logic [3:0][3:0][11:0] metric_one;
  logic [3:0][13:0]      winner_two;
  logic [3:0][11:0]      level_two;
  logic [3:0][3:0]       index_two;
  logic                  valid_two;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      for (int e = 0; e < 4; e++) begin
        metric_one[g][e] = level_one[4 * g + e][11:0];
      end
      winner_two[g] = pick(metric_one[g]);
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      level_two[g] <= winner_two[g][11:0];
      index_two[g] <= {winner_two[g][13:12], level_one[{g[1:0], winner_two[g][13:12]}][13:12]};
    end
  end

  // STAGE THREE
  logic [13:0] winner_three;

  assign winner_three = pick(level_two);

  always_ff @(posedge clk) begin
    state <= {winner_three[13:12], index_two[winner_three[13:12]]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_one <= 1'b0;
      valid_two <= 1'b0;
      found     <= 1'b0;
    end else begin
      valid_one <= capture;
      valid_two <= valid_one;
      found     <= valid_two;
    end
  end

endmodule
