// Carrier table of 32 entries with the search-space hashing engine.
module carrier_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // register access
  input  logic        acc_start,
  input  logic        acc_write,
  input  logic [1:0]  acc_field,     // 0 CFG, 1 SIZE, 2 HASH
  input  logic [4:0]  acc_entry,
  input  logic [31:0] acc_wdata,
  output logic        acc_done,
  output logic [31:0] acc_rdata,

  // dispatcher read, data in the next cycle
  input  logic        rd_req,
  input  logic [4:0]  rd_entry,
  output logic        rd_entry_valid,
  output logic        rd_busy,
  output logic [6:0]  rd_ncce,
  output logic [27:0] rd_sizes,
  output logic [6:0]  rd_ymod1,
  output logic [5:0]  rd_ymod2,
  output logic [4:0]  rd_ymod4,
  output logic [3:0]  rd_ymod8
);

  localparam int          ENTRIES = 32;
  localparam logic [17:0] PRIME   = 18'd65537;

  // STORAGE
  logic [6:0]  ncce      [ENTRIES];
  logic [3:0]  subframe  [ENTRIES];
  logic [15:0] hash_rnti [ENTRIES];
  logic [27:0] sizes     [ENTRIES];
  logic [16:0] y_k       [ENTRIES];
  logic [6:0]  ymod1     [ENTRIES];
  logic [5:0]  ymod2     [ENTRIES];
  logic [4:0]  ymod4     [ENTRIES];
  logic [3:0]  ymod8     [ENTRIES];
  logic [ENTRIES-1:0] cfg_valid;
  logic [ENTRIES-1:0] size_valid;

  // HASHING ENGINE STATE
  typedef enum logic [1:0] {
    H_IDLE,
    H_MUL,
    H_MOD
  } hash_state_t;

  hash_state_t hash_state;
  logic [4:0]  hash_entry;
  logic [4:0]  hash_count;
  logic [16:0] product;
  logic [15:0] multiplier;
  logic [16:0] power;
  logic [16:0] dividend;
  logic [6:0]  q1;
  logic [5:0]  q2;
  logic [4:0]  q4;
  logic [3:0]  q8;
  logic [6:0]  rem1;
  logic [5:0]  rem2;
  logic [4:0]  rem4;
  logic [3:0]  rem8;

  // 39827^(k+1) mod 65537, so Y_k takes one modular product with the RNTI.
  function automatic logic [16:0] hash_power(input logic [3:0] k);
    case (k)
      4'd0:    return 17'd39827;
      4'd1:    return 17'd63455;
      4'd2:    return 17'd50028;
      4'd3:    return 17'd9282;
      4'd4:    return 17'd45534;
      4'd5:    return 17'd8291;
      4'd6:    return 17'd30251;
      4'd7:    return 17'd39906;
      4'd8:    return 17'd64012;
      default: return 17'd16624;
    endcase
  endfunction

  // ACCESS SEQUENCING
  logic acc_pending;
  logic acc_read_issued;
  logic cfg_write_now;
  logic size_write_now;
  logic acc_read_now;

  assign cfg_write_now  = acc_pending & acc_write & (acc_field == 2'd0) & (hash_state == H_IDLE);
  assign size_write_now = acc_pending & acc_write & (acc_field == 2'd1);
  assign acc_read_now   = acc_pending & !acc_write & !acc_read_issued & !rd_req;

  // SHARED READ PORT
  logic [4:0]  read_index;
  logic        read_for_acc;
  logic [6:0]  read_ncce;
  logic [3:0]  read_subframe;
  logic [15:0] read_rnti;
  logic [27:0] read_sizes;
  logic [16:0] read_y;
  logic        read_cfg_valid;
  logic        read_size_valid;

  assign read_index = rd_req ? rd_entry : acc_entry;

  always_ff @(posedge clk) begin
    read_ncce       <= ncce[read_index];
    read_subframe   <= subframe[read_index];
    read_rnti       <= hash_rnti[read_index];
    read_sizes      <= sizes[read_index];
    read_y          <= y_k[read_index];
    rd_ymod1        <= ymod1[read_index];
    rd_ymod2        <= ymod2[read_index];
    rd_ymod4        <= ymod4[read_index];
    rd_ymod8        <= ymod8[read_index];
    read_cfg_valid  <= cfg_valid[read_index];
    read_size_valid <= size_valid[read_index];
    rd_busy         <= (hash_state != H_IDLE) & (hash_entry == read_index);
  end

  // Unwritten fields read as zero, because the storage itself has no reset.
  assign rd_entry_valid = read_cfg_valid;
  assign rd_ncce        = read_cfg_valid ? read_ncce : 7'd0;
  assign rd_sizes       = read_size_valid ? read_sizes : 28'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_for_acc    <= 1'b0;
      acc_pending     <= 1'b0;
      acc_read_issued <= 1'b0;
      acc_done        <= 1'b0;
      acc_rdata       <= '0;
    end else begin
      read_for_acc <= acc_read_now;
      acc_done     <= 1'b0;
      if (acc_start) begin
        acc_pending     <= 1'b1;
        acc_read_issued <= 1'b0;
      end
      if (acc_read_now) begin
        acc_read_issued <= 1'b1;
      end
      if (cfg_write_now | size_write_now) begin
        acc_pending <= 1'b0;
        acc_done    <= 1'b1;
        acc_rdata   <= '0;
      end
      if (read_for_acc) begin
        acc_pending <= 1'b0;
        acc_done    <= 1'b1;
        case (acc_field)
          2'd0:    acc_rdata <= read_cfg_valid ? {read_rnti, 4'd0, read_subframe, 1'b0, read_ncce} : 32'd0;
          2'd1:    acc_rdata <= read_size_valid ? {1'b0, read_sizes[27:21], 1'b0, read_sizes[20:14],
                                                   1'b0, read_sizes[13:7], 1'b0, read_sizes[6:0]} : 32'd0;
          default: acc_rdata <= {13'd0, rd_busy, read_cfg_valid, read_cfg_valid ? read_y : 17'd0};
        endcase
      end
    end
  end

  // ENTRY WRITES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid  <= '0;
      size_valid <= '0;
    end else begin
      if (cfg_write_now) begin
        cfg_valid[acc_entry] <= 1'b1;
      end
      if (size_write_now) begin
        size_valid[acc_entry] <= 1'b1;
      end
    end
  end

  // Each field group of an entry has its own clock gate, which replaces a hold mux on every
  // one of the table's flops.
  logic hash_write_now;

  assign hash_write_now = (hash_state == H_MOD) & (hash_count == 5'd0);

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic cfg_clk;
    logic size_clk;
    logic hash_clk;

    clock_gate u_cfg_gate (
      .clk        (clk),
      .enable     (cfg_write_now & (acc_entry == 5'(e))),
      .test_enable(scan_en),
      .gated_clk  (cfg_clk)
    );

    clock_gate u_size_gate (
      .clk        (clk),
      .enable     (size_write_now & (acc_entry == 5'(e))),
      .test_enable(scan_en),
      .gated_clk  (size_clk)
    );

    clock_gate u_hash_gate (
      .clk        (clk),
      .enable     (hash_write_now & (hash_entry == 5'(e))),
      .test_enable(scan_en),
      .gated_clk  (hash_clk)
    );

    logic [6:0]  entry_ncce;
    logic [3:0]  entry_subframe;
    logic [15:0] entry_rnti;
    logic [27:0] entry_sizes;
    logic [16:0] entry_y;
    logic [6:0]  entry_ymod1;
    logic [5:0]  entry_ymod2;
    logic [4:0]  entry_ymod4;
    logic [3:0]  entry_ymod8;

    always_ff @(posedge cfg_clk) begin
      entry_ncce     <= acc_wdata[6:0];
      entry_subframe <= acc_wdata[11:8];
      entry_rnti     <= acc_wdata[31:16];
    end

    always_ff @(posedge size_clk) begin
      entry_sizes <= {acc_wdata[30:24], acc_wdata[22:16], acc_wdata[14:8], acc_wdata[6:0]};
    end

    always_ff @(posedge hash_clk) begin
      entry_y     <= product;
      entry_ymod1 <= rem1;
      entry_ymod2 <= rem2;
      entry_ymod4 <= rem4;
      entry_ymod8 <= rem8;
    end

    assign ncce[e]      = entry_ncce;
    assign subframe[e]  = entry_subframe;
    assign hash_rnti[e] = entry_rnti;
    assign sizes[e]     = entry_sizes;
    assign y_k[e]       = entry_y;
    assign ymod1[e]     = entry_ymod1;
    assign ymod2[e]     = entry_ymod2;
    assign ymod4[e]     = entry_ymod4;
    assign ymod8[e]     = entry_ymod8;
  end

  // MODULAR PRODUCT
  // Horner over the RNTI bits, three cycles a bit: the low and the high part of the sum, then
  // its reduction. The sum stays below 3p, and as 2^16 is -1 mod p, it reduces to its low half
  // minus its top bits.
  logic [1:0]  hash_step;
  logic [16:0] addend;
  logic        sum_carry;
  logic [18:0] sum;
  logic [1:0]  sum_high;
  logic [15:0] sum_low;
  logic [2:0]  low_diff;
  logic [15:0] low_zero;
  logic [15:0] reduced;
  logic        under;
  logic [16:0] product_next;

  assign addend   = multiplier[15] ? power : 17'd0;
  assign sum_high = sum[17:16];
  assign sum_low  = sum[15:0];
  assign low_diff = {1'b0, sum_low[1:0]} - {1'b0, sum_high};

  // The borrow of the low bits runs up through the zeros above them, by a prefix AND.
  always_comb begin
    low_zero = {~sum_low[14:0], 1'b1};
    low_zero[1:0] = 2'b11;
    low_zero[2] = 1'b1;
    for (int d = 1; d < 16; d = 2 * d) begin
      low_zero = low_zero & ((low_zero << d) | 16'((1 << d) - 1));
    end
  end

  always_comb begin
    reduced[1:0] = low_diff[1:0];
    for (int i = 2; i < 16; i++) begin
      reduced[i] = sum_low[i] ^ (low_diff[2] & low_zero[i]);
    end
    under = low_diff[2] & (sum_low[15:2] == 14'd0);
    if (under) begin
      product_next = PRIME[16:0] - 17'(sum_high - sum_low[1:0]);
    end else begin
      product_next = {1'b0, reduced};
    end
  end

  // MODULO Q
  // Restoring division by N_CCE/L, one dividend bit a cycle for the four levels together.
  logic [8:0] trial1;
  logic [7:0] trial2;
  logic [6:0] trial4;
  logic [5:0] trial8;

  assign trial1 = {1'b0, rem1, dividend[16]} - {2'b00, q1};
  assign trial2 = {1'b0, rem2, dividend[16]} - {2'b00, q2};
  assign trial4 = {1'b0, rem4, dividend[16]} - {2'b00, q4};
  assign trial8 = {1'b0, rem8, dividend[16]} - {2'b00, q8};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_state <= H_IDLE;
      hash_entry <= '0;
      hash_count <= '0;
    end else begin
      case (hash_state)
        H_IDLE: begin
          if (cfg_write_now) begin
            hash_state <= H_MUL;
            hash_entry <= acc_entry;
            hash_count <= 5'd15;
          end
        end
        H_MUL: begin
          if (hash_step == 2'd2) begin
            hash_count <= hash_count - 5'd1;
            if (hash_count == 5'd0) begin
              hash_state <= H_MOD;
              hash_count <= 5'd17;
            end
          end
        end
        default: begin
          hash_count <= hash_count - 5'd1;
          if (hash_count == 5'd0) begin
            hash_state <= H_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (hash_state)
      H_IDLE: begin
        hash_step  <= '0;
        product    <= '0;
        multiplier <= acc_wdata[31:16];
        power      <= hash_power(acc_wdata[11:8]);
        q1         <= acc_wdata[6:0];
        q2         <= acc_wdata[6:1];
        q4         <= acc_wdata[6:2];
        q8         <= acc_wdata[6:3];
      end
      H_MUL: begin
        case (hash_step)
          2'd0: begin
            hash_step             <= 2'd1;
            {sum_carry, sum[9:0]} <= {1'b0, product[8:0], 1'b0} + {1'b0, addend[9:0]};
          end
          2'd1: begin
            hash_step  <= 2'd2;
            sum[18:10] <= {1'b0, product[16:9]} + {2'b00, addend[16:10]} + 9'(sum_carry);
          end
          default: begin
            hash_step  <= 2'd0;
            product    <= product_next;
            multiplier <= {multiplier[14:0], 1'b0};
            dividend   <= product_next;
          end
        endcase
        rem1 <= '0;
        rem2 <= '0;
        rem4 <= '0;
        rem8 <= '0;
      end
      default: begin
        if (hash_count != 5'd0) begin
          dividend <= {dividend[15:0], 1'b0};
          rem1     <= trial1[8] ? {rem1[5:0], dividend[16]} : trial1[6:0];
          rem2     <= trial2[7] ? {rem2[4:0], dividend[16]} : trial2[5:0];
          rem4     <= trial4[6] ? {rem4[3:0], dividend[16]} : trial4[4:0];
          rem8     <= trial8[5] ? {rem8[2:0], dividend[16]} : trial8[3:0];
        end
      end
    endcase
  end

endmodule
