// Top level of the PDCCH blind decoder: spine logic and eight partitions.
module pdcch_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         tck,
  input  logic         trst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic [5:0]   s_axis_tuser,

  output logic [127:0] dci_data,
  output logic         dci_valid,
  input  logic         dci_ready,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [103:0] scan_in,
  output logic [103:0] scan_out
);

  localparam int PARTS = 8;

  // RESETS
  logic rst_int_n;
  logic ports_on;
  logic preset_sync_n;

  reset_ctrl u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_int_n (rst_int_n),
    .ports_on  (ports_on)
  );

  reset_sync u_preset_sync (
    .clk        (pclk),
    .rst_async_n(presetn),
    .test_mode  (test_mode),
    .rst_sync_n (preset_sync_n)
  );

  // APB
  logic        apb_req;
  logic [11:0] apb_req_addr;
  logic [31:0] apb_req_wdata;
  logic        apb_req_write;
  logic        apb_req_refuse;
  logic        apb_ack;
  logic        apb_active;
  logic [31:0] apb_ack_rdata;
  logic        clk_ready;
  logic [1:0]  error_flags_p;

  logic        cmd_valid;
  logic [11:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic        cmd_write;
  logic        cmd_refuse;
  logic        cmd_done;
  logic [31:0] cmd_rdata;
  logic [1:0]  error_flags;

  apb_slave u_apb (
    .pclk       (pclk),
    .preset_n   (preset_sync_n),
    .apb_paddr  (apb_paddr),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq        (irq),
    .req        (apb_req),
    .req_addr   (apb_req_addr),
    .req_wdata  (apb_req_wdata),
    .req_write  (apb_req_write),
    .req_refuse (apb_req_refuse),
    .ack        (apb_ack),
    .active     (apb_active),
    .ack_rdata  (apb_ack_rdata),
    .clk_ready  (clk_ready),
    .error_flags(error_flags_p)
  );

  apb_crossing u_apb_crossing (
    .pclk         (pclk),
    .req          (apb_req),
    .req_addr     (apb_req_addr),
    .req_wdata    (apb_req_wdata),
    .req_write    (apb_req_write),
    .req_refuse   (apb_req_refuse),
    .ack_p        (apb_ack),
    .active_p     (apb_active),
    .rdata_p      (apb_ack_rdata),
    .clk_ready_p  (clk_ready),
    .error_flags_p(error_flags_p),
    .clk          (clk),
    .rst_n        (rst_int_n),
    .error_flags  (error_flags),
    .cmd_valid    (cmd_valid),
    .cmd_addr     (cmd_addr),
    .cmd_wdata    (cmd_wdata),
    .cmd_write    (cmd_write),
    .cmd_refuse   (cmd_refuse),
    .cmd_done     (cmd_done),
    .cmd_rdata    (cmd_rdata)
  );

  // REGISTERS AND CARRIER TABLE
  logic        table_start;
  logic        table_write;
  logic [1:0]  table_field;
  logic [4:0]  table_entry;
  logic [31:0] table_wdata;
  logic        table_done;
  logic [31:0] table_rdata;
  logic        cfg_valid;
  logic [3:0]  cfg_addr;
  logic [15:0] cfg_data;
  logic        err_valid;
  logic [4:0]  err_carrier;
  logic        mbist_running;
  logic        mbist_done;
  logic        mbist_fail;

  reg_bank u_regs (
    .clk          (clk),
    .rst_n        (rst_int_n),
    .cmd_valid    (cmd_valid),
    .cmd_addr     (cmd_addr),
    .cmd_wdata    (cmd_wdata),
    .cmd_write    (cmd_write),
    .cmd_refuse   (cmd_refuse),
    .cmd_done     (cmd_done),
    .cmd_rdata    (cmd_rdata),
    .table_start  (table_start),
    .table_write  (table_write),
    .table_field  (table_field),
    .table_entry  (table_entry),
    .table_wdata  (table_wdata),
    .table_done   (table_done),
    .table_rdata  (table_rdata),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .err_valid    (err_valid),
    .err_carrier  (err_carrier),
    .mbist_running(mbist_running),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .error_flags  (error_flags)
  );

  logic        table_rd_req;
  logic [4:0]  table_rd_entry;
  logic        table_entry_valid;
  logic        table_busy;
  logic [6:0]  table_ncce;
  logic [27:0] table_sizes;
  logic [6:0]  table_ymod1;
  logic [5:0]  table_ymod2;
  logic [4:0]  table_ymod4;
  logic [3:0]  table_ymod8;

  carrier_table u_table (
    .clk           (clk),
    .rst_n         (rst_int_n),
    .scan_en       (scan_en),
    .acc_start     (table_start),
    .acc_write     (table_write),
    .acc_field     (table_field),
    .acc_entry     (table_entry),
    .acc_wdata     (table_wdata),
    .acc_done      (table_done),
    .acc_rdata     (table_rdata),
    .rd_req        (table_rd_req),
    .rd_entry      (table_rd_entry),
    .rd_entry_valid(table_entry_valid),
    .rd_busy       (table_busy),
    .rd_ncce       (table_ncce),
    .rd_sizes      (table_sizes),
    .rd_ymod1      (table_ymod1),
    .rd_ymod2      (table_ymod2),
    .rd_ymod4      (table_ymod4),
    .rd_ymod8      (table_ymod8)
  );

  // DISPATCHER
  logic         tready_q;
  logic         sb_valid;
  logic         sb_first;
  logic         sb_abort;
  logic [127:0] sb_data;
  logic [7:0]   ds_valid;
  logic [28:0]  ds_data;
  logic [15:0]  engine_release;
  logic [63:0]  half_release;
  logic         close_valid;
  logic [2:0]   close_slot;
  logic [4:0]   close_carrier;
  logic         close_error;
  logic [5:0]   close_total;
  logic [5:0]   close_issued;
  logic         slot_free_valid;
  logic [2:0]   slot_free_index;
  logic         mbist_hold_start;
  logic         mbist_hold;
  logic         decoder_idle;

  dispatcher u_dispatcher (
    .clk              (clk),
    .rst_n            (rst_int_n),
    .scan_en          (scan_en),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tuser     (s_axis_tuser),
    .tready           (tready_q),
    .table_rd_req     (table_rd_req),
    .table_rd_entry   (table_rd_entry),
    .table_entry_valid(table_entry_valid),
    .table_busy       (table_busy),
    .table_ncce       (table_ncce),
    .table_sizes      (table_sizes),
    .table_ymod1      (table_ymod1),
    .table_ymod2      (table_ymod2),
    .table_ymod4      (table_ymod4),
    .table_ymod8      (table_ymod8),
    .sb_valid         (sb_valid),
    .sb_first         (sb_first),
    .sb_abort         (sb_abort),
    .sb_data          (sb_data),
    .ds_valid         (ds_valid),
    .ds_data          (ds_data),
    .engine_release   (engine_release),
    .half_release     (half_release),
    .close_valid      (close_valid),
    .close_slot       (close_slot),
    .close_carrier    (close_carrier),
    .close_error      (close_error),
    .close_total      (close_total),
    .close_issued     (close_issued),
    .slot_free_valid  (slot_free_valid),
    .slot_free_index  (slot_free_index),
    .err_valid        (err_valid),
    .err_carrier      (err_carrier),
    .mbist_start      (mbist_hold_start),
    .mbist_hold       (mbist_hold),
    .idle             (decoder_idle)
  );

  // The ports fall with the rst_n pin at once, without a clock edge, and stay low until the
  // stretched reset ends. A pulse between two edges leaves the flops behind them set at the
  // first edge after it, so ports_on holds them low from that edge on.
  assign s_axis_tready = tready_q & rst_n & ports_on;

  // TAP AND MBIST
  logic        ctrl_selected_t;
  logic        prog_selected_t;
  logic        ctrl_toggle_t;
  logic [2:0]  ctrl_data_t;
  logic        prog_toggle_t;
  logic [17:0] prog_data_t;
  logic        status_req;
  logic [17:0] status_held;
  logic        status_ack_t;

  tap_ctrl u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .ctrl_selected(ctrl_selected_t),
    .prog_selected(prog_selected_t),
    .ctrl_toggle  (ctrl_toggle_t),
    .ctrl_data    (ctrl_data_t),
    .prog_toggle  (prog_toggle_t),
    .prog_data    (prog_data_t),
    .status_req   (status_req),
    .status_held  (status_held),
    .status_ack   (status_ack_t)
  );

  logic        ctrl_selected;
  logic        mbist_cmd_valid;
  logic [2:0]  mbist_cmd_data;
  logic        prog_valid;
  logic [17:0] prog_word;
  logic [17:0] mbist_status;

  mbist_crossing u_mbist_crossing (
    .clk            (clk),
    .rst_n          (rst_int_n),
    .ctrl_selected_t(ctrl_selected_t),
    .prog_selected_t(prog_selected_t),
    .ctrl_toggle_t  (ctrl_toggle_t),
    .ctrl_data_t    (ctrl_data_t),
    .prog_toggle_t  (prog_toggle_t),
    .prog_data_t    (prog_data_t),
    .status_ack_t   (status_ack_t),
    .ctrl_selected  (ctrl_selected),
    .cmd_valid      (mbist_cmd_valid),
    .cmd_data       (mbist_cmd_data),
    .prog_valid     (prog_valid),
    .prog_data      (prog_word),
    .status         (mbist_status),
    .status_req     (status_req),
    .status_held    (status_held)
  );

  logic            bist_en;
  logic            bist_valid;
  logic            bist_write;
  logic            bist_down;
  logic            bist_inv;
  logic [6:0]      bist_index;
  logic [2:0]      bist_bg;
  logic            bist_clear;
  logic [7:0]      bist_fail;
  logic [7:0][2:0] bist_fail_macro;
  logic [7:0][6:0] bist_fail_addr;
  logic            mbist_aborted;
  logic [2:0]      mbist_fail_part;
  logic [2:0]      mbist_fail_macro;
  logic [6:0]      mbist_fail_addr;
  logic            mbist_no_program;

  mbist_ctrl u_mbist (
    .clk            (clk),
    .rst_n          (rst_int_n),
    .cmd_valid      (mbist_cmd_valid),
    .cmd_start      (mbist_cmd_data[0]),
    .cmd_abort      (mbist_cmd_data[1]),
    .cmd_use_program(mbist_cmd_data[2]),
    .ctrl_selected  (ctrl_selected),
    .prog_valid     (prog_valid),
    .prog_word      (prog_word),
    .decoder_idle   (decoder_idle),
    .hold_start     (mbist_hold_start),
    .hold           (mbist_hold),
    .bist_en        (bist_en),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_down      (bist_down),
    .bist_inv       (bist_inv),
    .bist_index     (bist_index),
    .bist_bg        (bist_bg),
    .bist_clear     (bist_clear),
    .part_fail      (bist_fail),
    .part_fail_macro(bist_fail_macro),
    .part_fail_addr (bist_fail_addr),
    .running        (mbist_running),
    .done           (mbist_done),
    .fail           (mbist_fail),
    .aborted        (mbist_aborted),
    .fail_part      (mbist_fail_part),
    .fail_macro     (mbist_fail_macro),
    .fail_addr      (mbist_fail_addr),
    .no_program     (mbist_no_program)
  );

  assign mbist_status = {mbist_no_program, mbist_fail_addr, mbist_fail_macro, mbist_fail_part,
                         mbist_aborted, mbist_running, mbist_fail, mbist_done};

  // SPINE
  logic [3:0]          pair_rst_n;
  logic [3:0]          pair_sb_valid;
  logic [3:0]          pair_sb_first;
  logic [3:0]          pair_sb_abort;
  logic [3:0][127:0]   pair_sb_data;
  logic [7:0]          part_ds_valid;
  logic [3:0][28:0]    pair_ds_data;
  logic [3:0]          pair_cfg_valid;
  logic [3:0][3:0]     pair_cfg_addr;
  logic [3:0][15:0]    pair_cfg_data;
  logic [3:0]          pair_bist_en;
  logic [3:0]          pair_bist_valid;
  logic [3:0]          pair_bist_write;
  logic [3:0]          pair_bist_down;
  logic [3:0]          pair_bist_inv;
  logic [3:0][6:0]     pair_bist_index;
  logic [3:0][2:0]     pair_bist_bg;
  logic [3:0]          pair_bist_clear;
  logic [7:0][1:0]     part_engine_release;
  logic [7:0][7:0]     part_half_release;
  logic [7:0]          part_bist_fail;
  logic [7:0][2:0]     part_bist_fail_macro;
  logic [7:0][6:0]     part_bist_fail_addr;

  spine_pipe u_spine (
    .clk                 (clk),
    .part_rst_n          (rst_int_n),
    .sb_valid            (sb_valid),
    .sb_first            (sb_first),
    .sb_abort            (sb_abort),
    .sb_data             (sb_data),
    .ds_valid            (ds_valid),
    .ds_data             (ds_data),
    .cfg_valid           (cfg_valid),
    .cfg_addr            (cfg_addr),
    .cfg_data            (cfg_data),
    .bist_en             (bist_en),
    .bist_valid          (bist_valid),
    .bist_write          (bist_write),
    .bist_down           (bist_down),
    .bist_inv            (bist_inv),
    .bist_index          (bist_index),
    .bist_bg             (bist_bg),
    .bist_clear          (bist_clear),
    .pair_rst_n          (pair_rst_n),
    .pair_sb_valid       (pair_sb_valid),
    .pair_sb_first       (pair_sb_first),
    .pair_sb_abort       (pair_sb_abort),
    .pair_sb_data        (pair_sb_data),
    .part_ds_valid       (part_ds_valid),
    .pair_ds_data        (pair_ds_data),
    .pair_cfg_valid      (pair_cfg_valid),
    .pair_cfg_addr       (pair_cfg_addr),
    .pair_cfg_data       (pair_cfg_data),
    .pair_bist_en        (pair_bist_en),
    .pair_bist_valid     (pair_bist_valid),
    .pair_bist_write     (pair_bist_write),
    .pair_bist_down      (pair_bist_down),
    .pair_bist_inv       (pair_bist_inv),
    .pair_bist_index     (pair_bist_index),
    .pair_bist_bg        (pair_bist_bg),
    .pair_bist_clear     (pair_bist_clear),
    .part_engine_release (part_engine_release),
    .part_half_release   (part_half_release),
    .part_bist_fail      (part_bist_fail),
    .part_bist_fail_macro(part_bist_fail_macro),
    .part_bist_fail_addr (part_bist_fail_addr),
    .engine_release      (engine_release),
    .half_release        (half_release),
    .bist_fail           (bist_fail),
    .bist_fail_macro     (bist_fail_macro),
    .bist_fail_addr      (bist_fail_addr)
  );

  // COLLECTION CHAIN
  // Position n of the chain holds partition (n / 2) + 4 (n mod 2), so the chain runs 0, 4, 1,
  // 5, 2, 6, 3, 7 from west to east with a slice after each pair.
  logic [PARTS-1:0]        part_out_valid;
  logic [PARTS-1:0][127:0] part_out_data;
  logic [PARTS-1:0]        part_out_ready;
  logic [PARTS-1:0]        part_in_valid;
  logic [PARTS-1:0][127:0] part_in_data;
  logic [PARTS-1:0]        part_in_ready;
  logic [PARTS-1:0]        link_valid;
  logic [PARTS-1:0][127:0] link_data;
  logic [PARTS-1:0]        link_ready;

  for (genvar n = 0; n < PARTS; n++) begin : g_chain
    localparam int P = (n / 2) + 4 * (n % 2);

    if (n == 0) begin : g_head
      assign part_in_valid[P] = 1'b0;
      assign part_in_data[P]  = '0;
    end else begin : g_link
      assign part_in_valid[P] = link_valid[n-1];
      assign part_in_data[P]  = link_data[n-1];
      assign link_ready[n-1]  = part_in_ready[P];
    end

    if (n % 2 == 0) begin : g_direct
      assign link_valid[n]     = part_out_valid[P];
      assign link_data[n]      = part_out_data[P];
      assign part_out_ready[P] = link_ready[n];
    end else begin : g_slice
      res_slice u_slice (
        .clk      (clk),
        .rst_n    (rst_int_n),
        .scan_en  (scan_en),
        .in_valid (part_out_valid[P]),
        .in_data  (part_out_data[P]),
        .in_ready (part_out_ready[P]),
        .out_valid(link_valid[n]),
        .out_data (link_data[n]),
        .out_ready(link_ready[n])
      );
    end
  end

  // DCI QUEUE
  logic dci_valid_q;

  // The queue's ready logic is deep, so a skid buffer with a registered ready ends the chain.
  logic         queue_valid;
  logic [127:0] queue_data;
  logic         queue_ready;

  res_skid u_skid (
    .clk      (clk),
    .rst_n    (rst_int_n),
    .scan_en  (scan_en),
    .in_valid (link_valid[PARTS-1]),
    .in_data  (link_data[PARTS-1]),
    .in_ready (link_ready[PARTS-1]),
    .out_valid(queue_valid),
    .out_data (queue_data),
    .out_ready(queue_ready)
  );

  dci_queue u_dci (
    .clk            (clk),
    .rst_n          (rst_int_n),
    .scan_en        (scan_en),
    .res_valid      (queue_valid),
    .res_data       (queue_data),
    .res_ready      (queue_ready),
    .close_valid    (close_valid),
    .close_slot     (close_slot),
    .close_carrier  (close_carrier),
    .close_error    (close_error),
    .close_total    (close_total),
    .close_issued   (close_issued),
    .slot_free_valid(slot_free_valid),
    .slot_free_index(slot_free_index),
    .dci_valid      (dci_valid_q),
    .dci_data       (dci_data),
    .dci_ready      (dci_ready)
  );

  assign dci_valid = dci_valid_q & rst_n & ports_on;

  // SCAN PORTS
  // The partitions' chains run to the west edge across the die. Their data is gated with scan_en, so
  // that outside shift the ports are quiet and no at-speed path runs between a partition and a port.
  logic [103:8] part_scan_in;
  logic [103:8] part_scan_out;

  assign part_scan_in     = scan_in[103:8] & {96{scan_en}};
  assign scan_out[103:8]  = part_scan_out & {96{scan_en}};

  // PARTITIONS
  pdcch_part u_part0 (
    .clk              (clk),
    .rst_n            (pair_rst_n[0]),
    .sb_valid         (pair_sb_valid[0]),
    .sb_first         (pair_sb_first[0]),
    .sb_data          (pair_sb_data[0]),
    .sb_abort         (pair_sb_abort[0]),
    .ds_valid         (part_ds_valid[0]),
    .ds_data          (pair_ds_data[0]),
    .ds_engine_release(part_engine_release[0]),
    .ds_half_release  (part_half_release[0]),
    .res_in_valid     (part_in_valid[0]),
    .res_in_data      (part_in_data[0]),
    .res_in_ready     (part_in_ready[0]),
    .res_out_valid    (part_out_valid[0]),
    .res_out_data     (part_out_data[0]),
    .res_out_ready    (part_out_ready[0]),
    .cfg_valid        (pair_cfg_valid[0]),
    .cfg_addr         (pair_cfg_addr[0]),
    .cfg_data         (pair_cfg_data[0]),
    .bist_en          (pair_bist_en[0]),
    .bist_valid       (pair_bist_valid[0]),
    .bist_write       (pair_bist_write[0]),
    .bist_down        (pair_bist_down[0]),
    .bist_inv         (pair_bist_inv[0]),
    .bist_index       (pair_bist_index[0]),
    .bist_bg          (pair_bist_bg[0]),
    .bist_clear       (pair_bist_clear[0]),
    .bist_fail        (part_bist_fail[0]),
    .bist_fail_macro  (part_bist_fail_macro[0]),
    .bist_fail_addr   (part_bist_fail_addr[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (part_scan_in[19:8]),
    .scan_out         (part_scan_out[19:8])
  );

  pdcch_part u_part1 (
    .clk              (clk),
    .rst_n            (pair_rst_n[1]),
    .sb_valid         (pair_sb_valid[1]),
    .sb_first         (pair_sb_first[1]),
    .sb_data          (pair_sb_data[1]),
    .sb_abort         (pair_sb_abort[1]),
    .ds_valid         (part_ds_valid[1]),
    .ds_data          (pair_ds_data[1]),
    .ds_engine_release(part_engine_release[1]),
    .ds_half_release  (part_half_release[1]),
    .res_in_valid     (part_in_valid[1]),
    .res_in_data      (part_in_data[1]),
    .res_in_ready     (part_in_ready[1]),
    .res_out_valid    (part_out_valid[1]),
    .res_out_data     (part_out_data[1]),
    .res_out_ready    (part_out_ready[1]),
    .cfg_valid        (pair_cfg_valid[1]),
    .cfg_addr         (pair_cfg_addr[1]),
    .cfg_data         (pair_cfg_data[1]),
    .bist_en          (pair_bist_en[1]),
    .bist_valid       (pair_bist_valid[1]),
    .bist_write       (pair_bist_write[1]),
    .bist_down        (pair_bist_down[1]),
    .bist_inv         (pair_bist_inv[1]),
    .bist_index       (pair_bist_index[1]),
    .bist_bg          (pair_bist_bg[1]),
    .bist_clear       (pair_bist_clear[1]),
    .bist_fail        (part_bist_fail[1]),
    .bist_fail_macro  (part_bist_fail_macro[1]),
    .bist_fail_addr   (part_bist_fail_addr[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (part_scan_in[31:20]),
    .scan_out         (part_scan_out[31:20])
  );

  pdcch_part u_part2 (
    .clk              (clk),
    .rst_n            (pair_rst_n[2]),
    .sb_valid         (pair_sb_valid[2]),
    .sb_first         (pair_sb_first[2]),
    .sb_data          (pair_sb_data[2]),
    .sb_abort         (pair_sb_abort[2]),
    .ds_valid         (part_ds_valid[2]),
    .ds_data          (pair_ds_data[2]),
    .ds_engine_release(part_engine_release[2]),
    .ds_half_release  (part_half_release[2]),
    .res_in_valid     (part_in_valid[2]),
    .res_in_data      (part_in_data[2]),
    .res_in_ready     (part_in_ready[2]),
    .res_out_valid    (part_out_valid[2]),
    .res_out_data     (part_out_data[2]),
    .res_out_ready    (part_out_ready[2]),
    .cfg_valid        (pair_cfg_valid[2]),
    .cfg_addr         (pair_cfg_addr[2]),
    .cfg_data         (pair_cfg_data[2]),
    .bist_en          (pair_bist_en[2]),
    .bist_valid       (pair_bist_valid[2]),
    .bist_write       (pair_bist_write[2]),
    .bist_down        (pair_bist_down[2]),
    .bist_inv         (pair_bist_inv[2]),
    .bist_index       (pair_bist_index[2]),
    .bist_bg          (pair_bist_bg[2]),
    .bist_clear       (pair_bist_clear[2]),
    .bist_fail        (part_bist_fail[2]),
    .bist_fail_macro  (part_bist_fail_macro[2]),
    .bist_fail_addr   (part_bist_fail_addr[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (part_scan_in[43:32]),
    .scan_out         (part_scan_out[43:32])
  );

  pdcch_part u_part3 (
    .clk              (clk),
    .rst_n            (pair_rst_n[3]),
    .sb_valid         (pair_sb_valid[3]),
    .sb_first         (pair_sb_first[3]),
    .sb_data          (pair_sb_data[3]),
    .sb_abort         (pair_sb_abort[3]),
    .ds_valid         (part_ds_valid[3]),
    .ds_data          (pair_ds_data[3]),
    .ds_engine_release(part_engine_release[3]),
    .ds_half_release  (part_half_release[3]),
    .res_in_valid     (part_in_valid[3]),
    .res_in_data      (part_in_data[3]),
    .res_in_ready     (part_in_ready[3]),
    .res_out_valid    (part_out_valid[3]),
    .res_out_data     (part_out_data[3]),
    .res_out_ready    (part_out_ready[3]),
    .cfg_valid        (pair_cfg_valid[3]),
    .cfg_addr         (pair_cfg_addr[3]),
    .cfg_data         (pair_cfg_data[3]),
    .bist_en          (pair_bist_en[3]),
    .bist_valid       (pair_bist_valid[3]),
    .bist_write       (pair_bist_write[3]),
    .bist_down        (pair_bist_down[3]),
    .bist_inv         (pair_bist_inv[3]),
    .bist_index       (pair_bist_index[3]),
    .bist_bg          (pair_bist_bg[3]),
    .bist_clear       (pair_bist_clear[3]),
    .bist_fail        (part_bist_fail[3]),
    .bist_fail_macro  (part_bist_fail_macro[3]),
    .bist_fail_addr   (part_bist_fail_addr[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (part_scan_in[55:44]),
    .scan_out         (part_scan_out[55:44])
  );

  pdcch_part u_part4 (
    .clk              (clk),
    .rst_n            (pair_rst_n[0]),
    .sb_valid         (pair_sb_valid[0]),
    .sb_first         (pair_sb_first[0]),
    .sb_data          (pair_sb_data[0]),
    .sb_abort         (pair_sb_abort[0]),
    .ds_valid         (part_ds_valid[4]),
    .ds_data          (pair_ds_data[0]),
    .ds_engine_release(part_engine_release[4]),
    .ds_half_release  (part_half_release[4]),
    .res_in_valid     (part_in_valid[4]),
    .res_in_data      (part_in_data[4]),
    .res_in_ready     (part_in_ready[4]),
    .res_out_valid    (part_out_valid[4]),
    .res_out_data     (part_out_data[4]),
    .res_out_ready    (part_out_ready[4]),
    .cfg_valid        (pair_cfg_valid[0]),
    .cfg_addr         (pair_cfg_addr[0]),
    .cfg_data         (pair_cfg_data[0]),
    .bist_en          (pair_bist_en[0]),
    .bist_valid       (pair_bist_valid[0]),
    .bist_write       (pair_bist_write[0]),
    .bist_down        (pair_bist_down[0]),
    .bist_inv         (pair_bist_inv[0]),
    .bist_index       (pair_bist_index[0]),
    .bist_bg          (pair_bist_bg[0]),
    .bist_clear       (pair_bist_clear[0]),
    .bist_fail        (part_bist_fail[4]),
    .bist_fail_macro  (part_bist_fail_macro[4]),
    .bist_fail_addr   (part_bist_fail_addr[4]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (part_scan_in[67:56]),
    .scan_out         (part_scan_out[67:56])
  );

  pdcch_part u_part5 (
    .clk              (clk),
    .rst_n            (pair_rst_n[1]),
    .sb_valid         (pair_sb_valid[1]),
    .sb_first         (pair_sb_first[1]),
    .sb_data          (pair_sb_data[1]),
    .sb_abort         (pair_sb_abort[1]),
    .ds_valid         (part_ds_valid[5]),
    .ds_data          (pair_ds_data[1]),
    .ds_engine_release(part_engine_release[5]),
    .ds_half_release  (part_half_release[5]),
    .res_in_valid     (part_in_valid[5]),
    .res_in_data      (part_in_data[5]),
    .res_in_ready     (part_in_ready[5]),
    .res_out_valid    (part_out_valid[5]),
    .res_out_data     (part_out_data[5]),
    .res_out_ready    (part_out_ready[5]),
    .cfg_valid        (pair_cfg_valid[1]),
    .cfg_addr         (pair_cfg_addr[1]),
    .cfg_data         (pair_cfg_data[1]),
    .bist_en          (pair_bist_en[1]),
    .bist_valid       (pair_bist_valid[1]),
    .bist_write       (pair_bist_write[1]),
    .bist_down        (pair_bist_down[1]),
    .bist_inv         (pair_bist_inv[1]),
    .bist_index       (pair_bist_index[1]),
    .bist_bg          (pair_bist_bg[1]),
    .bist_clear       (pair_bist_clear[1]),
    .bist_fail        (part_bist_fail[5]),
    .bist_fail_macro  (part_bist_fail_macro[5]),
    .bist_fail_addr   (part_bist_fail_addr[5]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (part_scan_in[79:68]),
    .scan_out         (part_scan_out[79:68])
  );

  pdcch_part u_part6 (
    .clk              (clk),
    .rst_n            (pair_rst_n[2]),
    .sb_valid         (pair_sb_valid[2]),
    .sb_first         (pair_sb_first[2]),
    .sb_data          (pair_sb_data[2]),
    .sb_abort         (pair_sb_abort[2]),
    .ds_valid         (part_ds_valid[6]),
    .ds_data          (pair_ds_data[2]),
    .ds_engine_release(part_engine_release[6]),
    .ds_half_release  (part_half_release[6]),
    .res_in_valid     (part_in_valid[6]),
    .res_in_data      (part_in_data[6]),
    .res_in_ready     (part_in_ready[6]),
    .res_out_valid    (part_out_valid[6]),
    .res_out_data     (part_out_data[6]),
    .res_out_ready    (part_out_ready[6]),
    .cfg_valid        (pair_cfg_valid[2]),
    .cfg_addr         (pair_cfg_addr[2]),
    .cfg_data         (pair_cfg_data[2]),
    .bist_en          (pair_bist_en[2]),
    .bist_valid       (pair_bist_valid[2]),
    .bist_write       (pair_bist_write[2]),
    .bist_down        (pair_bist_down[2]),
    .bist_inv         (pair_bist_inv[2]),
    .bist_index       (pair_bist_index[2]),
    .bist_bg          (pair_bist_bg[2]),
    .bist_clear       (pair_bist_clear[2]),
    .bist_fail        (part_bist_fail[6]),
    .bist_fail_macro  (part_bist_fail_macro[6]),
    .bist_fail_addr   (part_bist_fail_addr[6]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (part_scan_in[91:80]),
    .scan_out         (part_scan_out[91:80])
  );

  pdcch_part u_part7 (
    .clk              (clk),
    .rst_n            (pair_rst_n[3]),
    .sb_valid         (pair_sb_valid[3]),
    .sb_first         (pair_sb_first[3]),
    .sb_data          (pair_sb_data[3]),
    .sb_abort         (pair_sb_abort[3]),
    .ds_valid         (part_ds_valid[7]),
    .ds_data          (pair_ds_data[3]),
    .ds_engine_release(part_engine_release[7]),
    .ds_half_release  (part_half_release[7]),
    .res_in_valid     (part_in_valid[7]),
    .res_in_data      (part_in_data[7]),
    .res_in_ready     (part_in_ready[7]),
    .res_out_valid    (part_out_valid[7]),
    .res_out_data     (part_out_data[7]),
    .res_out_ready    (part_out_ready[7]),
    .cfg_valid        (pair_cfg_valid[3]),
    .cfg_addr         (pair_cfg_addr[3]),
    .cfg_data         (pair_cfg_data[3]),
    .bist_en          (pair_bist_en[3]),
    .bist_valid       (pair_bist_valid[3]),
    .bist_write       (pair_bist_write[3]),
    .bist_down        (pair_bist_down[3]),
    .bist_inv         (pair_bist_inv[3]),
    .bist_index       (pair_bist_index[3]),
    .bist_bg          (pair_bist_bg[3]),
    .bist_clear       (pair_bist_clear[3]),
    .bist_fail        (part_bist_fail[7]),
    .bist_fail_macro  (part_bist_fail_macro[7]),
    .bist_fail_addr   (part_bist_fail_addr[7]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (part_scan_in[103:92]),
    .scan_out         (part_scan_out[103:92])
  );

  // Top chains are stitched after placement.
  assign scan_out[7:0] = '0;

endmodule
