// CRC check of a decoded candidate against the enabled RNTIs, and its record.
module crc_check
  import pdcch_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [6:0]       start_k,
  input  logic [17:0]      start_meta,    // {slot, carrier, cce, level, space}
  output logic             idle,

  // decoded bits, c(K-1) first
  input  logic             bit_valid,
  input  logic             bit_value,
  input  logic             bit_last,

  input  logic [127:0]     rnti,          // RNTI i in [16i+15:16i]
  input  logic [7:0]       rnti_en,

  output logic             res_valid,
  output logic [REC_W-1:0] res_data,
  input  logic             res_ready,
  output logic             delivered      // record taken, engine free again
);

  localparam logic [15:0] POLY = 16'h1021;

  typedef enum logic [1:0] {
    IDLE,
    COLLECT,
    COMPARE,
    DELIVER
  } phase_t;

  phase_t      phase;
  logic [6:0]  size;
  logic [17:0] meta;
  logic [6:0]  count;
  logic [15:0] parity;
  logic [63:0] payload;
  logic [15:0] remainder;
  logic [15:0] weight;
  logic [7:0]  match;

  // SEQUENCE
  assign res_valid = phase == DELIVER;
  assign delivered = res_valid & res_ready;
  assign idle      = phase == IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE:    phase <= start ? COLLECT : IDLE;
        COLLECT: phase <= (bit_valid & bit_last) ? COMPARE : COLLECT;
        COMPARE: phase <= DELIVER;
        default: phase <= delivered ? IDLE : DELIVER;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start & idle) begin
      size <= start_k - 7'd16;
      meta <= start_meta;
    end
  end

  // BIT COLLECTION
  // The bits arrive last first, so each payload bit adds x^(16+d) mod G, d
  // being its distance from the end of the payload, instead of running the
  // usual shift register.
  always_ff @(posedge clk) begin
    if (start & idle) begin
      count     <= 7'd0;
      payload   <= 64'd0;
      remainder <= 16'd0;
      weight    <= POLY;
    end else if (bit_valid & (phase == COLLECT)) begin
      count <= count + 7'd1;
      if (count < 7'd16) begin
        parity <= {bit_value, parity[15:1]};
      end else begin
        payload <= {bit_value, payload[63:1]};
        weight  <= {weight[14:0], 1'b0} ^ (weight[15] ? POLY : 16'd0);
        if (bit_value) begin
          remainder <= remainder ^ weight;
        end
      end
    end
  end

  // RNTI COMPARE
  always_ff @(posedge clk) begin
    if (phase == COMPARE) begin
      for (int i = 0; i < 8; i++) begin
        match[i] <= rnti_en[i] & ((remainder ^ parity) == rnti[16 * i +: 16]);
      end
    end
  end

  // RECORD
  // The record is held in the collection registers until it is taken.
  logic [2:0] rnti_index;

  always_comb begin
    rnti_index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (match[i]) begin
        rnti_index = 3'(i);
      end
    end
  end

  always_comb begin
    res_data                      = '0;
    res_data[REC_KIND +: 2]       = (match != 8'd0) ? REC_HIT : REC_NOHIT;
    res_data[REC_SLOT +: 3]       = meta[17:15];
    res_data[REC_CARRIER +: 5]    = meta[14:10];
    res_data[REC_CCE +: 7]        = meta[9:3];
    res_data[REC_LEVEL +: 2]      = meta[2:1];
    res_data[REC_SPACE]           = meta[0];
    res_data[REC_SIZE +: 7]       = size;
    if (match != 8'd0) begin
      res_data[REC_RNTI_IDX +: 3] = rnti_index;
      res_data[REC_PAYLOAD +: 64] = payload;
    end
  end

endmodule
