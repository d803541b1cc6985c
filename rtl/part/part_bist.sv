// MBIST broadcast register of the partition and its first failing macro.
module part_bist
  import pdcch_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // broadcast from the port
  input  logic                     bist_en,
  input  logic                     bist_valid,
  input  logic                     bist_write,
  input  logic                     bist_down,
  input  logic                     bist_inv,
  input  logic [BIST_IDX_W-1:0]    bist_index,
  input  logic [BIST_BG_W-1:0]     bist_bg,
  input  logic                     bist_clear,

  // to the collars
  output logic                     collar_en,
  output logic                     collar_valid,
  output logic                     collar_write,
  output logic                     collar_down,
  output logic                     collar_inv,
  output logic [BIST_IDX_W-1:0]    collar_index,
  output logic [BIST_BG_W-1:0]     collar_bg,
  output logic                     collar_clear,

  // from the collars, by macro index
  input  logic [MACROS-1:0]        collar_fail_new,
  input  logic [MACROS-1:0][6:0]   collar_fail_addr,

  output logic                     fail,
  output logic [2:0]               fail_macro,
  output logic [6:0]               fail_addr
);

  // BROADCAST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collar_en    <= 1'b0;
      collar_valid <= 1'b0;
      collar_clear <= 1'b0;
    end else begin
      collar_en    <= bist_en;
      collar_valid <= bist_valid;
      collar_clear <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    collar_write <= bist_write;
    collar_down  <= bist_down;
    collar_inv   <= bist_inv;
    collar_index <= bist_index;
    collar_bg    <= bist_bg;
  end

  // FIRST FAIL
  // Collars flag a new fail in the cycle that sets their own sticky flag, so
  // the lowest macro flagging in the first such cycle is the one to keep.
  logic [2:0] first_macro;
  logic [6:0] first_addr;

  always_comb begin
    first_macro = '0;
    first_addr  = '0;
    for (int m = MACROS - 1; m >= 0; m--) begin
      if (collar_fail_new[m]) begin
        first_macro = 3'(m);
        first_addr  = collar_fail_addr[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || collar_clear) begin
      fail       <= 1'b0;
      fail_macro <= '0;
      fail_addr  <= '0;
    end else if (!fail && collar_fail_new != '0) begin
      fail       <= 1'b1;
      fail_macro <= first_macro;
      fail_addr  <= first_addr;
    end
  end

endmodule
