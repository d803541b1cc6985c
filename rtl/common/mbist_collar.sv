// MBIST collar: port muxes, background data and read compare for one macro.
module mbist_collar #(
  parameter int DEPTH  = 128,
  parameter int ADDR_W = 7
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // mission ports
  input  logic              wr_en,
  input  logic [ADDR_W-1:0] wr_addr,
  input  logic [63:0]       wr_data,
  input  logic              rd_en,
  input  logic [ADDR_W-1:0] rd_addr,

  // macro ports
  output logic              mem_wen,
  output logic [ADDR_W-1:0] mem_waddr,
  output logic [63:0]       mem_wdata,
  output logic              mem_ren,
  output logic [ADDR_W-1:0] mem_raddr,
  input  logic [63:0]       mem_rdata,

  // march broadcast
  input  logic              bist_en,
  input  logic              bist_valid,
  input  logic              bist_write,
  input  logic              bist_down,
  input  logic              bist_inv,
  input  logic [6:0]        bist_index,
  input  logic [2:0]        bist_bg,
  input  logic              bist_clear,
  output logic              bist_fail,
  output logic [6:0]        bist_fail_addr,
  output logic              bist_fail_new
);

  function automatic logic [63:0] background(input logic [2:0] bg, input logic inv);
    logic [63:0] word;
    case (bg)
      3'd1:    word = 64'h5555_5555_5555_5555;
      3'd2:    word = 64'h3333_3333_3333_3333;
      3'd3:    word = 64'h0F0F_0F0F_0F0F_0F0F;
      3'd4:    word = 64'h00FF_00FF_00FF_00FF;
      3'd5:    word = 64'h0000_FFFF_0000_FFFF;
      3'd6:    word = 64'h0000_0000_FFFF_FFFF;
      default: word = 64'h0000_0000_0000_0000;
    endcase
    return inv ? ~word : word;
  endfunction

  // BROADCAST DECODE
  logic              in_range;
  logic              bist_active;
  logic [ADDR_W-1:0] bist_addr;
  logic [63:0]       pattern;

  assign in_range    = ({1'b0, bist_index} < 8'(DEPTH));
  assign bist_active = bist_en & bist_valid & in_range;
  assign bist_addr   = bist_down ? ~bist_index[ADDR_W-1:0] : bist_index[ADDR_W-1:0];

  assign pattern     = background(bist_bg, bist_inv);

  // MACRO PORT MUXES
  assign mem_wen   = bist_en ? (bist_active & bist_write) : wr_en;
  assign mem_waddr = bist_en ? bist_addr : wr_addr;
  assign mem_wdata = bist_en ? pattern : wr_data;
  assign mem_ren   = bist_en ? (bist_active & ~bist_write) : rd_en;
  assign mem_raddr = bist_en ? bist_addr : rd_addr;

  // no read of a word in the cycle it is written
  // The macro's read-during-write behaviour is not relied on: MBIST reads and writes in separate
  // cycles, and in mission mode the engines write one half while the arrays read the other.
  assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n, 8) |-> !(mem_wen && mem_ren && mem_waddr == mem_raddr));

  // READ PIPELINE
  // The read data is registered before the compare, so the macro output sees
  // only the mission load and one register in the cycle it drives.
  logic              read_issued;
  logic              read_returned;
  logic [ADDR_W-1:0] issued_addr;
  logic [ADDR_W-1:0] returned_addr;
  logic [3:0]        issued_bg;
  logic [3:0]        returned_bg;
  logic [63:0]       read_word;
  logic [63:0]       expected;
  logic              mismatch;
  logic              capture_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued   <= 1'b0;
      read_returned <= 1'b0;
    end else begin
      read_issued   <= mem_ren & bist_en;
      read_returned <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    issued_addr   <= bist_addr;
    issued_bg     <= {bist_inv, bist_bg};
    returned_addr <= issued_addr;
    returned_bg   <= issued_bg;
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_word <= mem_rdata;
  end

  // COMPARE
  assign expected = background(returned_bg[2:0], returned_bg[3]);

  assign mismatch = read_returned & (read_word != expected);

  // FAIL STATE
  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear) begin
      bist_fail      <= 1'b0;
      bist_fail_addr <= 7'd0;
      bist_fail_new  <= 1'b0;
    end else begin
      bist_fail_new <= mismatch & ~bist_fail;
      if (mismatch & ~bist_fail) begin
        bist_fail      <= 1'b1;
        bist_fail_addr <= 7'(returned_addr);
      end
    end
  end

endmodule
