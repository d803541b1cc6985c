// De-matching engine: combines one candidate's soft bits and unloads them into a buffer half.
module dematch_engine
  import pdcch_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // descriptor addressed to this engine
  input  logic                   desc_valid,
  input  logic [DS_W-1:0]        desc_data,

  // soft-bit beats, LLRs already limited to -63..63
  input  logic                   beat_valid,
  input  logic [8:0]             beat_index,
  input  logic [15:0][SOFT_W-1:0] beat_llr,
  input  logic                   abort,

  // candidate buffer write
  output logic                   wr_en,
  output logic [1:0]             wr_buffer,
  output logic [5:0]             wr_addr,
  output logic [63:0]            wr_data,

  // release of the engine and of its half
  output logic                   done,
  output logic                   done_cancel,
  output logic [1:0]             done_buffer,
  output logic                   done_half,

  // cancel record
  output logic                   cancel_valid,
  output logic [REC_W-1:0]       cancel_data,
  input  logic                   cancel_ready
);

  // The combining array is a ring of K columns, one column per stream
  // position p, holding the combined values of entries p, K + p and 2K + p
  // of the pruned buffer (streams 0 to 2 in bits [6:0], [13:7], [20:14]).
  // Lane i of the beat always meets the column of its own entry at head
  // position i: the ring moves 16 columns a step, as 16 lines of D columns,
  // D being K div 16 or one more. The line fed by head position l returns at
  // head position (l + K) mod 16, so the line ends are tapped at D - 1 and
  // rotated by K mod 16 on their way to the head. Both selects are fixed for
  // the whole decode. No entry ever takes two lanes in one step, and the
  // unload reads three columns from the head, since all three streams move
  // together and have their dummies in the same sub-block columns.

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    TAKE,
    ALIGN,
    UNLOAD,
    CANCEL
  } state_t;

  localparam int COL_W = 3 * SOFT_W;

  state_t state;

  // DECODE PARAMETERS
  logic [6:0]  k;
  logic [1:0]  rows;
  logic [4:0]  dummies;
  logic [8:0]  start_beat;
  logic        odd;
  logic [1:0]  buffer;
  logic        half;
  logic [2:0]  slot;
  logic [4:0]  carrier;
  logic [2:0][6:0] limit;           // stream i entry p was combined when p < limit[i]

  logic [6:0]  desc_cce;
  logic [1:0]  desc_level;
  logic [6:0]  desc_k;
  logic [9:0]  desc_e;
  logic [9:0]  desc_start;
  logic [1:0]  desc_rows;

  assign desc_cce   = desc_data[DS_CCE +: 7];
  assign desc_level = desc_data[DS_LEVEL +: 2];
  assign desc_k     = desc_data[DS_K +: 7];
  assign desc_e     = 10'd72 << desc_level;
  assign desc_start = {desc_cce, 3'b000} + {3'b000, desc_cce};
  assign desc_rows  = (desc_k > 7'd64) ? 2'd3 : (desc_k > 7'd32) ? 2'd2 : 2'd1;

  function automatic logic [6:0] stream_limit(input logic [9:0] e, input logic [8:0] offset);
    logic signed [11:0] span;
    span = signed'({2'b00, e}) - signed'({3'b000, offset});
    if (span < 0) begin
      return 7'd0;
    end
    return (span > 12'sd80) ? 7'd80 : 7'(span);
  endfunction

  logic accept;

  assign accept = desc_valid & (state == IDLE);

  always_ff @(posedge clk) begin
    if (accept) begin
      k          <= desc_k;
      rows       <= desc_rows;
      dummies    <= 5'({desc_rows, 5'd0} - desc_k);
      start_beat <= desc_start[9:1];
      odd        <= desc_cce[0];
      buffer     <= desc_data[DS_BUFFER +: 2];
      half       <= desc_data[DS_HALF];
      slot       <= desc_data[DS_SLOT +: 3];
      carrier    <= desc_data[DS_CARRIER +: 5];
      limit[0]   <= stream_limit(desc_e, 9'd0);
      limit[1]   <= stream_limit(desc_e, {2'b00, desc_k});
      limit[2]   <= stream_limit(desc_e, {1'b0, desc_k, 1'b0});
    end
  end

  // LANE CONTROL
  // position: column at head position 0; stream: stream of lane 0's entry;
  // first_left: lanes below it are on the first lap and start from 0;
  // llr_left: lanes below it still belong to the candidate.
  logic        take;
  logic        last_beat;
  logic [6:0]  position;
  logic [1:0]  stream;
  logic [7:0]  first_left;
  logic [9:0]  llr_left;
  logic [6:0]  boundary;
  logic [7:0]  position_step;
  logic        position_wrap;
  logic [6:0]  position_next;
  logic [1:0]  stream_next;
  logic [6:0]  head_offset;

  assign take = beat_valid & (((state == WAIT) & (beat_index == start_beat)) | (state == TAKE));
  assign last_beat     = llr_left <= 10'd16;
  assign boundary      = k - position;
  assign position_step = {1'b0, position} + 8'd16;
  assign position_wrap = position_step >= {1'b0, k};
  assign position_next = position_wrap ? 7'(position_step - {1'b0, k}) : position_step[6:0];
  assign stream_next   = (stream == 2'd2) ? 2'd0 : stream + 2'd1;
  assign head_offset   = (position_next == 7'd0) ? 7'd0 : k - position_next;

  always_ff @(posedge clk) begin
    if (accept) begin
      position   <= desc_cce[0] ? desc_k - 7'd8 : 7'd0;
      stream     <= desc_cce[0] ? 2'd2 : 2'd0;
      first_left <= 8'({desc_k, 1'b0} + desc_k) + (desc_cce[0] ? 8'd8 : 8'd0);
      llr_left   <= desc_e + (desc_cce[0] ? 10'd8 : 10'd0);
    end else if (take) begin
      position   <= position_next;
      stream     <= position_wrap ? stream_next : stream;
      first_left <= (first_left > 8'd16) ? first_left - 8'd16 : 8'd0;
      llr_left   <= llr_left - 10'd16;
    end
  end

  logic [15:0]      lane_on;
  logic [15:0]      lane_first;
  logic [15:0][1:0] lane_stream;

  always_comb begin
    for (int l = 0; l < 16; l++) begin
      lane_on[l]     = take & ((state == TAKE) | ~odd | (l >= 8)) & (10'(l) < llr_left);
      lane_first[l]  = 8'(l) < first_left;
      lane_stream[l] = (7'(l) < boundary) ? stream : stream_next;
    end
  end

  // RING
  logic [COL_W-1:0] line [16][5];
  logic [COL_W-1:0] line_end [16];
  logic [COL_W-1:0] rotate [5][16];
  logic [COL_W-1:0] head [16];
  logic [COL_W-1:0] update [16];
  logic [COL_W-1:0] spill [2];
  logic             step;
  logic             ring_clk;

  // Line l is one column longer when l + (K mod 16) reaches 16. The tap
  // selects are kept in registers, because they sit in the combining loop.
  logic [4:0]  tap_short;
  logic [4:0]  tap_long;
  logic [15:0] line_long;

  always_ff @(posedge clk) begin
    if (accept) begin
      tap_short <= 5'd1 << (desc_k[6:4] - 3'd1);
      tap_long  <= 5'd1 << desc_k[6:4];
      for (int l = 0; l < 16; l++) begin
        line_long[l] <= (5'(l) + {1'b0, desc_k[3:0]}) >= 5'd16;
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 16; l++) begin
      line_end[l] = '0;
      for (int s = 0; s < 5; s++) begin
        if (line_long[l] ? tap_long[s] : tap_short[s]) begin
          line_end[l] = line_end[l] | line[l][s];
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 16; l++) begin
      rotate[0][l] = line_end[l];
    end
    for (int b = 0; b < 4; b++) begin
      for (int l = 0; l < 16; l++) begin
        rotate[b + 1][l] = k[b] ? rotate[b][(l - (1 << b)) & 15] : rotate[b][l];
      end
    end
    for (int l = 0; l < 16; l++) begin
      head[l] = rotate[4][l];
    end
  end

  function automatic logic [SOFT_W-1:0] add_limited(input logic [SOFT_W-1:0] x, input logic [SOFT_W-1:0] y);
    logic signed [SOFT_W:0] sum;
    sum = signed'({x[SOFT_W-1], x}) + signed'({y[SOFT_W-1], y});
    if (sum > 8'sd63) begin
      return 7'sd63;
    end
    if (sum < -8'sd63) begin
      return -7'sd63;
    end
    return sum[SOFT_W-1:0];
  endfunction

  logic [15:0][SOFT_W-1:0] held;
  logic [15:0][SOFT_W-1:0] sum;

  always_comb begin
    for (int l = 0; l < 16; l++) begin
      held[l] = head[l][SOFT_W * lane_stream[l] +: SOFT_W];
      sum[l]  = add_limited(lane_first[l] ? '0 : held[l], beat_llr[l]);
      for (int s = 0; s < 3; s++) begin
        update[l][SOFT_W * s +: SOFT_W] = (lane_on[l] & (lane_stream[l] == 2'(s)))
                                        ? sum[l] : head[l][SOFT_W * s +: SOFT_W];
      end
    end
  end

  clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    for (int l = 0; l < 16; l++) begin
      line[l][0] <= update[l];
      for (int s = 1; s < 5; s++) begin
        line[l][s] <= line[l][s - 1];
      end
    end
    spill[0] <= head[14];
    spill[1] <= head[15];
  end

  // UNLOAD
  // window index 0 and 1 are the spill columns, 2 to 17 the head; a word
  // takes rows or rows - 1 columns from window index base, and the ring
  // steps once base reaches 16.
  logic [6:0] base;
  logic [6:0] column;
  logic [4:0] word;
  logic [4:0] sub_column;
  logic [1:0] count;
  logic [4:0] base_next;
  logic [62:0] word_data;

  assign sub_column = {word[0], word[1], word[2], word[3], word[4]} ^ 5'd1;
  assign count      = rows - ((sub_column < dummies) ? 2'd1 : 2'd0);
  assign base_next  = base[4:0] + {3'b000, count};

  logic [COL_W-1:0] window [18];

  always_comb begin
    window[0] = spill[0];
    window[1] = spill[1];
    for (int l = 0; l < 16; l++) begin
      window[l + 2] = head[l];
    end
  end

  logic [2:0][COL_W-1:0] entry;
  logic [2:0][6:0]       entry_column;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      entry[s]        = window[base[4:0] + 5'(s)];
      entry_column[s] = column + 7'(s);
      for (int i = 0; i < 3; i++) begin
        word_data[COL_W * s + SOFT_W * i +: SOFT_W] = ((2'(s) < count) & (entry_column[s] < limit[i]))
                                                    ? entry[s][SOFT_W * i +: SOFT_W] : '0;
      end
    end
  end

  assign step = take | ((state == ALIGN) & (base >= 7'd16)) | ((state == UNLOAD) & (base_next >= 5'd16));

  always_ff @(posedge clk) begin
    if (take & last_beat) begin
      base <= head_offset + 7'd2;
    end else if (state == ALIGN) begin
      if (base >= 7'd16) begin
        base <= base - 7'd16;
      end
      column <= 7'd0;
      word   <= 5'd0;
    end else if (state == UNLOAD) begin
      base   <= {2'b00, (base_next >= 5'd16) ? base_next - 5'd16 : base_next};
      column <= column + {5'd0, count};
      word   <= word + 5'd1;
    end
  end

  // WORD REGISTER
  logic last_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en     <= 1'b0;
      last_word <= 1'b0;
    end else begin
      wr_en     <= state == UNLOAD;
      last_word <= (state == UNLOAD) & (word == 5'd31);
    end
  end

  always_ff @(posedge clk) begin
    if (state == UNLOAD) begin
      wr_addr <= {half, sub_column - dummies};
      wr_data <= {1'b0, word_data};
    end
  end

  assign wr_buffer = buffer;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= WAIT;
          end
        end
        WAIT, TAKE: begin
          if (take & last_beat) begin
            state <= ALIGN;
          end else if (abort) begin
            state <= CANCEL;
          end else if (take) begin
            state <= TAKE;
          end
        end
        ALIGN: begin
          if (base < 7'd16) begin
            state <= UNLOAD;
          end
        end
        UNLOAD: begin
          if (word == 5'd31) begin
            state <= IDLE;
          end
        end
        default: begin
          if (cancel_ready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // RELEASE AND CANCEL RECORD
  assign cancel_valid = state == CANCEL;
  assign done         = (wr_en & last_word) | (cancel_valid & cancel_ready);
  assign done_cancel  = cancel_valid;
  assign done_buffer  = buffer;
  assign done_half    = half;

  always_comb begin
    cancel_data                   = '0;
    cancel_data[REC_KIND +: 2]    = REC_CANCEL;
    cancel_data[REC_SLOT +: 3]    = slot;
    cancel_data[REC_CARRIER +: 5] = carrier;
  end

endmodule
