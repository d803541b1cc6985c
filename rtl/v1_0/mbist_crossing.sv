// Clock-domain crossing of MBIST commands from the TAP and of the status back to it.
module mbist_crossing (
  input  logic        clk,
  input  logic        rst_n,

  // from the TAP (tck domain)
  input  logic        ctrl_selected_t,
  input  logic        prog_selected_t,
  input  logic        ctrl_toggle_t,
  input  logic [2:0]  ctrl_data_t,
  input  logic        prog_toggle_t,
  input  logic [17:0] prog_data_t,
  input  logic        status_ack_t,

  // to the controller
  output logic        ctrl_selected,
  output logic        cmd_valid,
  output logic [2:0]  cmd_data,
  output logic        prog_valid,
  output logic [17:0] prog_data,

  // status
  input  logic [16:0] status,
  output logic        status_req,
  output logic [16:0] status_held
);

  logic       prog_selected;
  logic [1:0] toggles_sync;
  logic [1:0] toggles_late;
  logic [1:0] toggles_seen;
  logic       status_ack;

  sync_2ff #(.WIDTH(5)) u_sync (
    .clk(clk),
    .d  ({status_ack_t, prog_toggle_t, ctrl_toggle_t, prog_selected_t, ctrl_selected_t}),
    .q  ({status_ack, toggles_sync, prog_selected, ctrl_selected})
  );

  // COMMANDS
  // The toggles take two more flops than the selection levels, so a trst_n that drops both
  // is seen as a lost selection before the toggle change arrives. In reset the toggles are
  // taken as seen, so a toggle left over from before the reset is not a command.
  logic [1:0] toggles_mid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggles_mid  <= toggles_sync;
      toggles_late <= toggles_sync;
      toggles_seen <= toggles_sync;
      cmd_valid    <= 1'b0;
      prog_valid   <= 1'b0;
    end else begin
      toggles_mid  <= toggles_sync;
      toggles_late <= toggles_mid;
      toggles_seen <= toggles_late;
      cmd_valid    <= (toggles_late[0] != toggles_seen[0]) & ctrl_selected;
      prog_valid   <= (toggles_late[1] != toggles_seen[1]) & prog_selected;
    end
  end

  // Data changes on the toggle's tck edge, and is taken three clk edges after the toggle is seen,
  // by which time it has settled.
  always_ff @(posedge clk) begin
    if (toggles_late[0] != toggles_seen[0]) begin
      cmd_data <= ctrl_data_t;
    end
    if (toggles_late[1] != toggles_seen[1]) begin
      prog_data <= prog_data_t;
    end
  end

  // STATUS
  // A new value is published only after the TAP side has taken the last one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_req  <= 1'b0;
      status_held <= '0;
    end else if ((status_ack == status_req) & (status != status_held)) begin
      status_req  <= !status_req;
      status_held <= status;
    end
  end

endmodule
