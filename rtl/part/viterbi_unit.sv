// Viterbi decoder array: buffer reads, branch metrics, ACS, survivors, traceback and CRC.
module viterbi_unit
  import pdcch_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             test_mode,

  // candidate start
  input  logic             start,
  input  logic [1:0]       start_buffer,
  input  logic             start_half,
  input  logic [6:0]       start_k,
  input  logic [18:0]      start_meta,      // {slot, carrier, cce, level, space} in [17:0]
  output logic             ready,

  // candidate buffer reads, data three edges after the address
  output logic             rd_en,
  output logic [1:0]       rd_buffer,
  output logic [5:0]       rd_addr,         // {half, word}
  input  logic [62:0]      rd_data,
  output logic             read_done,
  output logic [1:0]       read_done_buffer,
  output logic             read_done_half,

  // records
  output logic             res_valid,
  output logic [REC_W-1:0] res_data,
  input  logic             res_ready,
  input  logic [127:0]     rnti,            // RNTI i in [16i+15:16i]
  input  logic [7:0]       rnti_en,

  // MBIST of the two survivor memories
  input  logic             bist_en,
  input  logic             bist_valid,
  input  logic             bist_write,
  input  logic             bist_down,
  input  logic             bist_inv,
  input  logic [6:0]       bist_index,
  input  logic [2:0]       bist_bg,
  input  logic             bist_clear,
  output logic [1:0]       bist_fail,
  output logic [1:0][6:0]  bist_fail_addr,
  output logic [1:0]       bist_fail_new
);

  // Control that travels with each step, from the read to the survivor write.
  typedef struct packed {
    logic       first;          // step 0
    logic       store;          // steps K to K+127
    logic       last;           // step K+127
    logic [6:0] surv_addr;
    logic       memory;
  } step_tag_t;

  localparam int LATENCY = 6;   // read address register to path metric register

  // READ SEQUENCER
  // The address register holds the time index of the step, so the word and
  // slot of the read are its low and high bits.
  logic             reading;
  logic [6:0]       last_time;     // K - 1
  logic [6:0]       time_index;
  logic             read_half;
  logic             next_memory;
  logic [1:0]       memory_busy;
  logic             accept;
  logic             wrap;
  logic [LATENCY:0] step_valid;
  step_tag_t        tag [LATENCY + 1];
  logic [1:0]       slot [1:3];

  assign ready  = (~reading | tag[0].last) & ~memory_busy[next_memory];
  assign accept = start & ready;
  assign wrap   = time_index == last_time;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading     <= 1'b0;
      next_memory <= 1'b0;
    end else if (accept) begin
      reading     <= 1'b1;
      next_memory <= ~next_memory;
    end else if (tag[0].last) begin
      reading     <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      last_time  <= start_k - 7'd1;
      time_index <= 7'd0;
      rd_buffer  <= start_buffer;
      read_half  <= start_half;
    end else if (reading) begin
      time_index <= wrap ? 7'd0 : time_index + 7'd1;
    end
  end

  assign rd_addr = {read_half, time_index[4:0]};

  // STEP TAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid[0] <= 1'b0;
    end else begin
      step_valid[0] <= accept | (reading & ~tag[0].last);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      tag[0].first     <= 1'b1;
      tag[0].store     <= 1'b0;
      tag[0].last      <= 1'b0;
      tag[0].surv_addr <= 7'd0;
      tag[0].memory    <= next_memory;
    end else begin
      tag[0].first     <= 1'b0;
      tag[0].store     <= tag[0].store | wrap;
      tag[0].last      <= reading & tag[0].store & (tag[0].surv_addr == 7'd126);
      tag[0].surv_addr <= tag[0].store ? tag[0].surv_addr + 7'd1 : 7'd0;
    end
  end

  for (genvar i = 1; i <= LATENCY; i++) begin : g_tag
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        step_valid[i] <= 1'b0;
      end else begin
        step_valid[i] <= step_valid[i - 1];
      end
    end

    always_ff @(posedge clk) begin
      tag[i] <= tag[i - 1];
    end
  end

  always_ff @(posedge clk) begin
    slot[1] <= time_index[6:5];
    slot[2] <= slot[1];
    slot[3] <= slot[2];
  end

  assign rd_en            = step_valid[0];
  assign read_done        = step_valid[0] & tag[0].last;
  assign read_done_buffer = rd_buffer;
  assign read_done_half   = read_half;

  // CANDIDATE STATE PER SURVIVOR MEMORY
  logic [1:0][6:0]  memory_k;
  logic [1:0][17:0] memory_meta;
  logic             release_memory;
  logic             record_memory;

  always_ff @(posedge clk) begin
    if (accept) begin
      memory_k[next_memory]    <= start_k;
      memory_meta[next_memory] <= start_meta[17:0];
    end
  end

  // A memory stays busy until its record has left the CRC check, so that at
  // most one finished candidate waits for the traceback.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_busy <= 2'b00;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (accept && next_memory == 1'(m)) begin
          memory_busy[m] <= 1'b1;
        end else if (release_memory && record_memory == 1'(m)) begin
          memory_busy[m] <= 1'b0;
        end
      end
    end
  end

  // BRANCH METRICS AND ACS
  logic [7:0][8:0]   metric;
  logic [3:0][7:0]   magnitude;
  logic [63:0][11:0] path_metric;
  logic [63:0]       decision;

  branch_metric u_branch_metric (
    .clk         (clk),
    .scan_en     (scan_en),
    .word_slot   (slot[3]),
    .word        (rd_data),
    .metric_load (step_valid[4]),
    .metric      (metric),
    .magnitude   (magnitude)
  );

  acs_array u_acs_array (
    .clk         (clk),
    .scan_en     (scan_en),
    .step        (step_valid[5]),
    .first       (tag[5].first),
    .metric      (metric),
    .magnitude   (magnitude),
    .path_metric (path_metric),
    .decision    (decision)
  );

  // BEST STATE
  logic       best_found;
  logic [5:0] best_state_index;
  logic       best_memory;
  logic       pending;
  logic [5:0] pending_state;
  logic       pending_memory;

  best_state u_best_state (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .capture     (step_valid[LATENCY] & tag[LATENCY].last),
    .path_metric (path_metric),
    .found       (best_found),
    .state       (best_state_index)
  );

  always_ff @(posedge clk) begin
    if (step_valid[LATENCY] & tag[LATENCY].last) begin
      best_memory <= tag[LATENCY].memory;
    end
  end

  // TRACEBACK AND CRC
  logic        traceback_busy;
  logic        crc_idle;
  logic        traceback_start;
  logic [1:0]  surv_rd_en;
  logic [6:0]  surv_rd_addr;
  logic [1:0][63:0] surv_rd_data;
  logic        bit_valid;
  logic        bit_value;
  logic        bit_last;

  assign traceback_start = pending & ~traceback_busy & crc_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (best_found) begin
      pending <= 1'b1;
    end else if (traceback_start) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (best_found) begin
      pending_state  <= best_state_index;
      pending_memory <= best_memory;
    end
  end

  always_ff @(posedge clk) begin
    if (traceback_start) begin
      record_memory <= pending_memory;
    end
  end

  traceback u_traceback (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (traceback_start),
    .start_state  (pending_state),
    .start_memory (pending_memory),
    .start_k      (memory_k[pending_memory]),
    .busy         (traceback_busy),
    .rd_en        (surv_rd_en),
    .rd_addr      (surv_rd_addr),
    .rd_data_zero (surv_rd_data[0]),
    .rd_data_one  (surv_rd_data[1]),
    .bit_valid    (bit_valid),
    .bit_value    (bit_value),
    .bit_last     (bit_last)
  );

  crc_check u_crc_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (traceback_start),
    .start_k    (memory_k[pending_memory]),
    .start_meta (memory_meta[pending_memory]),
    .idle       (crc_idle),
    .bit_valid  (bit_valid),
    .bit_value  (bit_value),
    .bit_last   (bit_last),
    .rnti       (rnti),
    .rnti_en    (rnti_en),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (res_ready),
    .delivered  (release_memory)
  );

  // SURVIVOR MEMORIES
  for (genvar m = 0; m < 2; m++) begin : g_surv
    surv_ram u_surv_ram (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .test_mode      (test_mode),
      .wr_en          (step_valid[LATENCY] & tag[LATENCY].store & (tag[LATENCY].memory == 1'(m))),
      .wr_addr        (tag[LATENCY].surv_addr),
      .wr_data        (decision),
      .rd_en          (surv_rd_en[m]),
      .rd_addr        (surv_rd_addr),
      .rd_data        (surv_rd_data[m]),
      .bist_en        (bist_en),
      .bist_valid     (bist_valid),
      .bist_write     (bist_write),
      .bist_down      (bist_down),
      .bist_inv       (bist_inv),
      .bist_index     (bist_index),
      .bist_bg        (bist_bg),
      .bist_clear     (bist_clear),
      .bist_fail      (bist_fail[m]),
      .bist_fail_addr (bist_fail_addr[m]),
      .bist_fail_new  (bist_fail_new[m])
    );
  end

endmodule
