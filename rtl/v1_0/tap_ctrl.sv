// IEEE 1149.1 TAP with IDCODE, BYPASS and the MBIST data registers.
module tap_ctrl (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // MBIST crossing, tck side
  output logic        ctrl_selected,
  output logic        prog_selected,
  output logic        ctrl_toggle,
  output logic [2:0]  ctrl_data,
  output logic        prog_toggle,
  output logic [17:0] prog_data,
  input  logic        status_req,      // from clk, not synchronized
  input  logic [16:0] status_held,     // stable while status_req is unchanged
  output logic        status_ack
);

  localparam logic [31:0] IDCODE_VALUE = 32'h0D0C_C0C1;
  localparam logic [3:0]  IR_IDCODE    = 4'h1;
  localparam logic [3:0]  IR_CTRL      = 4'h8;
  localparam logic [3:0]  IR_PROG      = 4'h9;
  localparam logic [3:0]  IR_STATUS    = 4'hA;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  // STATE MACHINE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  // Only the instruction and its decodes take trst_n. The shift stage is loaded at Capture-IR
  // before it is read, so it has no reset and can be a scan flop.
  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir            <= IR_IDCODE;
      ctrl_selected <= 1'b0;
      prog_selected <= 1'b0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: begin
          ir            <= IR_IDCODE;
          ctrl_selected <= 1'b0;
          prog_selected <= 1'b0;
        end
        UPDATE_IR: begin
          ir            <= ir_shift;
          ctrl_selected <= (ir_shift == IR_CTRL);
          prog_selected <= (ir_shift == IR_PROG);
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge tck) begin
    case (state)
      CAPTURE_IR: begin
        ir_shift <= 4'b0001;
      end
      SHIFT_IR: begin
        ir_shift <= {tdi, ir_shift[3:1]};
      end
      default: begin
      end
    endcase
  end

  // DATA REGISTERS
  // One shift register serves every instruction, with tdi entering at the register's length.
  logic [31:0] dr_shift;
  logic [5:0]  dr_length;
  logic [16:0] status_tck;
  logic        status_loaded;

  always_comb begin
    case (ir)
      IR_IDCODE: dr_length = 6'd32;
      IR_CTRL:   dr_length = 6'd3;
      IR_PROG:   dr_length = 6'd18;
      IR_STATUS: dr_length = 6'd24;
      default:   dr_length = 6'd1;
    endcase
  end

  // The data registers have no reset, because Capture-DR loads them before they are shifted.
  always_ff @(posedge tck) begin
    case (state)
      CAPTURE_DR: begin
        case (ir)
          IR_IDCODE: dr_shift <= IDCODE_VALUE;
          IR_STATUS: dr_shift <= {15'd0, status_loaded ? status_tck : 17'd0};
          default:   dr_shift <= '0;
        endcase
      end
      SHIFT_DR: begin
        for (int i = 0; i < 32; i++) begin
          if (6'(i) == dr_length - 6'd1) begin
            dr_shift[i] <= tdi;
          end else if (i < 31) begin
            dr_shift[i] <= dr_shift[i+1];
          end else begin
            dr_shift[i] <= 1'b0;
          end
        end
      end
      default: begin
      end
    endcase
  end

  // UPDATE
  // The MBIST registers load on the falling edge in Update-DR, so a command starts its
  // crossing half a tck cycle before the state machine moves on.
  // The toggles take trst_n and the data beside them do not, since the clk side reads the data
  // only after a toggle.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ctrl_toggle <= 1'b0;
      prog_toggle <= 1'b0;
    end else if (state == UPDATE_DR) begin
      if (ir == IR_CTRL) begin
        ctrl_toggle <= !ctrl_toggle;
      end
      if (ir == IR_PROG) begin
        prog_toggle <= !prog_toggle;
      end
    end
  end

  always_ff @(negedge tck) begin
    if ((state == UPDATE_DR) & (ir == IR_CTRL)) begin
      ctrl_data <= dr_shift[2:0];
    end
    if ((state == UPDATE_DR) & (ir == IR_PROG)) begin
      prog_data <= dr_shift[17:0];
    end
  end

  // STATUS CROSSING
  logic status_req_sync;

  sync_2ff #(.WIDTH(1)) u_status_sync (
    .clk(tck),
    .d  (status_req),
    .q  (status_req_sync)
  );

  // The held status has no reset. A flag on trst_n says whether it was taken since the reset,
  // and MBIST_STATUS captures zero until then.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_ack    <= 1'b0;
      status_loaded <= 1'b0;
    end else if (status_req_sync != status_ack) begin
      status_ack    <= status_req_sync;
      status_loaded <= 1'b1;
    end
  end

  always_ff @(posedge tck) begin
    if (status_req_sync != status_ack) begin
      status_tck <= status_held;
    end
  end

  // TDO
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
