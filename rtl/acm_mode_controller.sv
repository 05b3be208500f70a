// Mode controller: sequences switches between rows of the mode table. A
// switch copies the target row, steps the epoch, issues both links' commands
// and pulses switch_start at one edge, and it ends once the merger reports
// switch_done and the microwave command is acknowledged. A write that arrives
// meanwhile is held until then (a later one replaces it), and a request for
// the active row is dropped. The tracker steps only while step_allowed is
// high, so its request always finds the controller idle and on the row it was
// decided from. A write in the same cycle wins, and the step is dropped.
module acm_mode_controller (
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         switch_request,
  input  logic [2:0]   switch_row,
  input  logic         step_request,
  input  logic [2:0]   step_row,
  input  logic         ctrl_auto,
  input  logic [127:0] row_link_table,

  output logic [3:0]   mode_mask,
  output logic         switch_start,
  output logic [3:0]   switch_mask,
  output logic [2:0]   switch_epoch,
  input  logic         switch_done,

  output logic         eb_cmd_valid,
  output logic [1:0]   eb_cmd_rank,
  output logic [1:0]   eb_cmd_bw,
  output logic [2:0]   eb_cmd_mod,
  output logic [2:0]   eb_cmd_epoch,

  output logic         mw_command_valid,
  output logic [7:0]   mw_command_data,
  input  logic         mw_command_ack,

  output logic [2:0]   active_row,
  output logic [2:0]   active_epoch,
  output logic         switch_busy,
  output logic         switch_pulse,
  output logic         step_allowed
);

  // Reset value of ROW_LINK 0; it must equal the register file's
  localparam logic [15:0] ROW0_LINK = 16'h3BDE;

  logic        in_reset;
  logic        starting;
  logic        waiting_merger;
  logic        held_valid;
  logic [2:0]  held_row;
  logic        pending;
  logic [2:0]  pending_row;
  logic        idle;
  logic        start;
  logic [15:0] target_link;
  logic [6:0]  eband_fields;
  logic [8:0]  row_fields;
  logic        waiting_merger_next;
  logic        command_valid_next;
  logic        row_clk;

  // Clock gates also open while the core reset is held, so that the registers
  // behind them reset on a clock edge as well. A simulation that holds the
  // reset low from time zero shows no falling edge and needs this.
  assign in_reset = !core_rst_n;

  // Request selection
  // Only writes are held. A tracker step that finds the controller busy is
  // dropped, because the row it was decided from may not be active by then.
  assign pending = switch_request || held_valid || (step_request && ctrl_auto);
  assign pending_row = switch_request ? switch_row : (held_valid ? held_row : step_row);
  assign idle = !starting && !switch_busy && !mw_command_valid;
  assign start = idle && pending && (pending_row != active_row);
  assign step_allowed = idle && !switch_request && !held_valid;
  assign target_link = row_link_table[16 * pending_row +: 16];

  // Switch state
  assign waiting_merger_next = start || (waiting_merger && !switch_done);
  assign command_valid_next = start || starting || (mw_command_valid && !mw_command_ack);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      starting <= 1'b1;
      waiting_merger <= 1'b0;
      switch_busy <= 1'b0;
      switch_start <= 1'b0;
      eb_cmd_valid <= 1'b0;
      mw_command_valid <= 1'b0;
      held_valid <= 1'b0;
      held_row <= '0;
      active_row <= '0;
      active_epoch <= '0;
      eband_fields <= ROW0_LINK[6:0];
    end else begin
      starting <= 1'b0;
      waiting_merger <= waiting_merger_next;
      switch_busy <= start || (switch_busy && (waiting_merger_next || command_valid_next));
      switch_start <= start;
      eb_cmd_valid <= start || starting;
      mw_command_valid <= command_valid_next;
      held_valid <= (switch_request || held_valid) && !idle;
      if (switch_request && !idle) begin
        held_row <= switch_row;
      end
      if (start) begin
        active_row <= pending_row;
        active_epoch <= active_epoch + 3'd1;
        eband_fields <= target_link[6:0];
      end
    end
  end

  // Microwave fields and streams of the active row
  acm_clock_gate u_row_gate (
    .clk         (clk_core),
    .enable      (start || in_reset),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      row_fields <= ROW0_LINK[15:7];
    end else begin
      row_fields <= target_link[15:7];
    end
  end

  // Outputs
  assign eb_cmd_rank = eband_fields[1:0];
  assign eb_cmd_bw = eband_fields[3:2];
  assign eb_cmd_mod = eband_fields[6:4];
  assign eb_cmd_epoch = active_epoch;
  assign mw_command_data = {row_fields[1:0], row_fields[4:2], active_epoch};
  assign mode_mask = row_fields[8:5];
  assign switch_mask = row_fields[8:5];
  assign switch_epoch = active_epoch;
  assign switch_pulse = switch_start;

endmodule
