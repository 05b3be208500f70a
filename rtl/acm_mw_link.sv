// Microwave report and command crossings between clk_mw and clk_core. A report
// waits two microwave cycles in a slot before it crosses, and a newer report
// overwrites the slot, so that only the last of reports that come close
// together reaches the tracker. The command is held on the microwave side
// under the core reset, so a microwave reset alone keeps it, and we drive it
// once more when that reset ends. A new command is acknowledged only after it
// has been driven on mw_cmd_, so a switch started during a microwave reset
// waits for it.
//
// The module has no scan enable, so its registers take plain enables.
module acm_mw_link (
  input  logic       clk_core,
  input  logic       core_rst_n,
  input  logic       clk_mw,
  input  logic       mw_rst_n,
  input  logic       mw_xrst_n,

  input  logic       mw_rpt_valid,
  input  logic [7:0] mw_rpt_snr0,
  input  logic [7:0] mw_rpt_snr1,
  output logic       mw_cmd_valid,
  output logic [1:0] mw_cmd_bw,
  output logic [2:0] mw_cmd_mod,
  output logic [2:0] mw_cmd_epoch,

  output logic       mw_report_valid,
  output logic [7:0] mw_report_snr0,
  output logic [7:0] mw_report_snr1,

  input  logic       mw_command_valid,
  input  logic [7:0] mw_command_data,
  output logic       mw_command_ack
);

  logic        report_pin_valid;
  logic [15:0] report_pin_data;
  logic        report_waiting;
  logic [1:0]  report_age;
  logic [15:0] report_waiting_data;
  logic [15:0] report_held;
  logic        report_send;
  logic        report_ready;
  logic        report_done;
  logic [15:0] report_received;

  logic        command_ready;
  logic        command_arrived;
  logic [7:0]  command_held;
  logic        command_held_valid;
  logic        command_fresh;
  logic        command_new;
  logic        command_drive;
  logic        command_ack;
  logic        running;
  logic        replayed;
  logic        unused_done_ready;

  // Report pin registers
  // mw_rst_n is a synchronous clear throughout, because the slot and both
  // handshakes behind these flops are reset by the core reset alone. The
  // data needs no clear, since only a valid report is taken from it.
  always_ff @(posedge clk_mw) begin
    if (!mw_rst_n) begin
      report_pin_valid <= 1'b0;
    end else begin
      report_pin_valid <= mw_rpt_valid;
    end
  end

  always_ff @(posedge clk_mw) begin
    report_pin_data <= {mw_rpt_snr1, mw_rpt_snr0};
  end

  // Report sender. A report waits two cycles in the slot before it crosses,
  // and a newer one replaces it there, also while the handshake is busy.
  assign report_send = report_ready && report_waiting && (report_age == 2'd2) && !report_pin_valid;

  always_ff @(posedge clk_mw or negedge mw_xrst_n) begin
    if (!mw_xrst_n) begin
      report_waiting <= 1'b0;
      report_waiting_data <= '0;
      report_age <= '0;
      report_held <= '0;
    end else begin
      if (report_pin_valid) begin
        report_waiting <= 1'b1;
        report_waiting_data <= report_pin_data;
        report_age <= '0;
      end else if (report_send) begin
        report_waiting <= 1'b0;
      end else if (report_waiting && (report_age != 2'd2)) begin
        report_age <= report_age + 2'd1;
      end
      if (report_send) begin
        report_held <= report_waiting_data;
      end
    end
  end

  acm_handshake #(
    .WIDTH (16)
  ) u_report (
    .send_clk      (clk_mw),
    .send_rst_n    (mw_xrst_n),
    .send_valid    (report_send),
    .send_data     (report_held),
    .send_ready    (report_ready),
    .send_done     (report_done),
    .receive_clk   (clk_core),
    .receive_rst_n (core_rst_n),
    .receive_valid (mw_report_valid),
    .receive_data  (report_received),
    .receive_ack   (mw_report_valid)
  );

  assign mw_report_snr0 = report_received[7:0];
  assign mw_report_snr1 = report_received[15:8];

  // Command crossing; mw_command_data stays stable until the acknowledge
  acm_handshake #(
    .WIDTH (8)
  ) u_command (
    .send_clk      (clk_core),
    .send_rst_n    (core_rst_n),
    .send_valid    (mw_command_valid),
    .send_data     (mw_command_data),
    .send_ready    (command_ready),
    .send_done     (mw_command_ack),
    .receive_clk   (clk_mw),
    .receive_rst_n (mw_xrst_n),
    .receive_valid (command_arrived),
    .receive_data  (command_held),
    .receive_ack   (command_ack)
  );

  // Held command state, kept through a microwave reset
  // mw_rst_n is already low in the cycle before the edge at which running
  // clears, and mw_cmd_valid takes the clear at that edge, so a command may
  // not be driven or acknowledged then. It stays fresh for the replay.
  assign command_new = command_fresh || command_arrived;
  assign command_drive = mw_rst_n && running && (command_held_valid || command_arrived) && (command_new || !replayed);
  assign command_ack = command_drive && command_new;

  always_ff @(posedge clk_mw or negedge mw_xrst_n) begin
    if (!mw_xrst_n) begin
      command_held_valid <= 1'b0;
      command_fresh <= 1'b0;
    end else begin
      if (command_arrived) begin
        command_held_valid <= 1'b1;
      end
      command_fresh <= command_new && !command_drive;
    end
  end

  // Replay state; running and replayed restart with every microwave reset
  always_ff @(posedge clk_mw) begin
    if (!mw_rst_n) begin
      running <= 1'b0;
      replayed <= 1'b0;
    end else begin
      running <= 1'b1;
      if (command_drive) begin
        replayed <= 1'b1;
      end
    end
  end

  // Command outputs
  // The core reset's copy also clears them at once, so that the radio sees
  // no strobe while the block powers up in reset, before the microwave reset
  // has reached them through its synchronizer. They drive only ports.
  always_ff @(posedge clk_mw or negedge mw_xrst_n) begin
    if (!mw_xrst_n) begin
      mw_cmd_valid <= 1'b0;
      mw_cmd_bw <= '0;
      mw_cmd_mod <= '0;
      mw_cmd_epoch <= '0;
    end else if (!mw_rst_n) begin
      mw_cmd_valid <= 1'b0;
      mw_cmd_bw <= '0;
      mw_cmd_mod <= '0;
      mw_cmd_epoch <= '0;
    end else begin
      mw_cmd_valid <= command_drive;
      if (command_drive) begin
        mw_cmd_bw <= command_held[7:6];
        mw_cmd_mod <= command_held[5:3];
        mw_cmd_epoch <= command_held[2:0];
      end
    end
  end

  // Neither direction needs these
  assign unused_done_ready = report_done ^ command_ready;

endmodule
