// MBIST controller: March sequencing over the backgrounds and the first-fail report.
module mbist_ctrl (
  input  logic            clk,
  input  logic            rst_n,

  // commands, already in the clk domain
  input  logic            cmd_valid,
  input  logic            cmd_start,
  input  logic            cmd_abort,
  input  logic            cmd_use_program,
  input  logic            ctrl_selected,
  input  logic            prog_valid,
  input  logic [17:0]     prog_word,

  // decoder
  input  logic            decoder_idle,
  output logic            hold_start,
  output logic            hold,

  // broadcast
  output logic            bist_en,
  output logic            bist_valid,
  output logic            bist_write,
  output logic            bist_down,
  output logic            bist_inv,
  output logic [6:0]      bist_index,
  output logic [2:0]      bist_bg,
  output logic            bist_clear,

  // partition reports, partition p delayed by (p mod 4) + 1 cycles on the spine
  input  logic [7:0]      part_fail,
  input  logic [7:0][2:0] part_fail_macro,
  input  logic [7:0][6:0] part_fail_addr,

  // status
  output logic            running,
  output logic            done,
  output logic            fail,
  output logic            aborted,
  output logic            no_program,
  output logic [2:0]      fail_part,
  output logic [2:0]      fail_macro,
  output logic [6:0]      fail_addr
);

  localparam int ELEMENTS   = 12;
  localparam int SETTLE     = 24;
  localparam int DRAIN      = 48;

  typedef enum logic [2:0] {
    M_IDLE,
    M_WAIT,
    M_SETTLE,
    M_RUN,
    M_DRAIN
  } state_t;

  state_t state;

  // PROGRAM
  // Element word: [13] last, [12] down, [11:0] four operations of {valid, write, inverse}.
  logic [13:0] program_word [ELEMENTS];
  logic        use_program;

  function automatic logic [13:0] march_c_minus(input logic [3:0] element);
    case (element)
      4'd0:    return {1'b0, 1'b0, 6'd0, 3'b000, 3'b110};
      4'd1:    return {1'b0, 1'b0, 6'd0, 3'b111, 3'b100};
      4'd2:    return {1'b0, 1'b0, 6'd0, 3'b110, 3'b101};
      4'd3:    return {1'b0, 1'b1, 6'd0, 3'b111, 3'b100};
      4'd4:    return {1'b0, 1'b1, 6'd0, 3'b110, 3'b101};
      default: return {1'b1, 1'b0, 6'd0, 3'b000, 3'b100};
    endcase
  endfunction

  logic prog_take;
  logic prog_loaded;

  assign prog_take = prog_valid & (state == M_IDLE) & (prog_word[17:14] < 4'(ELEMENTS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < ELEMENTS; e++) begin
        program_word[e] <= '0;
      end
    end else if (prog_take) begin
      program_word[prog_word[17:14]] <= prog_word[13:0];
    end
  end

  // A start with the program bit runs only once a program word has been taken since rst_n. Without
  // one it is refused: the controller stays idle and reports done, fail and no_program, so that a
  // tester that skipped the load reads a failure, not a pass.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prog_loaded <= 1'b0;
    end else if (prog_take) begin
      prog_loaded <= 1'b1;
    end
  end

  // SEQUENCE
  logic [3:0]  element;
  logic [1:0]  op;
  logic [6:0]  index;
  logic [2:0]  background;
  logic [5:0]  timer;
  logic [13:0] element_word;
  logic        element_last;
  logic [3:0]  next_element;
  logic [13:0] next_word;

  function automatic logic [1:0] first_valid(input logic [13:0] word);
    logic [1:0] first;
    first = 2'd0;
    for (int j = 3; j >= 0; j--) begin
      if (word[3*j+2]) begin
        first = 2'(j);
      end
    end
    return first;
  endfunction

  // ELEMENT WORDS
  // The words of the current and the following element are held in registers, so a step to the
  // next element reads no program mux. The one after that is looked up on the step.
  logic [13:0] word_succ;
  logic [13:0] word_zero;
  logic [13:0] word_one;
  logic [3:0]  lookup_element;
  logic [13:0] lookup_word;

  assign word_zero      = use_program ? program_word[0] : march_c_minus(4'd0);
  assign word_one       = use_program ? program_word[1] : march_c_minus(4'd1);
  assign lookup_element = element_last ? 4'd1 : element + 4'd2;

  always_comb begin
    lookup_word = march_c_minus(lookup_element);
    if (use_program) begin
      lookup_word = '0;
      for (int e = 0; e < ELEMENTS; e++) begin
        if (lookup_element == 4'(e)) begin
          lookup_word = program_word[e];
        end
      end
    end
  end

  assign element_last = element_word[13] | (element == 4'(ELEMENTS - 1));
  assign next_element = element_last ? 4'd0 : element + 4'd1;
  assign next_word    = element_last ? word_zero : word_succ;

  // The operation register always points at a valid operation of a non-empty element.
  logic       any_op;
  logic       more_ops;
  logic [1:0] next_op;

  always_comb begin
    any_op   = (element_word[11] | element_word[8] | element_word[5] | element_word[2]);
    more_ops = 1'b0;
    next_op  = op;
    for (int j = 3; j >= 0; j--) begin
      if (element_word[3*j+2] & (2'(j) > op)) begin
        more_ops = 1'b1;
        next_op  = 2'(j);
      end
    end
  end

  logic abort_now;
  logic op_now;
  logic step_element;
  logic start_cmd;
  logic refuse;

  assign start_cmd = (state == M_IDLE) & cmd_valid & cmd_start & !cmd_abort & ctrl_selected;
  assign refuse    = cmd_use_program & !prog_loaded;

  // The hold rises at the next edge; the dispatcher closes its port from the same edge.
  assign hold_start = start_cmd & !refuse;

  assign step_element = (state == M_RUN) & !(any_op & more_ops) & !(any_op & (index != 7'd127));

  always_ff @(posedge clk) begin
    if (state != M_RUN) begin
      element_word <= word_zero;
      word_succ    <= word_one;
    end else if (step_element) begin
      element_word <= next_word;
      word_succ    <= lookup_word;
    end
  end

  assign abort_now = (state != M_IDLE) & ((cmd_valid & cmd_abort) | !ctrl_selected);
  assign op_now    = (state == M_RUN) & any_op;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= M_IDLE;
      use_program <= 1'b0;
      element     <= '0;
      op          <= '0;
      index       <= '0;
      background  <= '0;
      timer       <= '0;
      hold        <= 1'b0;
      bist_en     <= 1'b0;
      bist_clear  <= 1'b0;
      running     <= 1'b0;
      done        <= 1'b0;
      aborted     <= 1'b0;
      no_program  <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      if (abort_now) begin
        state   <= M_IDLE;
        hold    <= 1'b0;
        bist_en <= 1'b0;
        running <= 1'b0;
        aborted <= 1'b1;
      end else begin
        case (state)
          M_IDLE: begin
            if (cmd_valid & cmd_start & !cmd_abort & ctrl_selected) begin
              use_program <= cmd_use_program;
              element     <= '0;
              aborted     <= 1'b0;
              no_program  <= refuse;
              if (refuse) begin
                done <= 1'b1;
              end else begin
                state   <= M_WAIT;
                hold    <= 1'b1;
                running <= 1'b1;
                done    <= 1'b0;
              end
            end
          end
          M_WAIT: begin
            if (decoder_idle) begin
              state      <= M_SETTLE;
              bist_en    <= 1'b1;
              bist_clear <= 1'b1;
              timer      <= 6'(SETTLE);
            end
          end
          M_SETTLE: begin
            timer <= timer - 6'd1;
            if (timer == 6'd0) begin
              state      <= M_RUN;
              index      <= '0;
              background <= '0;
              op         <= first_valid(element_word);
            end
          end
          M_RUN: begin
            if (any_op & more_ops) begin
              op <= next_op;
            end else if (any_op & (index != 7'd127)) begin
              index <= index + 7'd1;
              op    <= first_valid(element_word);
            end else begin
              index <= '0;
              op    <= first_valid(next_word);
              if (!element_last) begin
                element <= next_element;
              end else begin
                element <= '0;
                if (background != 3'd6) begin
                  background <= background + 3'd1;
                end else begin
                  state <= M_DRAIN;
                  timer <= 6'(DRAIN);
                end
              end
            end
          end
          M_DRAIN: begin
            timer <= timer - 6'd1;
            if (timer == 6'd0) begin
              state   <= M_IDLE;
              bist_en <= 1'b0;
              hold    <= 1'b0;
              running <= 1'b0;
              done    <= 1'b1;
            end
          end
          default: begin
            state <= M_IDLE;
          end
        endcase
      end
    end
  end

  // BROADCAST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_valid <= 1'b0;
      bist_write <= 1'b0;
      bist_down  <= 1'b0;
      bist_inv   <= 1'b0;
      bist_index <= '0;
      bist_bg    <= '0;
    end else begin
      bist_valid <= op_now & !abort_now;
      bist_write <= element_word[3*op+1];
      bist_inv   <= element_word[3*op];
      bist_down  <= element_word[12];
      bist_index <= index;
      bist_bg    <= background;
    end
  end

  // FAIL REPORT
  // The nearer pairs' flags are delayed to the far pair's round trip, so the first flag seen
  // belongs to the earliest failing operation.
  logic [7:0] fail_aligned;
  logic [5:0] delay_pair0 [2];
  logic [3:0] delay_pair1 [2];
  logic [1:0] delay_pair2 [2];

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      delay_pair0[h] <= {delay_pair0[h][4:0], part_fail[4*h]};
      delay_pair1[h] <= {delay_pair1[h][2:0], part_fail[4*h+1]};
      delay_pair2[h] <= {delay_pair2[h][0], part_fail[4*h+2]};
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      fail_aligned[4*h]   = delay_pair0[h][5];
      fail_aligned[4*h+1] = delay_pair1[h][3];
      fail_aligned[4*h+2] = delay_pair2[h][1];
      fail_aligned[4*h+3] = part_fail[4*h+3];
    end
  end

  logic       collecting;
  logic [2:0] first_part;

  assign collecting = (state == M_RUN) | (state == M_DRAIN);

  always_comb begin
    first_part = '0;
    for (int p = 7; p >= 0; p--) begin
      if (fail_aligned[p]) begin
        first_part = 3'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail       <= 1'b0;
      fail_part  <= '0;
      fail_macro <= '0;
      fail_addr  <= '0;
    end else begin
      if (start_cmd) begin
        fail       <= refuse;
        fail_part  <= '0;
        fail_macro <= '0;
        fail_addr  <= '0;
      end else if (collecting & !fail & (fail_aligned != '0)) begin
        fail       <= 1'b1;
        fail_part  <= first_part;
        fail_macro <= part_fail_macro[first_part];
        fail_addr  <= part_fail_addr[first_part];
      end
    end
  end

endmodule
