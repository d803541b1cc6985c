// End of the collection chain: DCI records out, per-carrier retirement counts and completions.
module dci_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         res_valid,
  input  logic [127:0] res_data,
  output logic         res_ready,

  input  logic         close_valid,
  input  logic [2:0]   close_slot,
  input  logic [4:0]   close_carrier,
  input  logic         close_error,
  input  logic [5:0]   close_total,
  input  logic [5:0]   close_issued,
  output logic         slot_free_valid,
  output logic [2:0]   slot_free_index,

  output logic         dci_valid,
  output logic [127:0] dci_data,
  input  logic         dci_ready
);

  import pdcch_pkg::*;

  localparam int SLOTS_N = 8;

  // INPUT
  // The last slice of the chain is the input register.
  logic         in_valid;
  logic [127:0] in_data;
  logic         in_take;
  logic         in_hit;
  logic [2:0]   in_slot;

  assign in_valid  = res_valid;
  assign in_data   = res_data;
  assign in_hit    = (in_data[REC_KIND +: 2] == REC_HIT);
  assign in_slot   = in_data[REC_SLOT +: 3];
  assign res_ready = in_take;

  // SLOT TABLE
  logic [SLOTS_N-1:0] closed;
  logic [SLOTS_N-1:0] slot_error;
  logic [4:0]         slot_carrier [SLOTS_N];
  logic [5:0]         slot_total   [SLOTS_N];
  logic [5:0]         slot_issued  [SLOTS_N];
  logic [5:0]         slot_retired [SLOTS_N];
  logic [5:0]         slot_hits    [SLOTS_N];
  logic [2:0]         next_slot;

  // OUTPUT FIFO
  logic [127:0] out_head;
  logic [127:0] out_tail;
  logic [1:0]   out_count;
  logic         out_push;
  logic [127:0] out_push_data;
  logic         out_pop;

  // COMPLETION
  // Completions leave in slot order, which is the order of the carriers' first beats.
  logic complete;

  assign complete = closed[next_slot]
                  & (slot_retired[next_slot] == slot_issued[next_slot])
                  & (out_count != 2'd2);

  assign in_take = in_valid & !complete & (!in_hit | (out_count != 2'd2));

  always_comb begin
    out_push      = complete | (in_take & in_hit);
    out_push_data = {in_data[127:126], 3'd0, in_data[122:0]};
    if (complete) begin
      out_push_data = '0;
      out_push_data[REC_KIND +: 2]    = REC_COMPLETE;
      out_push_data[REC_CARRIER +: 5] = slot_carrier[next_slot];
      out_push_data[CMP_ERROR]        = slot_error[next_slot];
      out_push_data[CMP_DECODES +: 6] = slot_total[next_slot];
      out_push_data[CMP_HITS +: 6]    = slot_hits[next_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed          <= '0;
      slot_error      <= '0;
      next_slot       <= '0;
      slot_free_valid <= 1'b0;
      slot_free_index <= '0;
      for (int s = 0; s < SLOTS_N; s++) begin
        slot_retired[s] <= '0;
        slot_hits[s]    <= '0;
      end
    end else begin
      slot_free_valid <= 1'b0;
      if (in_take) begin
        slot_retired[in_slot] <= slot_retired[in_slot] + 6'd1;
        if (in_hit) begin
          slot_hits[in_slot] <= slot_hits[in_slot] + 6'd1;
        end
      end
      if (close_valid) begin
        closed[close_slot]     <= 1'b1;
        slot_error[close_slot] <= close_error;
      end
      if (complete) begin
        closed[next_slot]       <= 1'b0;
        slot_retired[next_slot] <= '0;
        slot_hits[next_slot]    <= '0;
        next_slot               <= next_slot + 3'd1;
        slot_free_valid         <= 1'b1;
        slot_free_index         <= next_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close_valid) begin
      slot_carrier[close_slot] <= close_carrier;
      slot_total[close_slot]   <= close_total;
      slot_issued[close_slot]  <= close_issued;
    end
  end

  // Two entries, the head driving the port from a flop.
  assign out_pop = (out_count != 2'd0) & dci_ready;

  logic [1:0] out_count_next;
  logic       out_valid;

  assign out_count_next = out_count + 2'(out_push) - 2'(out_pop);

  // A flop of its own drives the valid port, so only the reset gate follows it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count <= '0;
      out_valid <= 1'b0;
    end else begin
      out_count <= out_count_next;
      out_valid <= (out_count_next != 2'd0);
    end
  end

  logic load_head;
  logic load_tail;
  logic head_clk;
  logic tail_clk;

  assign load_head = (out_pop & (out_count == 2'd2))
                   | (out_push & ((out_count == 2'd0) | (out_pop & (out_count == 2'd1))));
  assign load_tail = out_push & (out_count == 2'd1) & !out_pop;

  clock_gate u_head_gate (
    .clk        (clk),
    .enable     (load_head),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  clock_gate u_tail_gate (
    .clk        (clk),
    .enable     (load_tail),
    .test_enable(scan_en),
    .gated_clk  (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    out_head <= (out_count == 2'd2) ? out_tail : out_push_data;
  end

  always_ff @(posedge tail_clk) begin
    out_tail <= out_push_data;
  end

  assign dci_valid = out_valid;
  assign dci_data  = out_head;

endmodule
