// Decoder partition: de-matching engines, candidate buffers, ACS arrays and the result queue.
module pdcch_part
  import pdcch_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // soft-bit broadcast
  input  logic                        sb_valid,
  input  logic                        sb_first,
  input  logic [127:0]                sb_data,
  input  logic                        sb_abort,

  // descriptors and releases
  input  logic                        ds_valid,
  input  logic [DS_W-1:0]             ds_data,
  output logic [ENGINES-1:0]          ds_engine_release,
  output logic [HALVES-1:0]           ds_half_release,

  // collection chain
  input  logic                        res_in_valid,
  input  logic [REC_W-1:0]            res_in_data,
  output logic                        res_in_ready,
  output logic                        res_out_valid,
  output logic [REC_W-1:0]            res_out_data,
  input  logic                        res_out_ready,

  // RNTI writes
  input  logic                        cfg_valid,
  input  logic [CFG_ADDR_W-1:0]       cfg_addr,
  input  logic [CFG_DATA_W-1:0]       cfg_data,

  // MBIST
  input  logic                        bist_en,
  input  logic                        bist_valid,
  input  logic                        bist_write,
  input  logic                        bist_down,
  input  logic                        bist_inv,
  input  logic [BIST_IDX_W-1:0]       bist_index,
  input  logic [BIST_BG_W-1:0]        bist_bg,
  input  logic                        bist_clear,
  output logic                        bist_fail,
  output logic [2:0]                  bist_fail_macro,
  output logic [6:0]                  bist_fail_addr,

  // scan
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [SCAN_CHAINS_PART-1:0] scan_in,
  output logic [SCAN_CHAINS_PART-1:0] scan_out
);

  // Chains are stitched in the layout.
  assign scan_out = '0;

  // PORT REGISTERS
  logic             port_sb_valid;
  logic             port_sb_first;
  logic             port_sb_abort;
  logic [127:0]     port_sb_data;
  logic             port_ds_valid;
  logic [DS_W-1:0]  port_ds_data;
  logic             port_cfg_valid;
  logic [3:0]       port_cfg_addr;
  logic [15:0]      port_cfg_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_sb_valid  <= 1'b0;
      port_sb_first  <= 1'b0;
      port_sb_abort  <= 1'b0;
      port_ds_valid  <= 1'b0;
      port_cfg_valid <= 1'b0;
    end else begin
      port_sb_valid  <= sb_valid;
      port_sb_first  <= sb_first;
      port_sb_abort  <= sb_abort;
      port_ds_valid  <= ds_valid;
      port_cfg_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_sb_data  <= sb_data;
    port_ds_data  <= ds_data;
    port_cfg_addr <= cfg_addr;
    port_cfg_data <= cfg_data;
  end

  // BEAT STAGE
  // Beats, aborts and descriptors all pass this stage, so they keep the
  // order in which they arrived.
  logic [8:0]              beat_count;
  logic [8:0]              port_index;
  logic                    beat_valid;
  logic                    beat_abort;
  logic [8:0]              beat_index;
  logic [15:0][SOFT_W-1:0] beat_llr;
  logic                    desc_valid;
  logic [DS_W-1:0]         desc_data;

  assign port_index = port_sb_first ? 9'd0 : beat_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      beat_valid <= 1'b0;
      beat_abort <= 1'b0;
      desc_valid <= 1'b0;
    end else begin
      if (port_sb_valid) begin
        beat_count <= port_index + 9'd1;
      end
      beat_valid <= port_sb_valid;
      beat_abort <= port_sb_abort;
      desc_valid <= port_ds_valid;
    end
  end

  function automatic logic [SOFT_W-1:0] limit_llr(input logic [7:0] llr);
    if (!llr[7] && llr[6]) begin
      return 7'sd63;
    end
    if (llr[7] && (llr < 8'hC1)) begin
      return -7'sd63;
    end
    return llr[6:0];
  endfunction

  always_ff @(posedge clk) begin
    beat_index <= port_index;
    desc_data  <= port_ds_data;
    for (int l = 0; l < 16; l++) begin
      beat_llr[l] <= limit_llr(port_sb_data[8 * l +: 8]);
    end
  end

  // RNTI REGISTERS
  logic [127:0] rnti;
  logic [7:0]   rnti_en;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rnti    <= '0;
      rnti_en <= '0;
    end else if (port_cfg_valid) begin
      for (int i = 0; i < 8; i++) begin
        if (port_cfg_addr == 4'(i)) begin
          rnti[16 * i +: 16] <= port_cfg_data;
        end
      end
      if (port_cfg_addr == 4'd8) begin
        rnti_en <= port_cfg_data[7:0];
      end
    end
  end

  // DE-MATCHING ENGINES
  logic [ENGINES-1:0]            engine_wr_en;
  logic [ENGINES-1:0][1:0]       engine_wr_buffer;
  logic [ENGINES-1:0][5:0]       engine_wr_addr;
  logic [ENGINES-1:0][63:0]      engine_wr_data;
  logic [ENGINES-1:0]            engine_done;
  logic [ENGINES-1:0]            engine_done_cancel;
  logic [ENGINES-1:0][1:0]       engine_done_buffer;
  logic [ENGINES-1:0]            engine_done_half;
  logic [ENGINES-1:0]            cancel_valid;
  logic [ENGINES-1:0][REC_W-1:0] cancel_data;
  logic [ENGINES-1:0]            cancel_ready;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    dematch_engine u_engine (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .desc_valid   (desc_valid & (desc_data[DS_ENGINE] == 1'(e))),
      .desc_data    (desc_data),
      .beat_valid   (beat_valid),
      .beat_index   (beat_index),
      .beat_llr     (beat_llr),
      .abort        (beat_abort),
      .wr_en        (engine_wr_en[e]),
      .wr_buffer    (engine_wr_buffer[e]),
      .wr_addr      (engine_wr_addr[e]),
      .wr_data      (engine_wr_data[e]),
      .done         (engine_done[e]),
      .done_cancel  (engine_done_cancel[e]),
      .done_buffer  (engine_done_buffer[e]),
      .done_half    (engine_done_half[e]),
      .cancel_valid (cancel_valid[e]),
      .cancel_data  (cancel_data[e]),
      .cancel_ready (cancel_ready[e])
    );
  end

  // BUFFER WRITE PORTS
  // The top gives a buffer to one engine at a time, so each write port is
  // the OR of the engines that name it.
  logic [BUFFERS-1:0]       buffer_wr_en;
  logic [BUFFERS-1:0][5:0]  buffer_wr_addr;
  logic [BUFFERS-1:0][63:0] buffer_wr_data;

  always_comb begin
    buffer_wr_en   = '0;
    buffer_wr_addr = '0;
    buffer_wr_data = '0;
    for (int b = 0; b < BUFFERS; b++) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (engine_wr_en[e] && engine_wr_buffer[e] == 2'(b)) begin
          buffer_wr_en[b]   = 1'b1;
          buffer_wr_addr[b] = buffer_wr_addr[b] | engine_wr_addr[e];
          buffer_wr_data[b] = buffer_wr_data[b] | engine_wr_data[e];
        end
      end
    end
  end

  // one writer a buffer
  // Two engines unloading into the two halves of one macro at once would lose words, so the top
  // reserves the whole macro from a descriptor's issue to that engine's release.
  for (genvar b = 0; b < BUFFERS; b++) begin : g_one_writer
    for (genvar e = 0; e < ENGINES; e++) begin : g_engine
      for (genvar f = e + 1; f < ENGINES; f++) begin : g_other
        assert property (@(posedge clk) disable iff (!rst_n)
          $past(rst_n, 8) |-> !(engine_wr_en[e] && engine_wr_en[f]
                                && engine_wr_buffer[e] == 2'(b) && engine_wr_buffer[f] == 2'(b)));
      end
    end
  end

  // MBIST BROADCAST
  logic                  collar_en;
  logic                  collar_valid;
  logic                  collar_write;
  logic                  collar_down;
  logic                  collar_inv;
  logic [6:0]            collar_index;
  logic [2:0]            collar_bg;
  logic                  collar_clear;
  logic [MACROS-1:0]     collar_fail;
  logic [MACROS-1:0]     collar_fail_new;
  logic [MACROS-1:0][6:0] collar_fail_addr;

  part_bist u_bist (
    .clk              (clk),
    .rst_n            (rst_n),
    .bist_en          (bist_en),
    .bist_valid       (bist_valid),
    .bist_write       (bist_write),
    .bist_down        (bist_down),
    .bist_inv         (bist_inv),
    .bist_index       (bist_index),
    .bist_bg          (bist_bg),
    .bist_clear       (bist_clear),
    .collar_en        (collar_en),
    .collar_valid     (collar_valid),
    .collar_write     (collar_write),
    .collar_down      (collar_down),
    .collar_inv       (collar_inv),
    .collar_index     (collar_index),
    .collar_bg        (collar_bg),
    .collar_clear     (collar_clear),
    .collar_fail_new  (collar_fail_new),
    .collar_fail_addr (collar_fail_addr),
    .fail             (bist_fail),
    .fail_macro       (bist_fail_macro),
    .fail_addr        (bist_fail_addr)
  );

  // CANDIDATE BUFFERS
  logic [BUFFERS-1:0]       buffer_rd_en;
  logic [BUFFERS-1:0][5:0]  buffer_rd_addr;
  logic [BUFFERS-1:0][63:0] buffer_rd_data;

  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    cand_buf_ram u_buffer (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .test_mode      (test_mode),
      .wr_en          (buffer_wr_en[b]),
      .wr_addr        (buffer_wr_addr[b]),
      .wr_data        (buffer_wr_data[b]),
      .rd_en          (buffer_rd_en[b]),
      .rd_addr        (buffer_rd_addr[b]),
      .rd_data        (buffer_rd_data[b]),
      .bist_en        (collar_en),
      .bist_valid     (collar_valid),
      .bist_write     (collar_write),
      .bist_down      (collar_down),
      .bist_inv       (collar_inv),
      .bist_index     (collar_index),
      .bist_bg        (collar_bg),
      .bist_clear     (collar_clear),
      .bist_fail      (collar_fail[b]),
      .bist_fail_addr (collar_fail_addr[b]),
      .bist_fail_new  (collar_fail_new[b])
    );
  end

  // CONTEXTS
  logic [ARRAYS-1:0]         array_start;
  logic [1:0]                start_buffer;
  logic                      start_half;
  logic [6:0]                start_k;
  logic [18:0]               start_meta;
  logic [ARRAYS-1:0]         array_ready;
  logic [ARRAYS-1:0]         read_done;
  logic [ARRAYS-1:0][1:0]    read_done_buffer;
  logic [ARRAYS-1:0]         read_done_half;
  logic [HALVES-1:0]         half_release;

  context_scheduler u_contexts (
    .clk              (clk),
    .rst_n            (rst_n),
    .desc_valid       (desc_valid),
    .desc_data        (desc_data),
    .fill_done        (engine_done),
    .fill_cancel      (engine_done_cancel),
    .fill_buffer      (engine_done_buffer),
    .fill_half        (engine_done_half),
    .start            (array_start),
    .start_buffer     (start_buffer),
    .start_half       (start_half),
    .start_k          (start_k),
    .start_meta       (start_meta),
    .ready            (array_ready),
    .read_done        (read_done),
    .read_done_buffer (read_done_buffer),
    .read_done_half   (read_done_half),
    .half_release     (half_release)
  );

  // CROSSBAR
  logic [ARRAYS-1:0]        array_rd_en;
  logic [ARRAYS-1:0][1:0]   array_rd_buffer;
  logic [ARRAYS-1:0][5:0]   array_rd_addr;
  logic [ARRAYS-1:0][62:0]  array_rd_data;

  crossbar u_crossbar (
    .clk            (clk),
    .rst_n          (rst_n),
    .rd_en          (array_rd_en),
    .rd_buffer      (array_rd_buffer),
    .rd_addr        (array_rd_addr),
    .rd_data        (array_rd_data),
    .buffer_rd_en   (buffer_rd_en),
    .buffer_rd_addr (buffer_rd_addr),
    .buffer_rd_data (buffer_rd_data)
  );

  // ACS ARRAYS
  logic [ARRAYS-1:0]            array_res_valid;
  logic [ARRAYS-1:0][REC_W-1:0] array_res_data;
  logic [ARRAYS-1:0]            array_res_ready;

  for (genvar a = 0; a < ARRAYS; a++) begin : g_array
    viterbi_unit u_array (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .test_mode        (test_mode),
      .start            (array_start[a]),
      .start_buffer     (start_buffer),
      .start_half       (start_half),
      .start_k          (start_k),
      .start_meta       (start_meta),
      .ready            (array_ready[a]),
      .rd_en            (array_rd_en[a]),
      .rd_buffer        (array_rd_buffer[a]),
      .rd_addr          (array_rd_addr[a]),
      .rd_data          (array_rd_data[a]),
      .read_done        (read_done[a]),
      .read_done_buffer (read_done_buffer[a]),
      .read_done_half   (read_done_half[a]),
      .res_valid        (array_res_valid[a]),
      .res_data         (array_res_data[a]),
      .res_ready        (array_res_ready[a]),
      .rnti             (rnti),
      .rnti_en          (rnti_en),
      .bist_en          (collar_en),
      .bist_valid       (collar_valid),
      .bist_write       (collar_write),
      .bist_down        (collar_down),
      .bist_inv         (collar_inv),
      .bist_index       (collar_index),
      .bist_bg          (collar_bg),
      .bist_clear       (collar_clear),
      .bist_fail        (collar_fail[BUFFERS + 2 * a +: 2]),
      .bist_fail_addr   (collar_fail_addr[BUFFERS + 2 * a +: 2]),
      .bist_fail_new    (collar_fail_new[BUFFERS + 2 * a +: 2])
    );
  end

  // RESULT QUEUE AND CHAIN STOP
  result_queue u_results (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .array_valid  (array_res_valid),
    .array_data   (array_res_data),
    .array_ready  (array_res_ready),
    .cancel_valid (cancel_valid),
    .cancel_data  (cancel_data),
    .cancel_ready (cancel_ready),
    .in_valid     (res_in_valid),
    .in_data      (res_in_data),
    .in_ready     (res_in_ready),
    .out_valid    (res_out_valid),
    .out_data     (res_out_data),
    .out_ready    (res_out_ready)
  );

  // RELEASE PULSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ds_engine_release <= '0;
      ds_half_release   <= '0;
    end else begin
      ds_engine_release <= engine_done;
      ds_half_release   <= half_release;
    end
  end

endmodule
