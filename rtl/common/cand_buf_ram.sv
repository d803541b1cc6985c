// Candidate buffer memory: one 64x64 register file behind its MBIST collar.
module cand_buf_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,

  input  logic        bist_en,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic        bist_down,
  input  logic        bist_inv,
  input  logic [6:0]  bist_index,
  input  logic [2:0]  bist_bg,
  input  logic        bist_clear,
  output logic        bist_fail,
  output logic [6:0]  bist_fail_addr,
  output logic        bist_fail_new
);

  logic        mem_wen;
  logic [5:0]  mem_waddr;
  logic [63:0] mem_wdata;
  logic        mem_ren;
  logic [5:0]  mem_raddr;

  mbist_collar #(
    .DEPTH  (64),
    .ADDR_W (6)
  ) u_collar (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .wr_en          (wr_en),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .rd_en          (rd_en),
    .rd_addr        (rd_addr),
    .mem_wen        (mem_wen),
    .mem_waddr      (mem_waddr),
    .mem_wdata      (mem_wdata),
    .mem_ren        (mem_ren),
    .mem_raddr      (mem_raddr),
    .mem_rdata      (rd_data),
    .bist_en        (bist_en),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_down      (bist_down),
    .bist_inv       (bist_inv),
    .bist_index     (bist_index),
    .bist_bg        (bist_bg),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr),
    .bist_fail_new  (bist_fail_new)
  );

  // PORT CLOCK GATES
  // Each port of the register file is clocked only in the cycles in which the collar uses it: the
  // gate's enable is the port's own enable pin, so every edge that the macro acts on still arrives,
  // and an idle port's clock pin draws no energy. test_mode opens both gates in scan shift and
  // capture. The enables are decoded from registers (the engines' and the MBIST broadcast's).
  logic        read_clk;
  logic        write_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (mem_ren),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (mem_wen),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (mem_ren),
    .raddr_in  (mem_raddr),
    .rdata_out (rd_data),
    .wclk      (write_clk),
    .wen_in    (mem_wen),
    .waddr_in  (mem_waddr),
    .wdata_in  (mem_wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
