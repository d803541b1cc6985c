// Candidate buffer contexts: state of the eight halves and their hand-over to the ACS arrays.
module context_scheduler
  import pdcch_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // descriptors
  input  logic                      desc_valid,
  input  logic [DS_W-1:0]           desc_data,

  // engines
  input  logic [ENGINES-1:0]        fill_done,
  input  logic [ENGINES-1:0]        fill_cancel,
  input  logic [ENGINES-1:0][1:0]   fill_buffer,
  input  logic [ENGINES-1:0]        fill_half,

  // viterbi units
  output logic [ARRAYS-1:0]         start,
  output logic [1:0]                start_buffer,
  output logic                      start_half,
  output logic [6:0]                start_k,
  output logic [18:0]               start_meta,
  input  logic [ARRAYS-1:0]         ready,
  input  logic [ARRAYS-1:0]         read_done,
  input  logic [ARRAYS-1:0][1:0]    read_done_buffer,
  input  logic [ARRAYS-1:0]         read_done_half,

  output logic [HALVES-1:0]         half_release
);

  typedef enum logic [1:0] {
    EMPTY,
    FILLING,
    FULL,
    READING
  } half_state_t;

  half_state_t               state [HALVES];
  logic [HALVES-1:0][6:0]    k;
  logic [HALVES-1:0][17:0]   meta;        // {slot, carrier, cce, level, space}
  logic [HALVES-1:0][HALVES-1:0] older;   // older[h][g]: g was full before h

  // DESCRIPTOR METADATA
  logic [2:0] desc_target;

  assign desc_target = {desc_data[DS_BUFFER +: 2], desc_data[DS_HALF]};

  always_ff @(posedge clk) begin
    for (int h = 0; h < HALVES; h++) begin
      if (desc_valid && desc_target == 3'(h)) begin
        k[h]    <= desc_data[DS_K +: 7];
        meta[h] <= {desc_data[DS_SLOT +: 3], desc_data[DS_CARRIER +: 5], desc_data[DS_CCE +: 7],
                    desc_data[DS_LEVEL +: 2], desc_data[DS_SPACE]};
      end
    end
  end

  // EVENTS PER HALF
  logic [HALVES-1:0] filled;
  logic [HALVES-1:0] cancelled;
  logic [HALVES-1:0] read_finished;

  always_comb begin
    filled        = '0;
    cancelled     = '0;
    read_finished = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (fill_done[e]) begin
        if (fill_cancel[e]) begin
          cancelled[{fill_buffer[e], fill_half[e]}] = 1'b1;
        end else begin
          filled[{fill_buffer[e], fill_half[e]}] = 1'b1;
        end
      end
    end
    for (int a = 0; a < ARRAYS; a++) begin
      if (read_done[a]) begin
        read_finished[{read_done_buffer[a], read_done_half[a]}] = 1'b1;
      end
    end
  end

  // OLDEST FULL HALF ON A BUFFER THAT NO ARRAY READS
  logic [BUFFERS-1:0] reading;
  logic [HALVES-1:0]  eligible;
  logic [HALVES-1:0]  oldest;
  logic               found;
  logic [2:0]         chosen;
  logic               array_free;
  logic [$clog2(ARRAYS+1)-1:0] array;

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      reading[b] = (state[2 * b] == READING) | (state[2 * b + 1] == READING);
    end
    for (int h = 0; h < HALVES; h++) begin
      eligible[h] = (state[h] == FULL) & ~reading[h / 2];
    end
    for (int h = 0; h < HALVES; h++) begin
      oldest[h] = eligible[h] & ((eligible & older[h]) == '0);
    end
  end

  always_comb begin
    found  = 1'b0;
    chosen = 3'd0;
    for (int h = HALVES - 1; h >= 0; h--) begin
      if (oldest[h]) begin
        found  = 1'b1;
        chosen = 3'(h);
      end
    end
    array_free = 1'b0;
    array      = '0;
    for (int a = ARRAYS - 1; a >= 0; a--) begin
      if (ready[a]) begin
        array_free = 1'b1;
        array      = ($clog2(ARRAYS+1))'(a);
      end
    end
  end

  always_comb begin
    for (int a = 0; a < ARRAYS; a++) begin
      start[a] = found & array_free & (array == ($clog2(ARRAYS+1))'(a));
    end
  end

  assign start_buffer = chosen[2:1];
  assign start_half   = chosen[0];
  assign start_k      = k[chosen];
  assign start_meta   = {1'b0, meta[chosen]};

  // STATE
  logic [HALVES-1:0] started;

  always_comb begin
    started = '0;
    if (found & array_free) begin
      started[chosen] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < HALVES; h++) begin
      if (!rst_n) begin
        state[h] <= EMPTY;
      end else if (desc_valid && desc_target == 3'(h)) begin
        state[h] <= FILLING;
      end else if (filled[h]) begin
        state[h] <= FULL;
      end else if (cancelled[h] | read_finished[h]) begin
        state[h] <= EMPTY;
      end else if (started[h]) begin
        state[h] <= READING;
      end
    end
  end

  // A half that fills is younger than every half already full, and no
  // longer older than any of them. Of two halves that fill together, the one
  // from the lower engine counts as older.
  logic [HALVES-1:0] full_now;
  logic [HALVES-1:0] filled_first;

  always_comb begin
    filled_first = '0;
    for (int h = 0; h < HALVES; h++) begin
      full_now[h] = state[h] == FULL;
    end
    for (int e = 0; e < ENGINES - 1; e++) begin
      if (fill_done[e] && !fill_cancel[e]) begin
        filled_first[{fill_buffer[e], fill_half[e]}] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < HALVES; h++) begin
      for (int g = 0; g < HALVES; g++) begin
        if (filled[h]) begin
          older[h][g] <= full_now[g] | (filled_first[g] & (g != h) & ~filled_first[h]);
        end else if (filled[g]) begin
          older[h][g] <= 1'b0;
        end
      end
    end
  end

  assign half_release = cancelled | read_finished;

endmodule
