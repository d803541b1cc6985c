// Decode-clock registers: STATUS, ERR_CARRIER, RNTIs and access to the carrier table.
module reg_bank (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cmd_valid,
  input  logic [11:0] cmd_addr,
  input  logic [31:0] cmd_wdata,
  input  logic        cmd_write,
  input  logic        cmd_refuse,
  output logic        cmd_done,
  output logic [31:0] cmd_rdata,

  output logic        table_start,
  output logic        table_write,
  output logic [1:0]  table_field,
  output logic [4:0]  table_entry,
  output logic [31:0] table_wdata,
  input  logic        table_done,
  input  logic [31:0] table_rdata,

  output logic        cfg_valid,
  output logic [3:0]  cfg_addr,
  output logic [15:0] cfg_data,

  input  logic        err_valid,
  input  logic [4:0]  err_carrier,
  input  logic        mbist_running,
  input  logic        mbist_done,
  input  logic        mbist_fail,
  output logic [1:0]  error_flags
);

  logic        carrier_error;
  logic        apb_error;
  logic [4:0]  err_index;
  logic        err_index_valid;
  logic [7:0]  rnti_en;
  logic [15:0] rnti [8];

  // DECODE
  logic       is_status;
  logic       is_err;
  logic       is_rnti_en;
  logic       is_rnti;
  logic       is_table;
  logic [2:0] rnti_index;

  assign is_status  = (cmd_addr == 12'h008);
  assign is_err     = (cmd_addr == 12'h00C);
  assign is_rnti_en = (cmd_addr == 12'h010);
  assign is_rnti    = (cmd_addr[11:5] == 7'h01);
  assign is_table   = (cmd_addr[11:8] == 4'h1) | (cmd_addr[11:8] == 4'h2);
  assign rnti_index = cmd_addr[4:2];

  assign table_write = cmd_write;
  assign table_field = cmd_addr[3:2];
  assign table_entry = cmd_addr[8:4] - 5'd16;
  assign table_wdata = cmd_wdata;

  // ACCESS
  logic table_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carrier_error   <= 1'b0;
      apb_error       <= 1'b0;
      err_index       <= '0;
      err_index_valid <= 1'b0;
      rnti_en         <= '0;
      cmd_done        <= 1'b0;
      cmd_rdata       <= '0;
      table_start     <= 1'b0;
      table_pending   <= 1'b0;
      cfg_valid       <= 1'b0;
      cfg_addr        <= '0;
      cfg_data        <= '0;
    end else begin
      cmd_done    <= 1'b0;
      table_start <= 1'b0;
      cfg_valid   <= 1'b0;

      if (cmd_valid) begin
        if (cmd_refuse) begin
          apb_error <= 1'b1;
          cmd_done  <= 1'b1;
          cmd_rdata <= '0;
        end else if (is_table) begin
          table_start   <= 1'b1;
          table_pending <= 1'b1;
        end else begin
          cmd_done  <= 1'b1;
          cmd_rdata <= '0;
          if (is_status) begin
            cmd_rdata <= {21'd0, mbist_fail, mbist_done, mbist_running, 6'd0, apb_error, carrier_error};
            if (cmd_write & cmd_wdata[0]) begin
              carrier_error <= 1'b0;
            end
            if (cmd_write & cmd_wdata[1]) begin
              apb_error <= 1'b0;
            end
          end
          if (is_err) begin
            cmd_rdata <= {23'd0, err_index_valid, 3'd0, err_index};
          end
          if (is_rnti_en) begin
            cmd_rdata <= {24'd0, rnti_en};
            if (cmd_write) begin
              rnti_en   <= cmd_wdata[7:0];
              cfg_valid <= 1'b1;
              cfg_addr  <= 4'd8;
              cfg_data  <= {8'd0, cmd_wdata[7:0]};
            end
          end
          if (is_rnti) begin
            cmd_rdata <= {16'd0, rnti[rnti_index]};
            if (cmd_write) begin
              cfg_valid <= 1'b1;
              cfg_addr  <= {1'b0, rnti_index};
              cfg_data  <= cmd_wdata[15:0];
            end
          end
        end
      end

      if (table_pending & table_done) begin
        table_pending <= 1'b0;
        cmd_done      <= 1'b1;
        cmd_rdata     <= table_rdata;
      end

      // A carrier error in the same cycle as a clearing write stays set.
      if (err_valid) begin
        carrier_error   <= 1'b1;
        err_index       <= err_carrier;
        err_index_valid <= 1'b1;
      end
    end
  end

  // RNTI COPIES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        rnti[i] <= '0;
      end
    end else if (cmd_valid & !cmd_refuse & cmd_write & is_rnti) begin
      rnti[rnti_index] <= cmd_wdata[15:0];
    end
  end

  assign error_flags = {apb_error, carrier_error};

endmodule
