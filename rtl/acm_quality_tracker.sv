// Quality tracker: first-order filters on the four SNRs and the E-band
// condition, the E-band quality q and its filtered slope m, and the step
// decision against the active row's levels. An E-band report moves through
// three stages (pin registers, filters, q), and the slope is updated in the
// cycle after q. Decisions wait for the first E-band report to reach q, since
// the filters hold nothing before it, and are not taken while a report is
// part way through, so that q, the condition and m are always of one report.
module acm_quality_tracker (
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         eb_rpt_valid,
  input  logic [7:0]   eb_rpt_snr0,
  input  logic [7:0]   eb_rpt_snr1,
  input  logic [7:0]   eb_rpt_cond,

  input  logic         mw_report_valid,
  input  logic [7:0]   mw_report_snr0,
  input  logic [7:0]   mw_report_snr1,

  input  logic         ctrl_auto,
  input  logic [3:0]   tracker_shift,
  input  logic [3:0]   tracker_slope_shift,
  input  logic [7:0]   tracker_slope_limit,
  input  logic [15:0]  tracker_dwell,
  input  logic [127:0] row_link_table,
  input  logic [255:0] row_levels_table,
  input  logic [2:0]   active_row,
  input  logic         switch_busy,
  input  logic         step_allowed,

  output logic         step_request,
  output logic [2:0]   step_row,
  output logic [31:0]  quality,
  output logic [23:0]  channel
);

  // f + (x - f) / 2^k, the step rounded away from zero
  // A truncated step stops short of the input, up to 2^k - 1 away, and a
  // slope that settles below zero would keep the tracker stepping down.
  // A rising step is the shifted difference plus one when any bit was shifted
  // out, so the carry goes into the final sum and no adder sits in front of
  // the shift.
  function automatic logic [7:0] filter_step(input logic [7:0] value, input logic [7:0] sample,
                                             input logic [3:0] shift);
    logic signed [8:0] difference;
    logic signed [8:0] step;
    logic [8:0]        lost;
    logic              round_up;
    difference = $signed({1'b0, sample}) - $signed({1'b0, value});
    step = difference >>> shift;
    lost = difference & ~(9'h1FF << shift);
    round_up = !difference[8] && (lost != 9'd0);
    return value + 8'(step) + 8'(round_up);
  endfunction

  // Same filter on the signed slope, nine bits wide, with the same carry
  function automatic logic signed [8:0] slope_step(input logic signed [8:0] value,
                                                   input logic signed [8:0] sample,
                                                   input logic [3:0] shift);
    logic signed [17:0] difference;
    logic signed [17:0] step;
    logic [17:0]        lost;
    logic               round_up;
    difference = 18'(sample) - 18'(value);
    step = difference >>> shift;
    lost = difference & ~(18'h3FFFF << shift);
    round_up = !difference[17] && (lost != 18'd0);
    return 9'(18'(value) + step + 18'(round_up));
  endfunction

  logic              in_reset;
  logic              pin_valid;
  logic [7:0]        pin_snr0;
  logic [7:0]        pin_snr1;
  logic [7:0]        pin_cond;
  logic              eband_seen;
  logic [7:0]        filtered_eb0;
  logic [7:0]        filtered_eb1;
  logic [7:0]        filtered_cond;
  logic              microwave_seen;
  logic [7:0]        filtered_mw0;
  logic [7:0]        filtered_mw1;
  logic              eband_clk;
  logic              microwave_clk;

  logic [1:0]        row_streams;
  logic [7:0]        quality_next;
  logic [7:0]        q;
  logic              filters_updated;
  logic              slope_due;
  logic              settled;
  logic              tracking;
  logic              slope_loaded;
  logic [7:0]        q_previous;
  logic signed [8:0] slope;
  logic [2:0]        slope_row;
  logic              rebase;
  logic signed [8:0] slope_sample;
  logic              slope_clk;
  logic signed [7:0] slope_view;

  logic [31:0]       row_levels;
  logic              step_down;
  logic              up_holds;
  logic              step_up;
  logic              may_step;
  logic [15:0]       holdoff;
  logic [15:0]       up_held;
  logic              holdoff_enable;
  logic              up_counting;
  logic              up_held_enable;
  logic              holdoff_clk;
  logic              up_held_clk;

  // Clock gates also open while the core reset is held, so that the registers
  // behind them reset on a clock edge as well. A simulation that holds the
  // reset low from time zero shows no falling edge and needs this.
  assign in_reset = !core_rst_n;

  // E-band report pin registers
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pin_valid <= 1'b0;
      pin_snr0 <= '0;
      pin_snr1 <= '0;
      pin_cond <= '0;
    end else begin
      pin_valid <= eb_rpt_valid;
      pin_snr0 <= eb_rpt_snr0;
      pin_snr1 <= eb_rpt_snr1;
      pin_cond <= eb_rpt_cond;
    end
  end

  // E-band filters; the first report loads them
  acm_clock_gate u_eband_gate (
    .clk         (clk_core),
    .enable      (pin_valid || in_reset),
    .test_enable (scan_en),
    .gated_clk   (eband_clk)
  );

  always_ff @(posedge eband_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      filtered_eb0 <= '0;
      filtered_eb1 <= '0;
      filtered_cond <= '0;
    end else if (!eband_seen) begin
      filtered_eb0 <= pin_snr0;
      filtered_eb1 <= pin_snr1;
      filtered_cond <= pin_cond;
    end else begin
      filtered_eb0 <= filter_step(filtered_eb0, pin_snr0, tracker_shift);
      filtered_eb1 <= filter_step(filtered_eb1, pin_snr1, tracker_shift);
      filtered_cond <= filter_step(filtered_cond, pin_cond, tracker_shift);
    end
  end

  // Microwave filters
  acm_clock_gate u_microwave_gate (
    .clk         (clk_core),
    .enable      (mw_report_valid || in_reset),
    .test_enable (scan_en),
    .gated_clk   (microwave_clk)
  );

  always_ff @(posedge microwave_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      filtered_mw0 <= '0;
      filtered_mw1 <= '0;
    end else if (!microwave_seen) begin
      filtered_mw0 <= mw_report_snr0;
      filtered_mw1 <= mw_report_snr1;
    end else begin
      filtered_mw0 <= filter_step(filtered_mw0, mw_report_snr0, tracker_shift);
      filtered_mw1 <= filter_step(filtered_mw1, mw_report_snr1, tracker_shift);
    end
  end

  // Quality of the active row's E-band streams
  assign row_streams = row_link_table[16 * active_row + 12 +: 2];

  always_comb begin
    case (row_streams)
      2'b01: quality_next = filtered_eb0;
      2'b10: quality_next = filtered_eb1;
      2'b11: quality_next = (filtered_eb1 < filtered_eb0) ? filtered_eb1 : filtered_eb0;
      default: quality_next = 8'hFF;
    endcase
  end

  // The first E-band report sets the reference q, and the first update of m
  // after it loads m
  assign slope_sample = $signed({1'b0, q}) - $signed({1'b0, q_previous});

  // Row change
  // A new row can change which E-band streams make up q, so the first update
  // after it only takes the new reference and the jump never counts as slope.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slope_row <= '0;
      rebase <= 1'b0;
    end else begin
      slope_row <= active_row;
      if (active_row != slope_row) begin
        rebase <= 1'b1;
      end else if (slope_due) begin
        rebase <= 1'b0;
      end
    end
  end

  acm_clock_gate u_slope_gate (
    .clk         (clk_core),
    .enable      (slope_due || in_reset),
    .test_enable (scan_en),
    .gated_clk   (slope_clk)
  );

  always_ff @(posedge slope_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      q_previous <= '0;
      slope <= '0;
    end else begin
      q_previous <= q;
      if (tracking && !rebase) begin
        slope <= slope_loaded ? slope_step(slope, slope_sample, tracker_slope_shift) : slope_sample;
      end
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      eband_seen <= 1'b0;
      microwave_seen <= 1'b0;
      q <= '0;
      filters_updated <= 1'b0;
      slope_due <= 1'b0;
      tracking <= 1'b0;
      slope_loaded <= 1'b0;
    end else begin
      if (pin_valid) begin
        eband_seen <= 1'b1;
      end
      if (mw_report_valid) begin
        microwave_seen <= 1'b1;
      end
      q <= quality_next;
      filters_updated <= pin_valid;
      slope_due <= filters_updated;
      if (slope_due) begin
        tracking <= 1'b1;
        slope_loaded <= slope_loaded || (tracking && !rebase);
      end
    end
  end

  // Step rules
  assign row_levels = row_levels_table[32 * active_row +: 32];
  assign step_down = (active_row != 3'd7)
                     && ((q < row_levels[7:0])
                         || (filtered_cond < row_levels[23:16])
                         || (slope < $signed({tracker_slope_limit[7], tracker_slope_limit})));
  assign up_holds = (q >= row_levels[15:8])
                    && (filtered_cond >= row_levels[31:24])
                    && !slope[8];
  assign step_up = (active_row != 3'd0) && up_holds && (up_held >= tracker_dwell);
  assign settled = !filters_updated && !slope_due;
  assign may_step = ctrl_auto && tracking && settled && step_allowed && !step_request && (holdoff == 16'd0);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      step_request <= 1'b0;
      step_row <= '0;
    end else begin
      step_request <= may_step && (step_down || step_up);
      if (may_step && step_down) begin
        step_row <= active_row + 3'd1;
      end else if (may_step && step_up) begin
        step_row <= active_row - 3'd1;
      end
    end
  end

  // No step for tracker_dwell cycles after a switch
  assign holdoff_enable = switch_busy || (holdoff != 16'd0);

  acm_clock_gate u_holdoff_gate (
    .clk         (clk_core),
    .enable      (holdoff_enable || in_reset),
    .test_enable (scan_en),
    .gated_clk   (holdoff_clk)
  );

  always_ff @(posedge holdoff_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      holdoff <= '0;
    end else if (switch_busy) begin
      holdoff <= tracker_dwell;
    end else begin
      holdoff <= holdoff - 16'd1;
    end
  end

  // Cycles for which the step-up conditions have held. We count only while a
  // step may be taken, so after a switch a step up needs the quiet dwell and
  // then a full dwell of good conditions.
  assign up_counting = up_holds && !switch_busy && (holdoff == 16'd0);
  assign up_held_enable = up_counting ? (up_held != 16'hFFFF) : (up_held != 16'd0);

  acm_clock_gate u_up_held_gate (
    .clk         (clk_core),
    .enable      (up_held_enable || in_reset),
    .test_enable (scan_en),
    .gated_clk   (up_held_clk)
  );

  always_ff @(posedge up_held_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      up_held <= '0;
    end else if (up_counting) begin
      up_held <= up_held + 16'd1;
    end else begin
      up_held <= '0;
    end
  end

  // Status views; the slope saturates to eight bits
  always_comb begin
    if (slope > 9'sd127) begin
      slope_view = 8'sd127;
    end else if (slope < -9'sd128) begin
      slope_view = -8'sd128;
    end else begin
      slope_view = slope[7:0];
    end
  end

  assign quality = {filtered_mw1, filtered_mw0, filtered_eb1, filtered_eb0};
  assign channel = {q, slope_view, filtered_cond};

endmodule
