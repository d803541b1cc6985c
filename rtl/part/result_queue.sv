// Result queue of the partition and its stop on the collection chain.
module result_queue
  import pdcch_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // local records
  input  logic [ARRAYS-1:0]             array_valid,
  input  logic [ARRAYS-1:0][REC_W-1:0]  array_data,
  output logic [ARRAYS-1:0]             array_ready,
  input  logic [ENGINES-1:0]            cancel_valid,
  input  logic [ENGINES-1:0][REC_W-1:0] cancel_data,
  output logic [ENGINES-1:0]            cancel_ready,

  // collection chain
  input  logic                          in_valid,
  input  logic [REC_W-1:0]              in_data,
  output logic                          in_ready,
  output logic                          out_valid,
  output logic [REC_W-1:0]              out_data,
  input  logic                          out_ready
);

  // Bits [97:64] are zero in every record that a partition makes, so the
  // local queue keeps the other 94.
  localparam int DEPTH  = 4;
  localparam int PACK_W = REC_W - 34;

  function automatic logic [PACK_W-1:0] pack(input logic [REC_W-1:0] record);
    return {record[REC_W-1:98], record[63:0]};
  endfunction

  function automatic logic [REC_W-1:0] unpack(input logic [PACK_W-1:0] packed_record);
    return {packed_record[PACK_W-1:64], 34'd0, packed_record[63:0]};
  endfunction

  // LOCAL FIFO
  logic [PACK_W-1:0] local_entry [DEPTH];
  logic [1:0]        local_write;
  logic [1:0]        local_read;
  logic [2:0]        local_count;
  logic              local_full;
  logic              local_valid;
  logic              local_pop;
  logic              local_push;

  // Cancel records go first, because an engine is released only once its
  // record is queued.
  logic              push;
  logic [PACK_W-1:0] push_data;

  always_comb begin
    push         = 1'b0;
    push_data    = '0;
    cancel_ready = '0;
    array_ready  = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (cancel_valid[e] && !push) begin
        push            = 1'b1;
        push_data       = pack(cancel_data[e]);
        cancel_ready[e] = ~local_full;
      end
    end
    for (int a = 0; a < ARRAYS; a++) begin
      if (array_valid[a] && !push) begin
        push           = 1'b1;
        push_data      = pack(array_data[a]);
        array_ready[a] = ~local_full;
      end
    end
  end

  assign local_full  = local_count == 3'(DEPTH);
  assign local_valid = local_count != 3'd0;
  assign local_push  = push & ~local_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_write <= '0;
      local_read  <= '0;
      local_count <= '0;
    end else begin
      local_write <= local_write + (local_push ? 2'd1 : 2'd0);
      local_read  <= local_read + (local_pop ? 2'd1 : 2'd0);
      local_count <= local_count + (local_push ? 3'd1 : 3'd0) - (local_pop ? 3'd1 : 3'd0);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_local
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (local_push & (local_write == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [PACK_W-1:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign local_entry[i] = entry;
  end

  // CHAIN INPUT
  // A two-entry buffer, so that in_ready comes from a register and still
  // takes a record every cycle.
  logic [REC_W-1:0] chain_entry [2];
  logic             chain_write;
  logic             chain_read;
  logic [1:0]       chain_count;
  logic [1:0]       chain_count_next;
  logic             chain_valid;
  logic             chain_pop;
  logic             chain_push;

  assign chain_push       = in_valid & in_ready;
  assign chain_valid      = chain_count != 2'd0;
  assign chain_count_next = chain_count + (chain_push ? 2'd1 : 2'd0) - (chain_pop ? 2'd1 : 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_write <= 1'b0;
      chain_read  <= 1'b0;
      chain_count <= '0;
      in_ready    <= 1'b0;
    end else begin
      chain_write <= chain_write ^ chain_push;
      chain_read  <= chain_read ^ chain_pop;
      chain_count <= chain_count_next;
      in_ready    <= chain_count_next != 2'd2;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_chain
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (chain_push & (chain_write == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [REC_W-1:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= in_data;
    end

    assign chain_entry[i] = entry;
  end

  // MERGE
  // When both sides wait they take turns; otherwise whichever waits goes.
  logic load;
  logic take_local;
  logic local_turn;
  logic out_clk;

  assign load       = (~out_valid | out_ready) & (local_valid | chain_valid);
  assign take_local = local_valid & (~chain_valid | local_turn);
  assign local_pop  = load & take_local;
  assign chain_pop  = load & ~take_local;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      local_turn <= 1'b0;
    end else begin
      if (~out_valid | out_ready) begin
        out_valid <= local_valid | chain_valid;
      end
      if (load & local_valid & chain_valid) begin
        local_turn <= ~take_local;
      end
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= take_local ? unpack(local_entry[local_read]) : chain_entry[chain_read];
  end

endmodule
