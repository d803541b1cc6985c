// Busy masks of the 16 engines and 64 halves, partition choice and descriptor issue.
module issue_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        enable,
  input  logic        dec_valid,
  input  logic [6:0]  dec_cce,
  input  logic [1:0]  dec_level,
  input  logic        dec_space,
  input  logic [6:0]  dec_k,
  input  logic [2:0]  slot,
  input  logic [4:0]  carrier,
  output logic        dec_take,

  output logic [7:0]  ds_valid,
  output logic [28:0] ds_data,

  input  logic [15:0] engine_release,
  input  logic [63:0] half_release,
  output logic        idle
);

  import pdcch_pkg::*;

  logic [15:0]     engine_busy;
  logic [1:0]      engine_buffer [16];
  logic [63:0]     half_busy;

  // PARTITION CHOICE
  // One engine writes a buffer at a time, so a buffer with an engine still on it is skipped.
  // An empty buffer is preferred so that both arrays of a partition find full halves in
  // different buffers.
  logic [PARTS-1:0] cand_ok;
  logic [3:0]       cand_load   [PARTS];
  logic             cand_engine [PARTS];
  logic [1:0]       cand_buffer [PARTS];
  logic             cand_half   [PARTS];

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      logic [3:0] locked;
      logic [3:0] empty;
      logic [3:0] open;
      logic [7:0] halves;
      logic       found;

      halves = half_busy[8*p +: 8];
      for (int b = 0; b < 4; b++) begin
        locked[b] = (engine_busy[2*p] & (engine_buffer[2*p] == 2'(b)))
                  | (engine_busy[2*p+1] & (engine_buffer[2*p+1] == 2'(b)));
        empty[b]  = !locked[b] & !halves[2*b] & !halves[2*b+1];
        open[b]   = !locked[b] & !(halves[2*b] & halves[2*b+1]);
      end

      cand_buffer[p] = '0;
      found          = 1'b0;
      for (int b = 3; b >= 0; b--) begin
        if (open[b]) begin
          cand_buffer[p] = 2'(b);
          found          = 1'b1;
        end
      end
      for (int b = 3; b >= 0; b--) begin
        if (empty[b]) begin
          cand_buffer[p] = 2'(b);
        end
      end
      cand_half[p]   = halves[2*cand_buffer[p]];
      cand_engine[p] = engine_busy[2*p];
      cand_ok[p]     = found & !(engine_busy[2*p] & engine_busy[2*p+1]);

      cand_load[p] = '0;
      for (int h = 0; h < 8; h++) begin
        cand_load[p] = cand_load[p] + 4'(halves[h]);
      end
    end
  end

  // Choice registered every cycle; it is stale for one cycle after an issue.
  logic [PARTS-1:0] choice_ok;
  logic [3:0]       choice_load   [PARTS];
  logic             choice_engine [PARTS];
  logic [1:0]       choice_buffer [PARTS];
  logic             choice_half   [PARTS];
  logic             choice_fresh;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      choice_load[p]   <= cand_load[p];
      choice_engine[p] <= cand_engine[p];
      choice_buffer[p] <= cand_buffer[p];
      choice_half[p]   <= cand_half[p];
    end
  end

  // LEAST-LOADED PARTITION
  logic [PARTS-1:0] winner;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      winner[p] = choice_ok[p];
      for (int q = 0; q < PARTS; q++) begin
        if (q != p) begin
          if (choice_ok[q]) begin
            if (q < p) begin
              if (!(choice_load[p] < choice_load[q])) begin
                winner[p] = 1'b0;
              end
            end else begin
              if (choice_load[q] < choice_load[p]) begin
                winner[p] = 1'b0;
              end
            end
          end
        end
      end
    end
  end

  logic issue;

  assign issue    = enable & dec_valid & choice_fresh & (winner != '0);
  assign dec_take = issue;

  // DESCRIPTOR
  logic       win_engine;
  logic [1:0] win_buffer;
  logic       win_half;

  always_comb begin
    win_engine = 1'b0;
    win_buffer = '0;
    win_half   = 1'b0;
    for (int p = 0; p < PARTS; p++) begin
      if (winner[p]) begin
        win_engine = win_engine | choice_engine[p];
        win_buffer = win_buffer | choice_buffer[p];
        win_half   = win_half | choice_half[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ds_valid <= '0;
    end else begin
      ds_valid <= issue ? winner : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      ds_data[DS_ENGINE]       <= win_engine;
      ds_data[DS_BUFFER +: 2]  <= win_buffer;
      ds_data[DS_HALF]         <= win_half;
      ds_data[DS_SLOT +: 3]    <= slot;
      ds_data[DS_CARRIER +: 5] <= carrier;
      ds_data[DS_CCE +: 7]     <= dec_cce;
      ds_data[DS_LEVEL +: 2]   <= dec_level;
      ds_data[DS_K +: 7]       <= dec_k;
      ds_data[DS_SPACE]        <= dec_space;
    end
  end

  // BUSY MASKS
  // Set at issue and cleared by the release pulses, never by a level from the partition.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_busy  <= '0;
      half_busy    <= '0;
      choice_ok    <= '0;
      choice_fresh <= 1'b0;
    end else begin
      choice_ok    <= cand_ok;
      choice_fresh <= !issue;
      for (int p = 0; p < PARTS; p++) begin
        for (int e = 0; e < 2; e++) begin
          if (engine_release[2*p+e]) begin
            engine_busy[2*p+e] <= 1'b0;
          end
          if (issue & winner[p] & (win_engine == 1'(e))) begin
            engine_busy[2*p+e] <= 1'b1;
          end
        end
        for (int h = 0; h < 8; h++) begin
          if (half_release[8*p+h]) begin
            half_busy[8*p+h] <= 1'b0;
          end
          if (issue & winner[p] & ({win_buffer, win_half} == 3'(h))) begin
            half_busy[8*p+h] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      for (int e = 0; e < 2; e++) begin
        if (issue & winner[p] & (win_engine == 1'(e))) begin
          engine_buffer[2*p+e] <= win_buffer;
        end
      end
    end
  end

  assign idle = (engine_busy == '0) & (half_busy == '0);

endmodule
