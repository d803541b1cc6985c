// Candidate expansion of one carrier and the in-order scan that hands out its decodes.
module cand_expand (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [6:0]  ncce,
  input  logic [27:0] sizes,       // UE A1, UE A0, common A1, common A0
  input  logic [6:0]  ymod1,
  input  logic [5:0]  ymod2,
  input  logic [4:0]  ymod4,
  input  logic [3:0]  ymod8,
  input  logic        flush,

  output logic        ready,
  output logic [5:0]  total,
  output logic [9:0]  beat_limit,

  output logic        dec_valid,
  output logic [6:0]  dec_cce,
  output logic [1:0]  dec_level,
  output logic        dec_space,
  output logic [6:0]  dec_k,
  input  logic        dec_take
);

  localparam int LOCS  = 22;
  localparam int DECS  = 2 * LOCS;

  typedef enum logic [2:0] {
    P_IDLE,
    P_EXPAND,
    P_MASK,
    P_COUNT,
    P_SCAN
  } phase_t;

  phase_t phase;

  // CARRIER COPY
  logic [6:0] q1;
  logic [5:0] q2;
  logic [4:0] q4;
  logic [3:0] q8;
  logic [6:0] common_a0;
  logic [6:0] common_a1;
  logic [6:0] ue_a0;
  logic [6:0] ue_a1;

  logic [6:0] ncce_q;

  assign q1 = ncce_q;
  assign q2 = ncce_q[6:1];
  assign q4 = ncce_q[6:2];
  assign q8 = ncce_q[6:3];

  // LOCATION GENERATION
  // UE locations step (Y mod Q + m) mod Q with a wrapping counter, one m a cycle.
  logic [2:0] step;
  logic [6:0] index1;
  logic [5:0] index2;
  logic [4:0] index4;
  logic [3:0] index8;
  logic [6:0] ue1_cce [6];
  logic [6:0] ue2_cce [6];
  logic [6:0] ue4_cce [2];
  logic [6:0] ue8_cce [2];

  always_ff @(posedge clk) begin
    if (start) begin
      ncce_q    <= ncce;
      common_a0 <= sizes[6:0];
      common_a1 <= sizes[13:7];
      ue_a0     <= sizes[20:14];
      ue_a1     <= sizes[27:21];
      index1    <= ymod1;
      index2    <= ymod2;
      index4    <= ymod4;
      index8    <= ymod8;
    end else if (phase == P_EXPAND) begin
      index1 <= (index1 + 7'd1 == q1) ? 7'd0 : index1 + 7'd1;
      index2 <= (index2 + 6'd1 == q2) ? 6'd0 : index2 + 6'd1;
      index4 <= (index4 + 5'd1 == q4) ? 5'd0 : index4 + 5'd1;
      index8 <= (index8 + 4'd1 == q8) ? 4'd0 : index8 + 4'd1;
      for (int m = 0; m < 5; m++) begin
        ue1_cce[m] <= ue1_cce[m+1];
        ue2_cce[m] <= ue2_cce[m+1];
      end
      ue1_cce[5] <= index1;
      ue2_cce[5] <= {index2, 1'b0};
      if (step < 3'd2) begin
        ue4_cce[0] <= ue4_cce[1];
        ue8_cce[0] <= ue8_cce[1];
        ue4_cce[1] <= {index4, 2'b00};
        ue8_cce[1] <= {index8, 3'b000};
      end
    end
  end

  // LOCATION TABLE
  // Locations 0-3 common L4, 4-5 common L8, 6-11 UE L1, 12-17 UE L2, 18-19 UE L4, 20-21 UE L8.
  logic [6:0] loc_cce   [LOCS];
  logic [1:0] loc_level [LOCS];
  logic       loc_space [LOCS];
  logic       loc_mon   [LOCS];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      loc_cce[m]   = 7'(4 * m);
      loc_level[m] = 2'd2;
      loc_space[m] = 1'b0;
      loc_mon[m]   = (5'(m) < q4);
    end
    for (int m = 0; m < 2; m++) begin
      loc_cce[4+m]   = 7'(8 * m);
      loc_level[4+m] = 2'd3;
      loc_space[4+m] = 1'b0;
      loc_mon[4+m]   = (4'(m) < q8);
    end
    for (int m = 0; m < 6; m++) begin
      loc_cce[6+m]    = ue1_cce[m];
      loc_level[6+m]  = 2'd0;
      loc_space[6+m]  = 1'b1;
      loc_mon[6+m]    = (7'(m) < q1);
      loc_cce[12+m]   = ue2_cce[m];
      loc_level[12+m] = 2'd1;
      loc_space[12+m] = 1'b1;
      loc_mon[12+m]   = (6'(m) < q2);
    end
    for (int m = 0; m < 2; m++) begin
      loc_cce[18+m]   = ue4_cce[m];
      loc_level[18+m] = 2'd2;
      loc_space[18+m] = 1'b1;
      loc_mon[18+m]   = (5'(m) < q4);
      loc_cce[20+m]   = ue8_cce[m];
      loc_level[20+m] = 2'd3;
      loc_space[20+m] = 1'b1;
      loc_mon[20+m]   = (4'(m) < q8);
    end
  end

  // REPEAT RULES
  // Locations m >= Q repeat m - Q, and a UE L4 or L8 location below CCE 16 is a common one.
  logic            common_same;
  logic            ue_same;
  logic [1:0]      ue_in_common;
  logic [DECS-1:0] mask;

  assign common_same     = (common_a0 == common_a1);
  assign ue_same         = (ue_a0 == ue_a1);
  assign ue_in_common[0] = (ue_a0 == common_a0) | (ue_a0 == common_a1);
  assign ue_in_common[1] = (ue_a1 == common_a0) | (ue_a1 == common_a1);

  always_comb begin
    for (int i = 0; i < LOCS; i++) begin
      for (int s = 0; s < 2; s++) begin
        mask[2*i+s] = loc_mon[i];
        if (s == 1) begin
          if (loc_space[i] ? ue_same : common_same) begin
            mask[2*i+s] = 1'b0;
          end
        end
        if ((i >= 18) & (loc_cce[i] < 7'd16) & ue_in_common[s]) begin
          mask[2*i+s] = 1'b0;
        end
      end
    end
  end

  // SCAN
  // The locations at one CCE move from pending into the current set in one cycle, and the
  // current set gives up its lowest location per issue. Every location of the set starts at
  // scan_cce, so only the level, the space and the size are picked.
  logic [DECS-1:0] pending;
  logic [DECS-1:0] current;
  logic [6:0]      scan_cce;
  logic [6:0]      probe_cce;
  logic [DECS-1:0] at_probe;
  logic [DECS-1:0] below;
  logic [DECS-1:0] first;

  always_comb begin
    for (int i = 0; i < LOCS; i++) begin
      at_probe[2*i]   = (loc_cce[i] == probe_cce);
      at_probe[2*i+1] = (loc_cce[i] == probe_cce);
    end
  end

  // lowest set bit by a prefix OR
  always_comb begin
    below = {current[DECS-2:0], 1'b0};
    for (int d = 1; d < DECS; d = 2 * d) begin
      below = below | (below << d);
    end
    first = current & ~below;
  end

  // The four decoded sizes (K = A + 16) are kept with the carrier.
  logic [6:0] k_common [2];
  logic [6:0] k_ue     [2];
  logic [DECS-1:0] level_bit0;
  logic [DECS-1:0] level_bit1;
  logic [DECS-1:0] space_ue;
  logic [DECS-1:0] size_one;

  always_comb begin
    for (int i = 0; i < LOCS; i++) begin
      for (int s = 0; s < 2; s++) begin
        level_bit0[2*i+s] = loc_level[i][0];
        level_bit1[2*i+s] = loc_level[i][1];
        space_ue[2*i+s]   = loc_space[i];
        size_one[2*i+s]   = (s == 1);
      end
    end
  end

  logic [3:0] pick_group;
  logic [6:0] pick_k;

  assign pick_group[0] = |(first & ~space_ue & ~size_one);
  assign pick_group[1] = |(first & ~space_ue & size_one);
  assign pick_group[2] = |(first & space_ue & ~size_one);
  assign pick_group[3] = |(first & space_ue & size_one);
  assign pick_k        = ({7{pick_group[0]}} & k_common[0]) | ({7{pick_group[1]}} & k_common[1])
                       | ({7{pick_group[2]}} & k_ue[0]) | ({7{pick_group[3]}} & k_ue[1]);

  always_ff @(posedge clk) begin
    if (start) begin
      k_common[0] <= sizes[6:0] + 7'd16;
      k_common[1] <= sizes[13:7] + 7'd16;
      k_ue[0]     <= sizes[20:14] + 7'd16;
      k_ue[1]     <= sizes[27:21] + 7'd16;
    end
  end

  // POPULATION COUNT
  // Four counts of eleven locations in the count phase, and their sum a cycle later.
  localparam int GROUP = DECS / 4;

  logic [3:0] group_count [4];
  logic [3:0] group_count_q [4];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_count[g] = '0;
      for (int i = 0; i < GROUP; i++) begin
        group_count[g] = group_count[g] + 4'(pending[g*GROUP+i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == P_COUNT) begin
      group_count_q <= group_count;
    end
    total <= 6'(group_count_q[0]) + 6'(group_count_q[1]) + 6'(group_count_q[2]) + 6'(group_count_q[3]);
  end

  // PHASES
  always_ff @(posedge clk) begin
    if (!rst_n | flush) begin
      phase     <= P_IDLE;
      step      <= '0;
      pending   <= '0;
      current   <= '0;
      scan_cce  <= '0;
      probe_cce <= '0;
      dec_valid <= 1'b0;
    end else begin
      if (dec_take) begin
        dec_valid <= 1'b0;
      end
      case (phase)
        P_IDLE: begin
          if (start) begin
            phase <= P_EXPAND;
            step  <= '0;
          end
        end
        P_EXPAND: begin
          step <= step + 3'd1;
          if (step == 3'd5) begin
            phase <= P_MASK;
          end
        end
        P_MASK: begin
          pending <= mask;
          phase   <= P_COUNT;
        end
        P_COUNT: begin
          scan_cce  <= '0;
          probe_cce <= '0;
          phase     <= P_SCAN;
        end
        default: begin
          if (current != '0) begin
            if (!dec_valid) begin
              current   <= current & ~first;
              dec_valid <= 1'b1;
              dec_cce   <= scan_cce;
              dec_level <= {|(first & level_bit1), |(first & level_bit0)};
              dec_space <= |(first & space_ue);
              dec_k     <= pick_k;
            end
          end else if (pending != '0) begin
            current   <= pending & at_probe;
            pending   <= pending & ~at_probe;
            scan_cce  <= probe_cce;
            probe_cce <= probe_cce + 7'd1;
          end
        end
      endcase
    end
  end

  // BEAT LIMIT
  // The next beat may leave only if it is below the first beat of every decode not yet issued.
  // The lowest CCE only grows during the scan, so taking it a cycle late is safe.
  logic [6:0]  lowest_cce;
  logic [10:0] nine_cce;

  always_ff @(posedge clk) begin
    if (!rst_n | flush | (phase != P_SCAN)) begin
      lowest_cce <= '0;
      beat_limit <= '0;
    end else begin
      lowest_cce <= dec_valid ? dec_cce : (((current != '0) | (pending != '0)) ? scan_cce : 7'd127);
      beat_limit <= nine_cce[10:1];
    end
  end

  assign nine_cce = {1'b0, lowest_cce, 3'b000} + {4'd0, lowest_cce};

  assign ready = (phase == P_SCAN);

endmodule
