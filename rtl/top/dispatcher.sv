// Soft-bit input, carrier framing and decode dispatch to the partitions.
module dispatcher (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // soft-bit stream
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic [5:0]   s_axis_tuser,
  output logic         tready,

  // carrier table
  output logic         table_rd_req,
  output logic [4:0]   table_rd_entry,
  input  logic         table_entry_valid,
  input  logic         table_busy,
  input  logic [6:0]   table_ncce,
  input  logic [27:0]  table_sizes,
  input  logic [6:0]   table_ymod1,
  input  logic [5:0]   table_ymod2,
  input  logic [4:0]   table_ymod4,
  input  logic [3:0]   table_ymod8,

  // partition buses
  output logic         sb_valid,
  output logic         sb_first,
  output logic         sb_abort,
  output logic [127:0] sb_data,
  output logic [7:0]   ds_valid,
  output logic [28:0]  ds_data,
  input  logic [15:0]  engine_release,
  input  logic [63:0]  half_release,

  // completion bookkeeping
  output logic         close_valid,
  output logic [2:0]   close_slot,
  output logic [4:0]   close_carrier,
  output logic         close_error,
  output logic [5:0]   close_total,
  output logic [5:0]   close_issued,
  input  logic         slot_free_valid,
  input  logic [2:0]   slot_free_index,
  output logic         err_valid,
  output logic [4:0]   err_carrier,

  // MBIST
  input  logic         mbist_start,
  input  logic         mbist_hold,
  output logic         idle
);

  typedef enum logic [2:0] {
    HUNT,
    READ,
    CHECK,
    EXPAND,
    STREAM
  } state_t;

  state_t state;

  // INPUT FIFO
  // Two entries let tready come from a flop at full rate. The port writes the entry under the
  // write pointer whenever tready is high, so the clock gates and the data see no stream input
  // and only the valid bits, the pointer and tready decode tvalid, tlast and the start bit.
  logic [127:0] entry_data [2];
  logic         entry_last [2];
  logic [5:0]   entry_user [2];
  logic [1:0]   entry_valid;
  logic [1:0]   entry_keep;
  logic         write_ptr;
  logic         read_ptr;
  logic         push;
  logic         pop;
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_last;
  logic [5:0]   head_user;
  logic         carrier_open;

  assign push       = s_axis_tvalid & tready;
  assign head_valid = |entry_valid;
  assign head_data  = read_ptr ? entry_data[1] : entry_data[0];
  assign head_last  = read_ptr ? entry_last[1] : entry_last[0];
  assign head_user  = read_ptr ? entry_user[1] : entry_user[0];

  assign entry_keep[0] = entry_valid[0] & !(pop & !read_ptr);
  assign entry_keep[1] = entry_valid[1] & !(pop & read_ptr);

  // tready falls after a tlast and while a first beat is held. An MBIST start closes the port in
  // the cycle it is accepted between carriers, and after the tlast of a carrier that has already
  // started there. tready is a register, so it takes the start before the hold is up: no first beat
  // is accepted once the start is.
  logic ready_held;
  logic ready_push;

  assign ready_held = !(entry_keep[0] & entry_keep[1])
                    & !((entry_keep[0] & entry_user[0][5]) | (entry_keep[1] & entry_user[1][5]))
                    & !((mbist_start | mbist_hold) & !carrier_open);
  assign ready_push = s_axis_tlast | s_axis_tuser[5] | entry_keep[0] | entry_keep[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid  <= '0;
      write_ptr    <= 1'b0;
      read_ptr     <= 1'b0;
      carrier_open <= 1'b0;
      tready       <= 1'b0;
    end else begin
      entry_valid[0] <= entry_keep[0] | (push & !write_ptr);
      entry_valid[1] <= entry_keep[1] | (push & write_ptr);
      write_ptr      <= write_ptr ^ push;
      read_ptr       <= read_ptr ^ pop;
      if (push) begin
        carrier_open <= (carrier_open | s_axis_tuser[5]) & !s_axis_tlast;
      end
      tready <= ready_held & !(push & ready_push);
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (tready & (write_ptr == 1'(e))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    logic [127:0] data;
    logic         last;
    logic [5:0]   user;

    always_ff @(posedge entry_clk) begin
      data <= s_axis_tdata;
      last <= s_axis_tlast;
      user <= s_axis_tuser;
    end

    assign entry_data[e] = data;
    assign entry_last[e] = last;
    assign entry_user[e] = user;
  end

  // ENTRY COPY
  // A carrier takes its entry when its first beat is accepted, not when the beat leaves the input
  // register, so a later write changes only later carriers. Only one first beat is held at a time.
  // The sizes are taken by the first read. An entry that is being hashed is read again every cycle,
  // and its CFG part is taken from the first read after the hashing, before a CFG write that waits
  // for the engine can land.
  logic        first_push;
  logic [4:0]  copy_entry;
  logic        copy_read;          // table outputs hold the copy's read
  logic        copy_sizes_taken;
  logic        copy_ready;
  logic        copy_valid;
  logic [6:0]  copy_ncce;
  logic [27:0] copy_sizes;
  logic [6:0]  copy_ymod1;
  logic [5:0]  copy_ymod2;
  logic [4:0]  copy_ymod4;
  logic [3:0]  copy_ymod8;

  assign first_push = push & s_axis_tuser[5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_rd_req     <= 1'b0;
      copy_read        <= 1'b0;
      copy_sizes_taken <= 1'b0;
      copy_ready       <= 1'b0;
    end else begin
      copy_read <= table_rd_req;
      if (first_push) begin
        table_rd_req     <= 1'b1;
        copy_sizes_taken <= 1'b0;
        copy_ready       <= 1'b0;
      end else if (copy_read) begin
        copy_sizes_taken <= 1'b1;
        if (!table_busy) begin
          table_rd_req <= 1'b0;
          copy_ready   <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_push) begin
      copy_entry <= s_axis_tuser[4:0];
    end else if (copy_read) begin
      if (!copy_sizes_taken) begin
        copy_sizes <= table_sizes;
      end
      if (!table_busy & !copy_ready) begin
        copy_valid <= table_entry_valid;
        copy_ncce  <= table_ncce;
        copy_ymod1 <= table_ymod1;
        copy_ymod2 <= table_ymod2;
        copy_ymod4 <= table_ymod4;
        copy_ymod8 <= table_ymod8;
      end
    end
  end

  // CARRIER STATE
  logic [4:0] carrier;
  logic [2:0] slot;
  logic [2:0] alloc_slot;
  logic [7:0] slot_busy;
  logic [8:0] beat_index;
  logic [8:0] last_beat;
  logic [5:0] issued;
  logic       close_pending;
  logic       close_error_q;
  logic       close_empty;
  logic       abort_pending;

  // EXPANSION AND ISSUE
  logic        expand_start;
  logic        expand_flush;
  logic        expand_ready;
  logic [5:0]  expand_total;
  logic [9:0]  beat_limit;
  logic        dec_valid;
  logic [6:0]  dec_cce;
  logic [1:0]  dec_level;
  logic        dec_space;
  logic [6:0]  dec_k;
  logic        dec_take;
  logic        issue_idle;

  cand_expand u_expand (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (expand_start),
    .ncce      (copy_ncce),
    .sizes     (copy_sizes),
    .ymod1     (copy_ymod1),
    .ymod2     (copy_ymod2),
    .ymod4     (copy_ymod4),
    .ymod8     (copy_ymod8),
    .flush     (expand_flush),
    .ready     (expand_ready),
    .total     (expand_total),
    .beat_limit(beat_limit),
    .dec_valid (dec_valid),
    .dec_cce   (dec_cce),
    .dec_level (dec_level),
    .dec_space (dec_space),
    .dec_k     (dec_k),
    .dec_take  (dec_take)
  );

  issue_ctrl u_issue (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (state == STREAM),
    .dec_valid     (dec_valid),
    .dec_cce       (dec_cce),
    .dec_level     (dec_level),
    .dec_space     (dec_space),
    .dec_k         (dec_k),
    .slot          (slot),
    .carrier       (carrier),
    .dec_take      (dec_take),
    .ds_valid      (ds_valid),
    .ds_data       (ds_data),
    .engine_release(engine_release),
    .half_release  (half_release),
    .idle          (issue_idle)
  );

  // FRAMING
  logic start_bit_inside;
  logic beat_go;
  logic at_last;
  logic ends_normal;
  logic ends_early;
  logic ends_late;

  assign start_bit_inside = head_user[5] & (beat_index != 9'd0);
  assign beat_go          = (state == STREAM) & head_valid & !start_bit_inside
                          & ({1'b0, beat_index} < beat_limit);
  assign at_last          = (beat_index == last_beat);
  assign ends_normal      = beat_go & head_last & at_last;
  assign ends_early       = (beat_go & head_last & !at_last)
                          | ((state == STREAM) & head_valid & start_bit_inside);
  assign ends_late        = beat_go & !head_last & at_last;

  assign expand_start = (state == CHECK) & copy_ready & copy_valid;

  // The flush of the expansion is registered to keep the framing compares off its wide reset.
  // In the cycle between, the dispatcher has left STREAM, so no decode is taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expand_flush <= 1'b0;
    end else begin
      expand_flush <= ends_normal | ends_early | ends_late;
    end
  end

  always_comb begin
    pop = 1'b0;
    case (state)
      HUNT:    pop = head_valid & !head_user[5];
      CHECK:   pop = copy_ready & !copy_valid;
      STREAM:  pop = beat_go;
      default: pop = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= HUNT;
      carrier       <= '0;
      slot          <= '0;
      alloc_slot    <= '0;
      slot_busy     <= '0;
      beat_index    <= '0;
      last_beat     <= '0;
      issued        <= '0;
      close_pending <= 1'b0;
      close_error_q <= 1'b0;
      close_empty   <= 1'b0;
      abort_pending <= 1'b0;
      sb_abort      <= 1'b0;
      err_valid     <= 1'b0;
    end else begin
      close_pending <= 1'b0;
      err_valid     <= 1'b0;
      abort_pending <= 1'b0;
      sb_abort      <= abort_pending;

      if (dec_take) begin
        issued <= issued + 6'd1;
      end
      if (slot_free_valid) begin
        slot_busy[slot_free_index] <= 1'b0;
      end

      case (state)
        // A first beat in the input register has been accepted, so its carrier starts even under an
        // MBIST hold, and the March waits for its end.
        HUNT: begin
          if (head_valid & head_user[5] & !slot_busy[alloc_slot]) begin
            carrier <= head_user[4:0];
            state   <= READ;
          end
        end
        READ: begin
          state <= CHECK;
        end
        CHECK: begin
          if (copy_ready) begin
            slot                  <= alloc_slot;
            slot_busy[alloc_slot] <= 1'b1;
            alloc_slot            <= alloc_slot + 3'd1;
            issued                <= '0;
            beat_index            <= '0;
            last_beat             <= 9'(((10'(copy_ncce) * 10'd9 + 10'd1) >> 1) - 10'd1);
            if (copy_valid) begin
              state <= EXPAND;
            end else begin
              // An unwritten entry closes at once with no decodes.
              close_pending <= 1'b1;
              close_error_q <= 1'b1;
              close_empty   <= 1'b1;
              err_valid     <= 1'b1;
              state         <= HUNT;
            end
          end
        end
        EXPAND: begin
          close_empty <= 1'b0;
          if (expand_ready) begin
            state <= STREAM;
          end
        end
        default: begin
          if (beat_go) begin
            beat_index <= beat_index + 9'd1;
          end
          if (ends_normal | ends_early | ends_late) begin
            close_pending <= 1'b1;
            close_error_q <= !ends_normal;
            err_valid     <= !ends_normal;
            abort_pending <= ends_early;
            state         <= HUNT;
          end
        end
      endcase
    end
  end

  assign table_rd_entry = copy_entry;
  assign err_carrier    = carrier;

  // The close goes out one cycle after the end, so it counts an issue made in the last cycle.
  assign close_valid   = close_pending;
  assign close_slot    = slot;
  assign close_carrier = carrier;
  assign close_error   = close_error_q;
  assign close_total   = close_empty ? 6'd0 : expand_total;
  assign close_issued  = issued;

  // BROADCAST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_valid <= 1'b0;
      sb_first <= 1'b0;
    end else begin
      sb_valid <= beat_go;
      sb_first <= beat_go & (beat_index == 9'd0);
    end
  end

  logic data_clk;

  clock_gate u_data_gate (
    .clk        (clk),
    .enable     (beat_go),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    sb_data <= head_data;
  end

  // Idle only with the port closed and no carrier open at it, so that the March never begins
  // between a carrier's first beat and its last.
  assign idle = (state == HUNT) & !head_valid & !carrier_open & !tready & (slot_busy == '0) & issue_idle;

endmodule
