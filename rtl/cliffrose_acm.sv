// cliffrose-acm: receive-side carrier aggregation and adaptive modulation
module cliffrose_acm #(
  parameter int HEAD_DEPTH = 12,
`ifdef ACM_DEEP
  parameter int BUFFER_PAIRS = 1024,
  parameter int DESCRIPTORS = 512
`else
  parameter int BUFFER_PAIRS = 512,
  parameter int DESCRIPTORS = 256
`endif
) (
  // Clocks and resets
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_mw,
  input  logic        rst_mw_n,

  // E-band streams
  input  logic        eb0_valid,
  input  logic [31:0] eb0_data,
  input  logic        eb0_start,
  input  logic [15:0] eb0_seq,
  input  logic [1:0]  eb0_len,
  input  logic [2:0]  eb0_epoch,
  input  logic        eb1_valid,
  input  logic [31:0] eb1_data,
  input  logic        eb1_start,
  input  logic [15:0] eb1_seq,
  input  logic [1:0]  eb1_len,
  input  logic [2:0]  eb1_epoch,

  // E-band reports and commands
  input  logic        eb_rpt_valid,
  input  logic [7:0]  eb_rpt_snr0,
  input  logic [7:0]  eb_rpt_snr1,
  input  logic [7:0]  eb_rpt_cond,
  output logic        eb_cmd_valid,
  output logic [1:0]  eb_cmd_rank,
  output logic [1:0]  eb_cmd_bw,
  output logic [2:0]  eb_cmd_mod,
  output logic [2:0]  eb_cmd_epoch,

  // Microwave streams
  input  logic        mw0_valid,
  input  logic [31:0] mw0_data,
  input  logic        mw0_start,
  input  logic [15:0] mw0_seq,
  input  logic [1:0]  mw0_len,
  input  logic [2:0]  mw0_epoch,
  input  logic        mw1_valid,
  input  logic [31:0] mw1_data,
  input  logic        mw1_start,
  input  logic [15:0] mw1_seq,
  input  logic [1:0]  mw1_len,
  input  logic [2:0]  mw1_epoch,

  // Microwave reports and commands
  input  logic        mw_rpt_valid,
  input  logic [7:0]  mw_rpt_snr0,
  input  logic [7:0]  mw_rpt_snr1,
  output logic        mw_cmd_valid,
  output logic [1:0]  mw_cmd_bw,
  output logic [2:0]  mw_cmd_mod,
  output logic [2:0]  mw_cmd_epoch,

  // Egress
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic [1:0]  m_axis_tuser,

  // Configuration
  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  input  logic [31:0] cfg_in_data,
  input  logic        cfg_in_last,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,
  output logic [31:0] cfg_out_data,
  output logic        cfg_out_last,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int EGRESS_DEPTH = 8;
  localparam int PAIR_WIDTH = $clog2(BUFFER_PAIRS);
  localparam int SLOT_WIDTH = $clog2(DESCRIPTORS);

  // Scan chains are stitched after synthesis
  logic [7:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = 8'd0;

  // Resets
  logic core_rst_n;
  logic mw_rst_n;
  logic mw_xrst_n;
  logic mw_in_reset;

  acm_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // The microwave reset acts at clk_mw edges, so that the microwave buffers
  // and the crossings, which it does not reset, see no change between edges
  acm_reset_sync_clocked u_mw_reset (
    .clk       (clk_mw),
    .rst_in_n  (rst_mw_n),
    .test_mode (test_mode),
    .rst_out_n (mw_rst_n)
  );

  acm_reset_sync u_mw_core_reset (
    .clk       (clk_mw),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (mw_xrst_n)
  );

  acm_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_mw_in_reset_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .async_in (~mw_rst_n),
    .sync_out (mw_in_reset)
  );

  // Stream signals, index 0 eb0, 1 eb1, 2 mw0, 3 mw1
  logic [3:0]                 buffer_write_enable_even;
  logic [3:0]                 buffer_write_enable_odd;
  logic [3:0][PAIR_WIDTH-1:0] buffer_write_address;
  logic [3:0][31:0]           buffer_write_data;
  logic [3:0]                 queue_write_enable;
  logic [3:0][SLOT_WIDTH-1:0] queue_write_address;
  logic [3:0][31:0]           queue_write_data;
  logic [3:0][SLOT_WIDTH:0]   queue_write_count;
  logic [3:0][PAIR_WIDTH:0]   freed_count;
  logic [3:0][SLOT_WIDTH:0]   pop_count;
  logic [1:0]                 bypass_valid;
  logic [1:0][31:0]           bypass_descriptor;
  logic [1:0][15:0]           bypass_seq_next;
  logic [1:0]                 bypass_ready;
  logic [1:0]                 eband_accepted;
  logic [1:0]                 eband_dropped;
  logic [1:0]                 eband_malformed;
  logic [1:0][1:0]            microwave_accepted;
  logic [1:0][1:0]            microwave_dropped;
  logic [1:0][1:0]            microwave_malformed;

  logic [3:0]                 front_valid;
  logic [3:0][15:0]           front_seq;
  logic [3:0][15:0]           front_seq_next;
  logic [3:0][1:0]            front_len;
  logic [3:0][2:0]            front_epoch;
  logic [3:0][PAIR_WIDTH-1:0] front_address;
  logic [3:0][15:0]           keep_seq;
  logic [3:0][15:0]           successor_seq;
  logic [3:0]                 pop;

  logic [3:0]                 read_enable;
  logic [3:0][PAIR_WIDTH-1:0] read_pointer;
  logic [3:0][2:0]            skip_pairs;
  logic [3:0][63:0]           read_data;

  // Ingress
  acm_eb_ingress #(
    .HEAD_DEPTH   (HEAD_DEPTH),
    .BUFFER_PAIRS (BUFFER_PAIRS),
    .DESCRIPTORS  (DESCRIPTORS)
  ) u_eb0_ingress (
    .clk                      (clk_core),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .stream_valid             (eb0_valid),
    .stream_data              (eb0_data),
    .stream_start             (eb0_start),
    .stream_seq               (eb0_seq),
    .stream_len               (eb0_len),
    .stream_epoch             (eb0_epoch),
    .buffer_write_enable_even (buffer_write_enable_even[0]),
    .buffer_write_enable_odd  (buffer_write_enable_odd[0]),
    .buffer_write_address     (buffer_write_address[0]),
    .buffer_write_data        (buffer_write_data[0]),
    .queue_write_enable       (queue_write_enable[0]),
    .queue_write_address      (queue_write_address[0]),
    .queue_write_data         (queue_write_data[0]),
    .queue_write_count        (queue_write_count[0]),
    .bypass_valid             (bypass_valid[0]),
    .bypass_descriptor        (bypass_descriptor[0]),
    .bypass_seq_next          (bypass_seq_next[0]),
    .bypass_ready             (bypass_ready[0]),
    .freed_count              (freed_count[0]),
    .pop_count                (pop_count[0]),
    .accepted_pulse           (eband_accepted[0]),
    .dropped_pulse            (eband_dropped[0]),
    .malformed_pulse          (eband_malformed[0])
  );

  acm_eb_ingress #(
    .HEAD_DEPTH   (HEAD_DEPTH),
    .BUFFER_PAIRS (BUFFER_PAIRS),
    .DESCRIPTORS  (DESCRIPTORS)
  ) u_eb1_ingress (
    .clk                      (clk_core),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .stream_valid             (eb1_valid),
    .stream_data              (eb1_data),
    .stream_start             (eb1_start),
    .stream_seq               (eb1_seq),
    .stream_len               (eb1_len),
    .stream_epoch             (eb1_epoch),
    .buffer_write_enable_even (buffer_write_enable_even[1]),
    .buffer_write_enable_odd  (buffer_write_enable_odd[1]),
    .buffer_write_address     (buffer_write_address[1]),
    .buffer_write_data        (buffer_write_data[1]),
    .queue_write_enable       (queue_write_enable[1]),
    .queue_write_address      (queue_write_address[1]),
    .queue_write_data         (queue_write_data[1]),
    .queue_write_count        (queue_write_count[1]),
    .bypass_valid             (bypass_valid[1]),
    .bypass_descriptor        (bypass_descriptor[1]),
    .bypass_seq_next          (bypass_seq_next[1]),
    .bypass_ready             (bypass_ready[1]),
    .freed_count              (freed_count[1]),
    .pop_count                (pop_count[1]),
    .accepted_pulse           (eband_accepted[1]),
    .dropped_pulse            (eband_dropped[1]),
    .malformed_pulse          (eband_malformed[1])
  );

  acm_mw_ingress #(
    .HEAD_DEPTH   (HEAD_DEPTH),
    .BUFFER_PAIRS (BUFFER_PAIRS),
    .DESCRIPTORS  (DESCRIPTORS)
  ) u_mw0_ingress (
    .clk_mw                   (clk_mw),
    .mw_rst_n                 (mw_rst_n),
    .mw_xrst_n                (mw_xrst_n),
    .clk_core                 (clk_core),
    .core_rst_n               (core_rst_n),
    .scan_en                  (scan_en),
    .stream_valid             (mw0_valid),
    .stream_data              (mw0_data),
    .stream_start             (mw0_start),
    .stream_seq               (mw0_seq),
    .stream_len               (mw0_len),
    .stream_epoch             (mw0_epoch),
    .buffer_write_enable_even (buffer_write_enable_even[2]),
    .buffer_write_enable_odd  (buffer_write_enable_odd[2]),
    .buffer_write_address     (buffer_write_address[2]),
    .buffer_write_data        (buffer_write_data[2]),
    .queue_write_enable       (queue_write_enable[2]),
    .queue_write_address      (queue_write_address[2]),
    .queue_write_data         (queue_write_data[2]),
    .freed_count              (freed_count[2]),
    .pop_count                (pop_count[2]),
    .queue_write_count        (queue_write_count[2]),
    .accepted_inc             (microwave_accepted[0]),
    .dropped_inc              (microwave_dropped[0]),
    .malformed_inc            (microwave_malformed[0])
  );

  acm_mw_ingress #(
    .HEAD_DEPTH   (HEAD_DEPTH),
    .BUFFER_PAIRS (BUFFER_PAIRS),
    .DESCRIPTORS  (DESCRIPTORS)
  ) u_mw1_ingress (
    .clk_mw                   (clk_mw),
    .mw_rst_n                 (mw_rst_n),
    .mw_xrst_n                (mw_xrst_n),
    .clk_core                 (clk_core),
    .core_rst_n               (core_rst_n),
    .scan_en                  (scan_en),
    .stream_valid             (mw1_valid),
    .stream_data              (mw1_data),
    .stream_start             (mw1_start),
    .stream_seq               (mw1_seq),
    .stream_len               (mw1_len),
    .stream_epoch             (mw1_epoch),
    .buffer_write_enable_even (buffer_write_enable_even[3]),
    .buffer_write_enable_odd  (buffer_write_enable_odd[3]),
    .buffer_write_address     (buffer_write_address[3]),
    .buffer_write_data        (buffer_write_data[3]),
    .queue_write_enable       (queue_write_enable[3]),
    .queue_write_address      (queue_write_address[3]),
    .queue_write_data         (queue_write_data[3]),
    .freed_count              (freed_count[3]),
    .pop_count                (pop_count[3]),
    .queue_write_count        (queue_write_count[3]),
    .accepted_inc             (microwave_accepted[1]),
    .dropped_inc              (microwave_dropped[1]),
    .malformed_inc            (microwave_malformed[1])
  );

  // Deskew buffers
  acm_stream_buffer #(
    .BUFFER_PAIRS (BUFFER_PAIRS)
  ) u_eb0_buffer (
    .write_clk         (clk_core),
    .write_enable_even (buffer_write_enable_even[0]),
    .write_enable_odd  (buffer_write_enable_odd[0]),
    .write_address     (buffer_write_address[0]),
    .write_data        (buffer_write_data[0]),
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .read_enable       (read_enable[0]),
    .read_address      (read_pointer[0]),
    .skip_pairs        (skip_pairs[0]),
    .read_data         (read_data[0]),
    .freed_count       (freed_count[0])
  );

  acm_stream_buffer #(
    .BUFFER_PAIRS (BUFFER_PAIRS)
  ) u_eb1_buffer (
    .write_clk         (clk_core),
    .write_enable_even (buffer_write_enable_even[1]),
    .write_enable_odd  (buffer_write_enable_odd[1]),
    .write_address     (buffer_write_address[1]),
    .write_data        (buffer_write_data[1]),
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .read_enable       (read_enable[1]),
    .read_address      (read_pointer[1]),
    .skip_pairs        (skip_pairs[1]),
    .read_data         (read_data[1]),
    .freed_count       (freed_count[1])
  );

  acm_stream_buffer #(
    .BUFFER_PAIRS (BUFFER_PAIRS)
  ) u_mw0_buffer (
    .write_clk         (clk_mw),
    .write_enable_even (buffer_write_enable_even[2]),
    .write_enable_odd  (buffer_write_enable_odd[2]),
    .write_address     (buffer_write_address[2]),
    .write_data        (buffer_write_data[2]),
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .read_enable       (read_enable[2]),
    .read_address      (read_pointer[2]),
    .skip_pairs        (skip_pairs[2]),
    .read_data         (read_data[2]),
    .freed_count       (freed_count[2])
  );

  acm_stream_buffer #(
    .BUFFER_PAIRS (BUFFER_PAIRS)
  ) u_mw1_buffer (
    .write_clk         (clk_mw),
    .write_enable_even (buffer_write_enable_even[3]),
    .write_enable_odd  (buffer_write_enable_odd[3]),
    .write_address     (buffer_write_address[3]),
    .write_data        (buffer_write_data[3]),
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .read_enable       (read_enable[3]),
    .read_address      (read_pointer[3]),
    .skip_pairs        (skip_pairs[3]),
    .read_data         (read_data[3]),
    .freed_count       (freed_count[3])
  );

  // Stream heads
  acm_stream_head #(
    .HEAD_DEPTH   (HEAD_DEPTH),
    .BUFFER_PAIRS (BUFFER_PAIRS),
    .DESCRIPTORS  (DESCRIPTORS)
  ) u_eb0_head (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .write_clk         (clk_core),
    .write_enable      (queue_write_enable[0]),
    .write_address     (queue_write_address[0]),
    .write_data        (queue_write_data[0]),
    .write_count       (queue_write_count[0]),
    .bypass_valid      (bypass_valid[0]),
    .bypass_descriptor (bypass_descriptor[0]),
    .bypass_seq_next   (bypass_seq_next[0]),
    .bypass_ready      (bypass_ready[0]),
    .pop               (pop[0]),
    .front_valid       (front_valid[0]),
    .front_seq         (front_seq[0]),
    .front_seq_next    (front_seq_next[0]),
    .front_len         (front_len[0]),
    .front_epoch       (front_epoch[0]),
    .front_address     (front_address[0]),
    .pop_count         (pop_count[0]),
    .keep_seq          (keep_seq[0]),
    .successor_seq     (successor_seq[0])
  );

  acm_stream_head #(
    .HEAD_DEPTH   (HEAD_DEPTH),
    .BUFFER_PAIRS (BUFFER_PAIRS),
    .DESCRIPTORS  (DESCRIPTORS)
  ) u_eb1_head (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .write_clk         (clk_core),
    .write_enable      (queue_write_enable[1]),
    .write_address     (queue_write_address[1]),
    .write_data        (queue_write_data[1]),
    .write_count       (queue_write_count[1]),
    .bypass_valid      (bypass_valid[1]),
    .bypass_descriptor (bypass_descriptor[1]),
    .bypass_seq_next   (bypass_seq_next[1]),
    .bypass_ready      (bypass_ready[1]),
    .pop               (pop[1]),
    .front_valid       (front_valid[1]),
    .front_seq         (front_seq[1]),
    .front_seq_next    (front_seq_next[1]),
    .front_len         (front_len[1]),
    .front_epoch       (front_epoch[1]),
    .front_address     (front_address[1]),
    .pop_count         (pop_count[1]),
    .keep_seq          (keep_seq[1]),
    .successor_seq     (successor_seq[1])
  );

  // Microwave heads have no bypass, so their ready output goes unused
  logic [1:0] unused_microwave_bypass_ready;

  acm_stream_head #(
    .HEAD_DEPTH   (HEAD_DEPTH),
    .BUFFER_PAIRS (BUFFER_PAIRS),
    .DESCRIPTORS  (DESCRIPTORS)
  ) u_mw0_head (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .write_clk         (clk_mw),
    .write_enable      (queue_write_enable[2]),
    .write_address     (queue_write_address[2]),
    .write_data        (queue_write_data[2]),
    .write_count       (queue_write_count[2]),
    .bypass_valid      (1'b0),
    .bypass_descriptor (32'd0),
    .bypass_seq_next   (16'd0),
    .bypass_ready      (unused_microwave_bypass_ready[0]),
    .pop               (pop[2]),
    .front_valid       (front_valid[2]),
    .front_seq         (front_seq[2]),
    .front_seq_next    (front_seq_next[2]),
    .front_len         (front_len[2]),
    .front_epoch       (front_epoch[2]),
    .front_address     (front_address[2]),
    .pop_count         (pop_count[2]),
    .keep_seq          (keep_seq[2]),
    .successor_seq     (successor_seq[2])
  );

  acm_stream_head #(
    .HEAD_DEPTH   (HEAD_DEPTH),
    .BUFFER_PAIRS (BUFFER_PAIRS),
    .DESCRIPTORS  (DESCRIPTORS)
  ) u_mw1_head (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .write_clk         (clk_mw),
    .write_enable      (queue_write_enable[3]),
    .write_address     (queue_write_address[3]),
    .write_data        (queue_write_data[3]),
    .write_count       (queue_write_count[3]),
    .bypass_valid      (1'b0),
    .bypass_descriptor (32'd0),
    .bypass_seq_next   (16'd0),
    .bypass_ready      (unused_microwave_bypass_ready[1]),
    .pop               (pop[3]),
    .front_valid       (front_valid[3]),
    .front_seq         (front_seq[3]),
    .front_seq_next    (front_seq_next[3]),
    .front_len         (front_len[3]),
    .front_epoch       (front_epoch[3]),
    .front_address     (front_address[3]),
    .pop_count         (pop_count[3]),
    .keep_seq          (keep_seq[3]),
    .successor_seq     (successor_seq[3])
  );

  // Merger and egress
  logic        beat_valid;
  logic [1:0]  beat_stream;
  logic        beat_last;
  logic        credit_return;

  logic [3:0]  mode_mask;
  logic        switch_start;
  logic [3:0]  switch_mask;
  logic [2:0]  switch_epoch;
  logic        switch_done;
  logic [15:0] skip_timeout;
  logic [15:0] switch_timeout;
  logic [15:0] resync_run;

  logic [3:0]  merger_active;
  logic        merger_synced;
  logic [3:0]  late_pulse;
  logic [3:0]  released_pulse;
  logic [15:0] lost_add;
  logic        skip_pulse;
  logic        resync_pulse;

  acm_merger #(
    .EGRESS_DEPTH (EGRESS_DEPTH),
    .BUFFER_PAIRS (BUFFER_PAIRS)
  ) u_merger (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .front_valid    (front_valid),
    .front_seq      (front_seq),
    .front_seq_next (front_seq_next),
    .front_len      (front_len),
    .front_epoch    (front_epoch),
    .front_address  (front_address),
    .keep_seq       (keep_seq),
    .successor_seq  (successor_seq),
    .pop            (pop),
    .read_enable    (read_enable),
    .read_pointer   (read_pointer),
    .skip_pairs     (skip_pairs),
    .beat_valid     (beat_valid),
    .beat_stream    (beat_stream),
    .beat_last      (beat_last),
    .credit_return  (credit_return),
    .mode_mask      (mode_mask),
    .switch_start   (switch_start),
    .switch_mask    (switch_mask),
    .switch_epoch   (switch_epoch),
    .switch_done    (switch_done),
    .skip_timeout   (skip_timeout),
    .switch_timeout (switch_timeout),
    .resync_run     (resync_run),
    .merger_active  (merger_active),
    .merger_synced  (merger_synced),
    .late_pulse     (late_pulse),
    .released_pulse (released_pulse),
    .lost_add       (lost_add),
    .skip_pulse     (skip_pulse),
    .resync_pulse   (resync_pulse)
  );

  acm_egress #(
    .DEPTH (EGRESS_DEPTH)
  ) u_egress (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_stream   (beat_stream),
    .beat_last     (beat_last),
    .read_data     (read_data),
    .credit_return (credit_return),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser)
  );

  // Configuration and status
  logic         reg_valid;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic [1:0]   reg_status;
  logic         cfg_error_pulse;

  logic         ctrl_auto;
  logic         switch_request;
  logic [2:0]   switch_row;
  logic [3:0]   tracker_shift;
  logic [3:0]   tracker_slope_shift;
  logic [7:0]   tracker_slope_limit;
  logic [15:0]  tracker_dwell;
  logic [127:0] row_link_table;
  logic [255:0] row_levels_table;

  logic [2:0]   active_row;
  logic [2:0]   active_epoch;
  logic         switch_busy;
  logic         switch_pulse;
  logic [31:0]  quality;
  logic [23:0]  channel;

  logic [7:0]   accepted_inc;
  logic [7:0]   dropped_inc;
  logic [7:0]   malformed_inc;

  assign accepted_inc = {microwave_accepted[1], microwave_accepted[0],
                         1'b0, eband_accepted[1], 1'b0, eband_accepted[0]};
  assign dropped_inc = {microwave_dropped[1], microwave_dropped[0],
                        1'b0, eband_dropped[1], 1'b0, eband_dropped[0]};
  assign malformed_inc = {microwave_malformed[1], microwave_malformed[0],
                          1'b0, eband_malformed[1], 1'b0, eband_malformed[0]};

  acm_cfg_port u_cfg_port (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .cfg_in_valid    (cfg_in_valid),
    .cfg_in_ready    (cfg_in_ready),
    .cfg_in_data     (cfg_in_data),
    .cfg_in_last     (cfg_in_last),
    .cfg_out_valid   (cfg_out_valid),
    .cfg_out_ready   (cfg_out_ready),
    .cfg_out_data    (cfg_out_data),
    .cfg_out_last    (cfg_out_last),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .reg_status      (reg_status),
    .cfg_error_pulse (cfg_error_pulse)
  );

  // Bit 7 of the version byte marks the long-haul derivative
  acm_cfg_regs #(
    .VERSION_MARK (BUFFER_PAIRS > 512 ? 8'h80 : 8'h00)
  ) u_cfg_regs (
    .clk_core            (clk_core),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .reg_valid           (reg_valid),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_rdata           (reg_rdata),
    .reg_status          (reg_status),
    .cfg_error_pulse     (cfg_error_pulse),
    .ctrl_auto           (ctrl_auto),
    .switch_request      (switch_request),
    .switch_row          (switch_row),
    .skip_timeout        (skip_timeout),
    .switch_timeout      (switch_timeout),
    .resync_run          (resync_run),
    .tracker_shift       (tracker_shift),
    .tracker_slope_shift (tracker_slope_shift),
    .tracker_slope_limit (tracker_slope_limit),
    .tracker_dwell       (tracker_dwell),
    .row_link_table      (row_link_table),
    .row_levels_table    (row_levels_table),
    .active_row          (active_row),
    .active_epoch        (active_epoch),
    .switch_busy         (switch_busy),
    .mw_in_reset         (mw_in_reset),
    .merger_active       (merger_active),
    .merger_synced       (merger_synced),
    .quality             (quality),
    .channel             (channel),
    .accepted_inc        (accepted_inc),
    .dropped_inc         (dropped_inc),
    .malformed_inc       (malformed_inc),
    .late_pulse          (late_pulse),
    .released_pulse      (released_pulse),
    .lost_add            (lost_add),
    .skip_pulse          (skip_pulse),
    .resync_pulse        (resync_pulse),
    .switch_pulse        (switch_pulse)
  );

  // Tracker and mode controller
  logic       mw_report_valid;
  logic [7:0] mw_report_snr0;
  logic [7:0] mw_report_snr1;
  logic       step_request;
  logic [2:0] step_row;
  logic       step_allowed;
  logic       mw_command_valid;
  logic [7:0] mw_command_data;
  logic       mw_command_ack;

  acm_quality_tracker u_quality_tracker (
    .clk_core            (clk_core),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .eb_rpt_valid        (eb_rpt_valid),
    .eb_rpt_snr0         (eb_rpt_snr0),
    .eb_rpt_snr1         (eb_rpt_snr1),
    .eb_rpt_cond         (eb_rpt_cond),
    .mw_report_valid     (mw_report_valid),
    .mw_report_snr0      (mw_report_snr0),
    .mw_report_snr1      (mw_report_snr1),
    .ctrl_auto           (ctrl_auto),
    .tracker_shift       (tracker_shift),
    .tracker_slope_shift (tracker_slope_shift),
    .tracker_slope_limit (tracker_slope_limit),
    .tracker_dwell       (tracker_dwell),
    .row_link_table      (row_link_table),
    .row_levels_table    (row_levels_table),
    .active_row          (active_row),
    .step_allowed        (step_allowed),
    .switch_busy         (switch_busy),
    .step_request        (step_request),
    .step_row            (step_row),
    .quality             (quality),
    .channel             (channel)
  );

  acm_mode_controller u_mode_controller (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .switch_request   (switch_request),
    .switch_row       (switch_row),
    .step_request     (step_request),
    .step_row         (step_row),
    .ctrl_auto        (ctrl_auto),
    .row_link_table   (row_link_table),
    .mode_mask        (mode_mask),
    .switch_start     (switch_start),
    .switch_mask      (switch_mask),
    .switch_epoch     (switch_epoch),
    .switch_done      (switch_done),
    .eb_cmd_valid     (eb_cmd_valid),
    .eb_cmd_rank      (eb_cmd_rank),
    .eb_cmd_bw        (eb_cmd_bw),
    .eb_cmd_mod       (eb_cmd_mod),
    .eb_cmd_epoch     (eb_cmd_epoch),
    .mw_command_valid (mw_command_valid),
    .mw_command_data  (mw_command_data),
    .mw_command_ack   (mw_command_ack),
    .active_row       (active_row),
    .active_epoch     (active_epoch),
    .switch_busy      (switch_busy),
    .switch_pulse     (switch_pulse),
    .step_allowed     (step_allowed)
  );

  acm_mw_link u_mw_link (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .clk_mw           (clk_mw),
    .mw_rst_n         (mw_rst_n),
    .mw_xrst_n        (mw_xrst_n),
    .mw_rpt_valid     (mw_rpt_valid),
    .mw_rpt_snr0      (mw_rpt_snr0),
    .mw_rpt_snr1      (mw_rpt_snr1),
    .mw_cmd_valid     (mw_cmd_valid),
    .mw_cmd_bw        (mw_cmd_bw),
    .mw_cmd_mod       (mw_cmd_mod),
    .mw_cmd_epoch     (mw_cmd_epoch),
    .mw_report_valid  (mw_report_valid),
    .mw_report_snr0   (mw_report_snr0),
    .mw_report_snr1   (mw_report_snr1),
    .mw_command_valid (mw_command_valid),
    .mw_command_data  (mw_command_data),
    .mw_command_ack   (mw_command_ack)
  );

endmodule
