// APB3 slave holding ID and CTRL, checking accesses and raising requests to the clk registers.
module apb_slave (
  input  logic        pclk,
  input  logic        preset_n,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  output logic        req,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic        req_write,
  output logic        req_refuse,
  input  logic        ack,
  input  logic        active,
  input  logic [31:0] ack_rdata,
  input  logic        clk_ready,
  input  logic [1:0]  error_flags
);

  localparam logic [31:0] ID_VALUE = 32'h5044_4301;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RESP
  } state_t;

  state_t state;
  logic   irq_enable;

  // ADDRESS DECODE
  logic is_id;
  logic is_ctrl;
  logic is_status;
  logic is_err;
  logic is_rnti_en;
  logic is_rnti;
  logic is_table;
  logic is_cfg;
  logic is_size;
  logic is_hash;
  logic is_clk_reg;
  logic is_defined;
  logic is_read_only;

  assign is_id      = (apb_paddr == 12'h000);
  assign is_ctrl    = (apb_paddr == 12'h004);
  assign is_status  = (apb_paddr == 12'h008);
  assign is_err     = (apb_paddr == 12'h00C);
  assign is_rnti_en = (apb_paddr == 12'h010);
  assign is_rnti    = (apb_paddr[11:5] == 7'h01) & (apb_paddr[1:0] == 2'b00);
  assign is_table   = (apb_paddr[11:8] == 4'h1) | (apb_paddr[11:8] == 4'h2);
  assign is_cfg     = is_table & (apb_paddr[3:0] == 4'h0);
  assign is_size    = is_table & (apb_paddr[3:0] == 4'h4);
  assign is_hash    = is_table & (apb_paddr[3:0] == 4'h8);

  assign is_clk_reg   = is_status | is_err | is_rnti_en | is_rnti | is_cfg | is_size | is_hash;
  assign is_defined   = is_id | is_ctrl | is_clk_reg;
  assign is_read_only = is_id | is_err | is_hash;

  // VALUE CHECKS
  logic cfg_bad;
  logic size_bad;
  logic refuse;

  function automatic logic size_out_of_range(input logic [6:0] size);
    return (size < 7'd8) | (size > 7'd64);
  endfunction

  assign cfg_bad = (apb_pwdata[6:0] == 7'd0)
                 | (apb_pwdata[6:0] > 7'd88)
                 | (apb_pwdata[11:8] > 4'd9)
                 | (apb_pwdata[31:16] == 16'd0);

  assign size_bad = size_out_of_range(apb_pwdata[6:0])
                  | size_out_of_range(apb_pwdata[14:8])
                  | size_out_of_range(apb_pwdata[22:16])
                  | size_out_of_range(apb_pwdata[30:24]);

  assign refuse = apb_pwrite & ((is_cfg & cfg_bad) | (is_size & size_bad));

  // TRANSFER
  logic access;

  assign access = apb_psel & apb_penable & (state == IDLE) & !apb_pready;

  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      state       <= IDLE;
      req         <= 1'b0;
      irq_enable  <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready <= 1'b0;
      case (state)
        IDLE: begin
          if (access) begin
            if (!is_defined | (apb_pwrite & is_read_only)) begin
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_prdata  <= '0;
              state       <= RESP;
            end else if (is_id) begin
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b0;
              apb_prdata  <= ID_VALUE;
              state       <= RESP;
            end else if (is_ctrl) begin
              if (apb_pwrite) begin
                irq_enable <= apb_pwdata[0];
              end
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b0;
              apb_prdata  <= {31'd0, irq_enable};
              state       <= RESP;
            end else if (!clk_ready) begin
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_prdata  <= '0;
              state       <= RESP;
            end else if (!active) begin
              req   <= 1'b1;
              state <= WAIT;
            end
          end
        end
        WAIT: begin
          if (!clk_ready) begin
            req         <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
            state       <= RESP;
          end else if (ack) begin
            req         <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= req_refuse;
            apb_prdata  <= req_write ? 32'd0 : ack_rdata;
            state       <= RESP;
          end
        end
        default: begin
          apb_pslverr <= 1'b0;
          apb_prdata  <= '0;
          state       <= IDLE;
        end
      endcase
    end
  end

  // REQUEST FIELDS
  // Held without reset, so a request already seen by the clk side keeps its fields across presetn.
  always_ff @(posedge pclk) begin
    if (access & (state == IDLE) & !active) begin
      req_addr   <= apb_paddr;
      req_wdata  <= apb_pwdata;
      req_write  <= apb_pwrite;
      req_refuse <= refuse;
    end
  end

  // INTERRUPT
  always_ff @(posedge pclk) begin
    if (!preset_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_enable & (error_flags[0] | error_flags[1]);
    end
  end

endmodule
