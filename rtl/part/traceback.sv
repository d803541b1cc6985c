// Traceback over one survivor memory, addresses 127 down to 0, one step a cycle.
module traceback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [5:0]  start_state,
  input  logic        start_memory,
  input  logic [6:0]  start_k,
  output logic        busy,

  // survivor reads
  output logic [1:0]  rd_en,
  output logic [6:0]  rd_addr,
  input  logic [63:0] rd_data_zero,
  input  logic [63:0] rd_data_one,

  // decoded bits, c(K-1) first
  output logic        bit_valid,
  output logic        bit_value,
  output logic        bit_last
);

  // READ ADDRESS COUNTER
  logic       memory;
  logic [6:0] k;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= 2'b00;
    end else if (start) begin
      rd_en <= start_memory ? 2'b10 : 2'b01;
    end else if (rd_en != 2'b00 && rd_addr == 7'd0) begin
      rd_en <= 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      rd_addr <= 7'd127;
      memory  <= start_memory;
      k       <= start_k;
    end else if (rd_en != 2'b00) begin
      rd_addr <= rd_addr - 7'd1;
    end
  end

  // STATE LOOP
  logic       data_valid;
  logic [6:0] data_addr;
  logic [5:0] state;
  logic       survivor;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= rd_en != 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    data_addr <= rd_addr;
  end

  assign survivor = memory ? rd_data_one[state] : rd_data_zero[state];

  always_ff @(posedge clk) begin
    if (start) begin
      state <= start_state;
    end else if (data_valid) begin
      state <= {state[4:0], survivor};
    end
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bit_valid <= 1'b0;
      bit_last  <= 1'b0;
    end else begin
      bit_valid <= data_valid & (data_addr < k);
      bit_last  <= data_valid & (data_addr == 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    bit_value <= state[5];
  end

  assign busy = (rd_en != 2'b00) | data_valid | bit_valid;

endmodule
