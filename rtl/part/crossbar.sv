// Read crossbar between the ACS arrays and the candidate buffers, registered both ways.
module crossbar
  import pdcch_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // arrays
  input  logic [ARRAYS-1:0]                rd_en,
  input  logic [ARRAYS-1:0][1:0]           rd_buffer,
  input  logic [ARRAYS-1:0][5:0]           rd_addr,
  output logic [ARRAYS-1:0][62:0]          rd_data,

  // candidate buffers
  output logic [BUFFERS-1:0]               buffer_rd_en,
  output logic [BUFFERS-1:0][5:0]          buffer_rd_addr,
  input  logic [BUFFERS-1:0][63:0]         buffer_rd_data
);

  // ADDRESS STAGE
  // At most one array reads a buffer, so the address of buffer b is the OR of
  // the arrays' addresses that name it.
  logic [BUFFERS-1:0]      select_en;
  logic [BUFFERS-1:0][5:0] select_addr;

  always_comb begin
    select_en   = '0;
    select_addr = '0;
    for (int b = 0; b < BUFFERS; b++) begin
      for (int a = 0; a < ARRAYS; a++) begin
        if (rd_en[a] && rd_buffer[a] == 2'(b)) begin
          select_en[b]   = 1'b1;
          select_addr[b] = select_addr[b] | rd_addr[a];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_rd_en <= '0;
    end else begin
      buffer_rd_en <= select_en;
    end
  end

  always_ff @(posedge clk) begin
    buffer_rd_addr <= select_addr;
  end

  // DATA STAGE
  logic [ARRAYS-1:0][1:0] source_addr;
  logic [ARRAYS-1:0][1:0] source_read;

  always_ff @(posedge clk) begin
    for (int a = 0; a < ARRAYS; a++) begin
      source_addr[a] <= rd_buffer[a];
      source_read[a] <= source_addr[a];
      rd_data[a]     <= buffer_rd_data[source_read[a]][62:0];
    end
  end

  // one reader a buffer
  // The partition reset arrives through pipeline flops, which may start high in simulation
  // for the first few cycles, so the check also waits for rst_n to have been high eight cycles.
  for (genvar a = 0; a < ARRAYS; a++) begin : g_one_reader
    for (genvar b = a + 1; b < ARRAYS; b++) begin : g_other
      assert property (@(posedge clk) disable iff (!rst_n)
        $past(rst_n, 8) |-> !(rd_en[a] && rd_en[b] && rd_buffer[a] == rd_buffer[b]));
    end
  end

endmodule
