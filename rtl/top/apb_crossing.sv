// Request and acknowledge crossing between the APB slave on pclk and the clk registers.
module apb_crossing (
  // pclk side
  input  logic        pclk,
  input  logic        req,
  input  logic [11:0] req_addr,
  input  logic [31:0] req_wdata,
  input  logic        req_write,
  input  logic        req_refuse,
  output logic        ack_p,
  output logic        active_p,
  output logic [31:0] rdata_p,
  output logic        clk_ready_p,
  output logic [1:0]  error_flags_p,

  // clk side
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  error_flags,
  output logic        cmd_valid,
  output logic [11:0] cmd_addr,
  output logic [31:0] cmd_wdata,
  output logic        cmd_write,
  output logic        cmd_refuse,
  input  logic        cmd_done,
  input  logic [31:0] cmd_rdata
);

  logic        req_c;
  logic        req_low_seen;       // since the reset
  logic        busy;
  logic        ack;
  logic        active;
  logic        clk_ready;
  logic [31:0] rdata_hold;

  // CLK SIDE
  sync_2ff #(.WIDTH(1)) u_req_sync (
    .clk(clk),
    .d  (req),
    .q  (req_c)
  );

  // Four-phase handshake: a request dropped by presetn before it was seen is never performed. After
  // a reset, a request is taken only once req has been seen low, because one that stands from before
  // or during the reset ends on the pclk side with PSLVERR and must have no effect.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_low_seen <= 1'b0;
      busy         <= 1'b0;
      ack          <= 1'b0;
      active       <= 1'b0;
      cmd_valid    <= 1'b0;
      clk_ready    <= 1'b0;
    end else begin
      clk_ready <= 1'b1;
      cmd_valid <= 1'b0;
      if (!req_c) begin
        req_low_seen <= 1'b1;
      end
      if (!busy & !ack & req_c & req_low_seen) begin
        busy      <= 1'b1;
        cmd_valid <= 1'b1;
        active    <= 1'b1;
      end
      if (busy & cmd_done) begin
        busy <= 1'b0;
        ack  <= 1'b1;
      end
      if (ack & !req_c) begin
        ack    <= 1'b0;
        active <= 1'b0;
      end
    end
  end

  // Fields are stable while req is high and are copied once it has been synchronized.
  always_ff @(posedge clk) begin
    if (!busy & !ack & req_c & req_low_seen) begin
      cmd_addr   <= req_addr;
      cmd_wdata  <= req_wdata;
      cmd_write  <= req_write;
      cmd_refuse <= req_refuse;
    end
    if (busy & cmd_done) begin
      rdata_hold <= cmd_rdata;
    end
  end

  // PCLK SIDE
  sync_2ff #(.WIDTH(5)) u_back_sync (
    .clk(pclk),
    .d  ({error_flags, clk_ready, active, ack}),
    .q  ({error_flags_p, clk_ready_p, active_p, ack_p})
  );

  assign rdata_p = rdata_hold;

endmodule
