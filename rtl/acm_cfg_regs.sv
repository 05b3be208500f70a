// Register file and status counters. A write lands at the end of its reg_valid
// cycle, and a read samples the registers and counters as they stand in that
// cycle, so events of the cycle are counted after it. reg_rdata and reg_status
// follow one cycle later. CLEAR zeroes every counter at its own edge, which
// drops the events of that cycle.
module acm_cfg_regs #(
  parameter logic [7:0] VERSION_MARK = 8'h00
) (
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic [1:0]   reg_status,
  input  logic         cfg_error_pulse,

  output logic         ctrl_auto,
  output logic         switch_request,
  output logic [2:0]   switch_row,
  output logic [15:0]  skip_timeout,
  output logic [15:0]  switch_timeout,
  output logic [15:0]  resync_run,
  output logic [3:0]   tracker_shift,
  output logic [3:0]   tracker_slope_shift,
  output logic [7:0]   tracker_slope_limit,
  output logic [15:0]  tracker_dwell,
  output logic [127:0] row_link_table,
  output logic [255:0] row_levels_table,

  input  logic [2:0]   active_row,
  input  logic [2:0]   active_epoch,
  input  logic         switch_busy,
  input  logic         mw_in_reset,
  input  logic [3:0]   merger_active,
  input  logic         merger_synced,
  input  logic [31:0]  quality,
  input  logic [23:0]  channel,

  input  logic [7:0]   accepted_inc,
  input  logic [7:0]   dropped_inc,
  input  logic [7:0]   malformed_inc,
  input  logic [3:0]   late_pulse,
  input  logic [3:0]   released_pulse,
  input  logic [15:0]  lost_add,
  input  logic         skip_pulse,
  input  logic         resync_pulse,
  input  logic         switch_pulse
);

  localparam logic [23:0] BLOCK_NAME = 24'h41434D;
  localparam logic [7:0] BLOCK_VERSION = 8'h01;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd1;
  localparam logic [1:0] STATUS_READ_ONLY = 2'd3;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_SWITCH = 8'h02;
  localparam logic [7:0] ADDR_SKIP_TIMEOUT = 8'h03;
  localparam logic [7:0] ADDR_SWITCH_TIMEOUT = 8'h04;
  localparam logic [7:0] ADDR_RESYNC_RUN = 8'h05;
  localparam logic [7:0] ADDR_TRACKER = 8'h06;
  localparam logic [7:0] ADDR_STATUS = 8'h07;
  localparam logic [7:0] ADDR_CLEAR = 8'h08;
  localparam logic [7:0] ADDR_QUALITY = 8'h09;
  localparam logic [7:0] ADDR_CHANNEL = 8'h0A;

  // Reset values. The mode table is a plain fade ladder with row r at bit 16r
  // or 32r, and the configuration words are SKIP_TIMEOUT to TRACKER.
  localparam logic [127:0] RESET_LINK = {
    {5{16'hC980}}, 16'hDB99, 16'h5BBD, 16'h3BDE
  };
  localparam logic [255:0] RESET_LEVELS = {
    {5{32'h50002000}}, 32'h60303010, 32'h70404020, 32'hFF50FF30
  };
  localparam logic [127:0] RESET_CONFIG = {
    32'h0400F843, 32'h00000040, 32'h00000400, 32'h00000040
  };

  logic        in_reset;
  logic        write_access;
  logic        read_access;
  logic        clear;
  logic [31:0] config_word [4];
  logic [31:0] status_word;
  logic [31:0] read_value;
  logic        read_known;
  logic        read_only;
  logic [31:0] stream_count [4][5];
  logic [31:0] global_count [5];
  logic [15:0] global_step [5];
  logic        rdata_clk;
  logic [7:0]  version;

  assign write_access = reg_valid && reg_write;
  assign read_access = reg_valid && !reg_write;
  assign clear = write_access && (reg_addr == ADDR_CLEAR) && reg_wdata[0];

  // Clock gates also open while the core reset is held, so that the registers
  // behind them reset on a clock edge as well. A simulation that holds the
  // reset low from time zero shows no falling edge and needs this.
  assign in_reset = !core_rst_n;

  // Single-bit and short registers
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ctrl_auto <= 1'b1;
      switch_row <= '0;
      switch_request <= 1'b0;
    end else begin
      if (write_access && (reg_addr == ADDR_CONTROL)) begin
        ctrl_auto <= reg_wdata[0];
      end
      if (write_access && (reg_addr == ADDR_SWITCH)) begin
        switch_row <= reg_wdata[2:0];
      end
      switch_request <= write_access && (reg_addr == ADDR_SWITCH);
    end
  end

  // Configuration words: SKIP_TIMEOUT, SWITCH_TIMEOUT, RESYNC_RUN, TRACKER
  for (genvar word = 0; word < 4; word++) begin : g_word
    localparam int WIDTH = (word == 3) ? 32 : 16;
    logic             word_clk;
    logic [WIDTH-1:0] value;

    acm_clock_gate u_gate (
      .clk         (clk_core),
      .enable      ((write_access && (reg_addr == ADDR_SKIP_TIMEOUT + 8'(word))) || in_reset),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        value <= RESET_CONFIG[32 * word +: WIDTH];
      end else begin
        value <= reg_wdata[WIDTH-1:0];
      end
    end

    assign config_word[word] = 32'(value);
  end

  assign skip_timeout = config_word[0][15:0];
  assign switch_timeout = config_word[1][15:0];
  assign resync_run = config_word[2][15:0];
  assign tracker_shift = config_word[3][3:0];
  assign tracker_slope_shift = config_word[3][7:4];
  assign tracker_slope_limit = config_word[3][15:8];
  assign tracker_dwell = config_word[3][31:16];

  // Mode table rows
  for (genvar row = 0; row < 8; row++) begin : g_row
    logic        link_clk;
    logic        levels_clk;
    logic [15:0] link;
    logic [31:0] levels;

    acm_clock_gate u_link_gate (
      .clk         (clk_core),
      .enable      ((write_access && (reg_addr == 8'(8'h10 + 2 * row))) || in_reset),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    acm_clock_gate u_levels_gate (
      .clk         (clk_core),
      .enable      ((write_access && (reg_addr == 8'(8'h11 + 2 * row))) || in_reset),
      .test_enable (scan_en),
      .gated_clk   (levels_clk)
    );

    always_ff @(posedge link_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        link <= RESET_LINK[16 * row +: 16];
      end else begin
        link <= reg_wdata[15:0];
      end
    end

    always_ff @(posedge levels_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        levels <= RESET_LEVELS[32 * row +: 32];
      end else begin
        levels <= reg_wdata;
      end
    end

    assign row_link_table[16 * row +: 16] = link;
    assign row_levels_table[32 * row +: 32] = levels;
  end

  // Stream counters: ACCEPTED, DROPPED, MALFORMED, LATE, RELEASED
  for (genvar stream = 0; stream < 4; stream++) begin : g_stream
    logic [1:0] step [5];

    assign step[0] = accepted_inc[2 * stream +: 2];
    assign step[1] = dropped_inc[2 * stream +: 2];
    assign step[2] = malformed_inc[2 * stream +: 2];
    assign step[3] = {1'b0, late_pulse[stream]};
    assign step[4] = {1'b0, released_pulse[stream]};

    for (genvar kind = 0; kind < 5; kind++) begin : g_kind
      logic        count_clk;
      logic [31:0] count;

      acm_clock_gate u_gate (
        .clk         (clk_core),
        .enable      (clear || (step[kind] != 2'd0) || in_reset),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
      );

      always_ff @(posedge count_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          count <= '0;
        end else if (clear) begin
          count <= '0;
        end else begin
          count <= count + 32'(step[kind]);
        end
      end

      assign stream_count[stream][kind] = count;
    end
  end

  // LOST, SKIPS, SWITCHES, RESYNCS, CFG_ERRORS
  assign global_step[0] = lost_add;
  assign global_step[1] = {15'd0, skip_pulse};
  assign global_step[2] = {15'd0, switch_pulse};
  assign global_step[3] = {15'd0, resync_pulse};
  assign global_step[4] = {15'd0, cfg_error_pulse};

  for (genvar index = 0; index < 5; index++) begin : g_global
    logic        count_clk;
    logic [31:0] count;

    acm_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (clear || (global_step[index] != 16'd0) || in_reset),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        count <= '0;
      end else if (clear) begin
        count <= '0;
      end else begin
        count <= count + 32'(global_step[index]);
      end
    end

    assign global_count[index] = count;
  end

  // Version byte from tie-cell pairs
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : gen_version
    acm_version_bit #(
      .VALUE (BLOCK_VERSION[bit_index] | VERSION_MARK[bit_index])
    ) u_bit (
      .value (version[bit_index])
    );
  end

  // Read and status decode
  assign status_word = {19'd0, merger_synced, merger_active, mw_in_reset, switch_busy, active_epoch, active_row};

  always_comb begin
    read_value = '0;
    read_known = 1'b1;
    read_only = 1'b1;
    if (reg_addr[7:4] == 4'h1) begin
      read_only = 1'b0;
      read_value = reg_addr[0] ? row_levels_table[32 * reg_addr[3:1] +: 32]
                               : {16'd0, row_link_table[16 * reg_addr[3:1] +: 16]};
    end else if (reg_addr[7:5] == 3'b010) begin
      read_known = reg_addr[2:0] <= 3'd4;
      if (read_known) begin
        read_value = stream_count[reg_addr[4:3]][reg_addr[2:0]];
      end
    end else if (reg_addr[7:3] == 5'b01100) begin
      read_known = reg_addr[2:0] <= 3'd4;
      if (read_known) begin
        read_value = global_count[reg_addr[2:0]];
      end
    end else begin
      case (reg_addr)
        ADDR_ID: read_value = {BLOCK_NAME, version};
        ADDR_CONTROL: begin
          read_only = 1'b0;
          read_value = {31'd0, ctrl_auto};
        end
        ADDR_SWITCH: begin
          read_only = 1'b0;
          read_value = {29'd0, switch_row};
        end
        ADDR_SKIP_TIMEOUT,
        ADDR_SWITCH_TIMEOUT,
        ADDR_RESYNC_RUN,
        ADDR_TRACKER: begin
          read_only = 1'b0;
          read_value = config_word[2'(reg_addr - ADDR_SKIP_TIMEOUT)];
        end
        ADDR_STATUS: read_value = status_word;
        ADDR_CLEAR: read_only = 1'b0;
        ADDR_QUALITY: read_value = quality;
        ADDR_CHANNEL: read_value = {8'd0, channel};
        default: read_known = 1'b0;
      endcase
    end
  end

  // Read data holds until the next read
  acm_clock_gate u_rdata_gate (
    .clk         (clk_core),
    .enable      (read_access || in_reset),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_value;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_status <= STATUS_DONE;
    end else if (reg_valid) begin
      if (!read_known) begin
        reg_status <= STATUS_NO_REGISTER;
      end else if (reg_write && read_only) begin
        reg_status <= STATUS_READ_ONLY;
      end else begin
        reg_status <= STATUS_DONE;
      end
    end
  end

endmodule
