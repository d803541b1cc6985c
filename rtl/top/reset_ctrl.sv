// Decode-clock reset, synchronized and then held for 32 cycles after rst_n rises.
module reset_ctrl (
  input  logic clk,
  input  logic rst_n,
  output logic rst_int_n,
  output logic ports_on
);

  logic rst_sync_n;

  logic [4:0] count;
  logic       held_n;

  // The decode reset feeds only synchronous resets, so its synchronizer keeps its stages in test mode:
  // the tester holds rst_n and sets the internal reset through the stretch flop, which is a scan flop.
  // A test-mode bypass here let synthesis map the selection with a redundant consensus term, which
  // carried rst_n to the stretch counter in func mode.
  reset_sync u_sync (
    .clk        (clk),
    .rst_async_n(rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (rst_sync_n)
  );

  // STRETCH
  // The synchronizer takes two edges, so 30 more make 32 after rst_n rises.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      count  <= '0;
      held_n <= 1'b0;
    end else begin
      if (count != 5'd29) begin
        count <= count + 5'd1;
      end
      held_n <= (count == 5'd29);
    end
  end

  assign rst_int_n = held_n;

  // PORT ENABLE
  // held_n only falls at the first edge after a pulse that saw no edge, so the
  // synchronizer, which is cleared at once, covers that edge.
  assign ports_on = rst_sync_n & held_n;

endmodule
