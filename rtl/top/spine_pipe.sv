// Register stages along the spine for the buses to the partitions and the pulses back.
module spine_pipe (
  input  logic                clk,

  // from the top logic
  input  logic                part_rst_n,
  input  logic                sb_valid,
  input  logic                sb_first,
  input  logic                sb_abort,
  input  logic [127:0]        sb_data,
  input  logic [7:0]          ds_valid,
  input  logic [28:0]         ds_data,
  input  logic                cfg_valid,
  input  logic [3:0]          cfg_addr,
  input  logic [15:0]         cfg_data,
  input  logic                bist_en,
  input  logic                bist_valid,
  input  logic                bist_write,
  input  logic                bist_down,
  input  logic                bist_inv,
  input  logic [6:0]          bist_index,
  input  logic [2:0]          bist_bg,
  input  logic                bist_clear,

  // to partition pair k (partitions k and k + 4)
  output logic [3:0]          pair_rst_n,
  output logic [3:0]          pair_sb_valid,
  output logic [3:0]          pair_sb_first,
  output logic [3:0]          pair_sb_abort,
  output logic [3:0][127:0]   pair_sb_data,
  output logic [7:0]          part_ds_valid,
  output logic [3:0][28:0]    pair_ds_data,
  output logic [3:0]          pair_cfg_valid,
  output logic [3:0][3:0]     pair_cfg_addr,
  output logic [3:0][15:0]    pair_cfg_data,
  output logic [3:0]          pair_bist_en,
  output logic [3:0]          pair_bist_valid,
  output logic [3:0]          pair_bist_write,
  output logic [3:0]          pair_bist_down,
  output logic [3:0]          pair_bist_inv,
  output logic [3:0][6:0]     pair_bist_index,
  output logic [3:0][2:0]     pair_bist_bg,
  output logic [3:0]          pair_bist_clear,

  // from each partition
  input  logic [7:0][1:0]     part_engine_release,
  input  logic [7:0][7:0]     part_half_release,
  input  logic [7:0]          part_bist_fail,
  input  logic [7:0][2:0]     part_bist_fail_macro,
  input  logic [7:0][6:0]     part_bist_fail_addr,

  // to the top logic, partition p delayed by (p mod 4) + 1 cycles
  output logic [15:0]         engine_release,
  output logic [63:0]         half_release,
  output logic [7:0]          bist_fail,
  output logic [7:0][2:0]     bist_fail_macro,
  output logic [7:0][6:0]     bist_fail_addr
);

  localparam int PAIRS = 4;
  localparam int RW    = 2 + 8 + 1 + 3 + 7;

  typedef struct packed {
    logic         rst_n;
    logic         sb_valid;
    logic         sb_first;
    logic         sb_abort;
    logic [127:0] sb_data;
    logic [7:0]   ds_valid;
    logic [28:0]  ds_data;
    logic         cfg_valid;
    logic [3:0]   cfg_addr;
    logic [15:0]  cfg_data;
    logic         bist_en;
    logic         bist_valid;
    logic         bist_write;
    logic         bist_down;
    logic         bist_inv;
    logic [6:0]   bist_index;
    logic [2:0]   bist_bg;
    logic         bist_clear;
  } outbound_t;

  // OUTBOUND
  // Stage k sits beside pair k. A descriptor and the beats that it counts share every stage,
  // so each partition sees them with the spacing that the dispatcher gave them.
  outbound_t stage [PAIRS];

  always_ff @(posedge clk) begin
    stage[0] <= '{rst_n: part_rst_n, sb_valid: sb_valid, sb_first: sb_first, sb_abort: sb_abort,
                  sb_data: sb_data, ds_valid: ds_valid, ds_data: ds_data,
                  cfg_valid: cfg_valid, cfg_addr: cfg_addr, cfg_data: cfg_data,
                  bist_en: bist_en, bist_valid: bist_valid, bist_write: bist_write,
                  bist_down: bist_down, bist_inv: bist_inv, bist_index: bist_index,
                  bist_bg: bist_bg, bist_clear: bist_clear};
    for (int k = 1; k < PAIRS; k++) begin
      stage[k] <= stage[k-1];
    end
  end

  always_comb begin
    for (int k = 0; k < PAIRS; k++) begin
      pair_rst_n[k]        = stage[k].rst_n;
      pair_sb_valid[k]     = stage[k].sb_valid;
      pair_sb_first[k]     = stage[k].sb_first;
      pair_sb_abort[k]     = stage[k].sb_abort;
      pair_sb_data[k]      = stage[k].sb_data;
      part_ds_valid[k]     = stage[k].ds_valid[k];
      part_ds_valid[k+4]   = stage[k].ds_valid[k+4];
      pair_ds_data[k]      = stage[k].ds_data;
      pair_cfg_valid[k]    = stage[k].cfg_valid;
      pair_cfg_addr[k]     = stage[k].cfg_addr;
      pair_cfg_data[k]     = stage[k].cfg_data;
      pair_bist_en[k]      = stage[k].bist_en;
      pair_bist_valid[k]   = stage[k].bist_valid;
      pair_bist_write[k]   = stage[k].bist_write;
      pair_bist_down[k]    = stage[k].bist_down;
      pair_bist_inv[k]     = stage[k].bist_inv;
      pair_bist_index[k]   = stage[k].bist_index;
      pair_bist_bg[k]      = stage[k].bist_bg;
      pair_bist_clear[k]   = stage[k].bist_clear;
    end
  end

  // INBOUND
  logic [RW-1:0] back [8][PAIRS];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      back[p][0] <= {part_engine_release[p], part_half_release[p], part_bist_fail[p],
                     part_bist_fail_macro[p], part_bist_fail_addr[p]};
      for (int k = 1; k < PAIRS; k++) begin
        back[p][k] <= back[p][k-1];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      {engine_release[2*p +: 2], half_release[8*p +: 8], bist_fail[p],
       bist_fail_macro[p], bist_fail_addr[p]} = back[p][p % PAIRS];
    end
  end

endmodule
