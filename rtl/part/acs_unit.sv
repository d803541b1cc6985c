// One add-compare-select of the 64-state trellis, modulo 4096 metrics.
module acs_unit (
  input  logic        first,         // step 0 of a candidate
  input  logic [11:0] metric_zero,   // predecessor P0
  input  logic [11:0] metric_one,    // predecessor P1
  input  logic [8:0]  branch_zero,
  input  logic [8:0]  branch_one,    // equals -branch_zero
  input  logic [7:0]  magnitude,     // |branch_zero|
  output logic [11:0] metric_next,
  output logic        decision
);

  logic [11:0] sum_zero;
  logic [11:0] sum_one;
  logic [11:0] difference;

  assign sum_zero = metric_zero + {{3{branch_zero[8]}}, branch_zero};
  assign sum_one  = metric_one + {{3{branch_one[8]}}, branch_one};

  // The compare works on the metrics and twice the branch metric, so it runs
  // beside the two adds instead of after them.
  assign difference = metric_zero - metric_one + {{2{branch_zero[8]}}, branch_zero, 1'b0};
  assign decision   = difference[11];

  // Step 0 starts from equal metrics, which leaves the larger branch metric.
  assign metric_next = first ? {4'd0, magnitude} : (decision ? sum_one : sum_zero);

endmodule
