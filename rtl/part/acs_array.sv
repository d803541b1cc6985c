// Array of 64 add-compare-select units, one trellis step a cycle.
module acs_array (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              step,          // metrics and decisions load at this edge
  input  logic              first,
  input  logic [7:0][8:0]   metric,
  input  logic [3:0][7:0]   magnitude,
  output logic [63:0][11:0] path_metric,
  output logic [63:0]       decision
);

  // Code bits {b2, b1, b0} of input b from state s (generators 133, 171, 165).
  function automatic logic [2:0] code_bits(input int b, input int s);
    logic [6:0] window;
    window = 7'((b << 6) | s);
    code_bits[0] = ^(window & 7'o133);
    code_bits[1] = ^(window & 7'o171);
    code_bits[2] = ^(window & 7'o165);
  endfunction

  logic [63:0][11:0] metric_next;
  logic [63:0]       decision_next;
  logic              array_clk;

  for (genvar s = 0; s < 64; s++) begin : g_state
    localparam logic [2:0] CODE = code_bits(s >> 5, (s % 32) * 2);
    localparam logic [1:0] SIZE = CODE[2] ? ~CODE[1:0] : CODE[1:0];

    acs_unit u_acs (
      .first       (first),
      .metric_zero (path_metric[(s % 32) * 2]),
      .metric_one  (path_metric[(s % 32) * 2 + 1]),
      .branch_zero (metric[CODE]),
      .branch_one  (metric[~CODE]),
      .magnitude   (magnitude[SIZE]),
      .metric_next (metric_next[s]),
      .decision    (decision_next[s])
    );
  end

  clock_gate u_array_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (array_clk)
  );

  always_ff @(posedge array_clk) begin
    path_metric <= metric_next;
    decision    <= decision_next;
  end

endmodule
