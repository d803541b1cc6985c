// RTL probe of the guide bench: the clk cycles in which a run ends and the TAP's status changes.
module mbist_guide_probe (
  input logic clk,
  input logic done
);
  logic done_before = 1'b0;

  always @(posedge clk) begin
    done_before <= done;
    if (done === 1'b1 && done_before === 1'b0)
      $display("probe: done in clk cycle %0d", mbist_guide_tb.cycle);
  end
endmodule

// The tck side takes the status into status_tck, from which MBIST_STATUS is captured. The port is
// 18 bits, and release 1.0's 17-bit status is extended with a zero.
module mbist_guide_status_probe (
  input logic        tck,
  input logic [17:0] status_tck
);
  always @(posedge status_tck[0])
    $display("probe: done reached the TAP in clk cycle %0d", mbist_guide_tb.cycle);

  always @(status_tck)
    $display("probe: TAP status %06h in clk cycle %0d", status_tck, mbist_guide_tb.cycle);
endmodule

bind mbist_ctrl mbist_guide_probe u_guide_probe (.clk(clk), .done(done));
bind tap_ctrl mbist_guide_status_probe u_guide_probe (.tck(tck), .status_tck(status_tck));
