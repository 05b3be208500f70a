`timescale 1ns/1ps
// Late segments on mw1 popped with a successor queued, then mw1's buffer filled to the pair
module acm_late_pop_tb;
  import acm_reference_model::*;

  real    core_period_ns = 8.333;
  int     error_count = 0;
  longint core_cycle = 0;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic clk_mw = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_mw_n = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #1.3;
    forever #5.0 clk_mw = ~clk_mw;
  end

  always @(posedge clk_core) core_cycle++;

  // Stream pins
  typedef struct packed {
    logic        valid;
    logic        start;
    logic [31:0] data;
    logic [15:0] seq;
    logic [1:0]  len;
    logic [2:0]  epoch;
  } pins_t;

  localparam int EB0 = 0;
  localparam int EB1 = 1;
  localparam int MW1 = 3;

  pins_t eb0_pins = '0;
  pins_t eb1_pins = '0;
  pins_t mw0_pins = '0;
  pins_t mw1_pins = '0;

  // Egress
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic [1:0]  m_axis_tuser;

  // Configuration packets
  logic        cfg_in_valid = 1'b0;
  logic        cfg_in_ready;
  logic [31:0] cfg_in_data = 32'd0;
  logic        cfg_in_last = 1'b0;
  logic        cfg_out_valid;
  logic        cfg_out_ready = 1'b1;
  logic [31:0] cfg_out_data;
  logic        cfg_out_last;

  // Outputs nobody reads
  logic       eb_cmd_valid;
  logic [1:0] eb_cmd_rank;
  logic [1:0] eb_cmd_bw;
  logic [2:0] eb_cmd_mod;
  logic [2:0] eb_cmd_epoch;
  logic       mw_cmd_valid;
  logic [1:0] mw_cmd_bw;
  logic [2:0] mw_cmd_mod;
  logic [2:0] mw_cmd_epoch;
  logic [7:0] scan_out;

  cliffrose_acm dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_mw        (clk_mw),
    .rst_mw_n      (rst_mw_n),
    .eb0_valid     (eb0_pins.valid),
    .eb0_data      (eb0_pins.data),
    .eb0_start     (eb0_pins.start),
    .eb0_seq       (eb0_pins.seq),
    .eb0_len       (eb0_pins.len),
    .eb0_epoch     (eb0_pins.epoch),
    .eb1_valid     (eb1_pins.valid),
    .eb1_data      (eb1_pins.data),
    .eb1_start     (eb1_pins.start),
    .eb1_seq       (eb1_pins.seq),
    .eb1_len       (eb1_pins.len),
    .eb1_epoch     (eb1_pins.epoch),
    .mw0_valid     (mw0_pins.valid),
    .mw0_data      (mw0_pins.data),
    .mw0_start     (mw0_pins.start),
    .mw0_seq       (mw0_pins.seq),
    .mw0_len       (mw0_pins.len),
    .mw0_epoch     (mw0_pins.epoch),
    .mw1_valid     (mw1_pins.valid),
    .mw1_data      (mw1_pins.data),
    .mw1_start     (mw1_pins.start),
    .mw1_seq       (mw1_pins.seq),
    .mw1_len       (mw1_pins.len),
    .mw1_epoch     (mw1_pins.epoch),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .eb_rpt_valid  (1'b0),
    .eb_rpt_snr0   (8'd0),
    .eb_rpt_snr1   (8'd0),
    .eb_rpt_cond   (8'd0),
    .eb_cmd_valid  (eb_cmd_valid),
    .eb_cmd_rank   (eb_cmd_rank),
    .eb_cmd_bw     (eb_cmd_bw),
    .eb_cmd_mod    (eb_cmd_mod),
    .eb_cmd_epoch  (eb_cmd_epoch),
    .mw_rpt_valid  (1'b0),
    .mw_rpt_snr0   (8'd0),
    .mw_rpt_snr1   (8'd0),
    .mw_cmd_valid  (mw_cmd_valid),
    .mw_cmd_bw     (mw_cmd_bw),
    .mw_cmd_mod    (mw_cmd_mod),
    .mw_cmd_epoch  (mw_cmd_epoch),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_last   (cfg_in_last),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_last  (cfg_out_last),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // ------------------------------------------------------------------
  // Run end

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20) $display("ERROR at core cycle %0d: %s", core_cycle, message);
  endfunction

  int segments_checked = 0;

  task automatic end_run();
    $display("late_pop: %0d segments checked at the egress, %0d errors", segments_checked, error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #200_000;
    fail("watchdog: the run passed 200 us");
    end_run();
  end

  // ------------------------------------------------------------------
  // Segments and their fates
  // Every word is named by payload_word, so a beat at the egress tells
  // which segment and word it carries.

  typedef enum int {FATE_RELEASED, FATE_LATE, FATE_DROPPED} fate_t;

  typedef struct {
    int          stream;
    logic [15:0] seq;
    int          len;
    int          index;
  } segment_t;

  pins_t    stream_words [4][$];
  segment_t expected [$];
  int       sent [4];
  int       accepted [4];
  int       late [4];
  int       dropped [4];
  int       released [4];

  initial begin
    for (int s = 0; s < 4; s++) begin
      sent[s] = 0;
      accepted[s] = 0;
      late[s] = 0;
      dropped[s] = 0;
      released[s] = 0;
    end
  end

  function automatic segment_t send(int stream, logic [15:0] seq, int len, fate_t fate);
    segment_t segment;
    pins_t    word;
    segment.stream = stream;
    segment.seq = seq;
    segment.len = len;
    segment.index = sent[stream];
    sent[stream]++;
    for (int w = 0; w < 2 * (len + 1); w++) begin
      word = '0;
      word.valid = 1'b1;
      word.start = w == 0;
      word.data = payload_word(stream, segment.index, seq, w);
      if (w == 0) begin
        word.seq = seq;
        word.len = 2'(len);
      end
      stream_words[stream].push_back(word);
    end
    case (fate)
      FATE_RELEASED: begin
        accepted[stream]++;
        released[stream]++;
      end
      FATE_LATE: begin
        accepted[stream]++;
        late[stream]++;
      end
      FATE_DROPPED: dropped[stream]++;
      default: ;
    endcase
    return segment;
  endfunction

  // Expectations are queued in release order, which may differ from the order sent
  function automatic void expect_release(segment_t segment);
    expected.push_back(segment);
  endfunction

  function automatic string describe(logic [31:0] word);
    logic [31:0] fields = unmix32(word);
    return $sformatf("stream %0d segment %0d seq %0d word %0d", fields[31:30], fields[26:16], fields[15:0],
                     fields[29:27]);
  endfunction

  // ------------------------------------------------------------------
  // Pin drivers
  // Inputs change 1 ns after their clock's edge, so they never race the
  // block's gated clocks.

  bit          ready = 1'b1;
  logic [31:0] cfg_words [$];
  bit          cfg_lasts [$];
  bit          cfg_taken = 1'b0;

  always @(posedge clk_core) begin
    #1.0;
    eb0_pins = stream_words[EB0].size() > 0 ? stream_words[EB0].pop_front() : '0;
    eb1_pins = stream_words[EB1].size() > 0 ? stream_words[EB1].pop_front() : '0;
    m_axis_tready = ready;
    if (cfg_taken) begin
      void'(cfg_words.pop_front());
      void'(cfg_lasts.pop_front());
    end
    cfg_in_valid = cfg_words.size() > 0;
    cfg_in_data = cfg_words.size() > 0 ? cfg_words[0] : 32'd0;
    cfg_in_last = cfg_lasts.size() > 0 ? cfg_lasts[0] : 1'b0;
  end

  always @(posedge clk_mw) begin
    #1.0;
    mw1_pins = stream_words[MW1].size() > 0 ? stream_words[MW1].pop_front() : '0;
  end

  // ------------------------------------------------------------------
  // Port monitors
  // Outputs are sampled at the falling edge, where they hold the values
  // that the next rising edge transfers.

  typedef struct {
    logic [31:0] header;
    logic [31:0] value;
    int          words;
  } response_t;

  response_t   responses [$];
  response_t   packet;
  int          beat = 0;
  bit          held = 1'b0;
  logic [66:0] held_beat;

  initial packet = '{32'd0, 32'd0, 0};

  function automatic void check_beat();
    segment_t    segment;
    logic [63:0] want;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected beat of stream %0d: %s", m_axis_tuser, describe(m_axis_tdata[31:0])));
      return;
    end
    segment = expected[0];
    want = {payload_word(segment.stream, segment.index, segment.seq, 2 * beat + 1),
            payload_word(segment.stream, segment.index, segment.seq, 2 * beat)};
    if (m_axis_tuser != 2'(segment.stream))
      fail($sformatf("beat %0d of seq %0d tagged stream %0d, expected %0d", beat, segment.seq, m_axis_tuser,
                     segment.stream));
    if (m_axis_tdata != want)
      fail($sformatf("beat %0d of stream %0d seq %0d carries %s / %s", beat, segment.stream, segment.seq,
                     describe(m_axis_tdata[31:0]), describe(m_axis_tdata[63:32])));
    if (m_axis_tlast != (beat == segment.len))
      fail($sformatf("beat %0d of stream %0d seq %0d (%0d pairs) has tlast %0b", beat, segment.stream,
                     segment.seq, segment.len + 1, m_axis_tlast));
    if (beat == segment.len || m_axis_tlast) begin
      void'(expected.pop_front());
      segments_checked++;
      beat = 0;
    end else begin
      beat++;
    end
  endfunction

  always @(negedge clk_core) begin
    cfg_taken = cfg_in_valid && cfg_in_ready;
    if (rst_core_n) begin
      if (held && !(m_axis_tvalid && {m_axis_tlast, m_axis_tuser, m_axis_tdata} == held_beat))
        fail("egress beat changed while m_axis_tready was low");
      if (m_axis_tvalid && m_axis_tready) check_beat();
      held = m_axis_tvalid && !m_axis_tready;
      held_beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};

      if (cfg_out_valid && cfg_out_ready) begin
        if (packet.words == 0) packet.header = cfg_out_data;
        else packet.value = cfg_out_data;
        packet.words++;
        if (cfg_out_last) begin
          responses.push_back(packet);
          packet = '{32'd0, 32'd0, 0};
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Configuration requests, one at a time

  logic [5:0] cfg_tag = 6'd1;

  task automatic cfg_request(logic [1:0] op, logic [7:0] address, logic [31:0] data, output logic [31:0] value);
    response_t   response;
    logic [31:0] header = {op, cfg_tag, 16'd0, address};
    int          waited = 0;
    cfg_words.push_back(header);
    cfg_lasts.push_back(op == OP_READ);
    if (op == OP_WRITE) begin
      cfg_words.push_back(data);
      cfg_lasts.push_back(1'b1);
    end
    while (responses.size() == 0 && waited < 500) begin
      @(posedge clk_core);
      waited++;
    end
    value = 32'd0;
    if (responses.size() == 0) begin
      fail($sformatf("no response to the request for address %h", address));
      end_run();
    end
    response = responses.pop_front();
    if (response.header != {op, cfg_tag, STATUS_DONE, 8'd0, address})
      fail($sformatf("response header %h to address %h, expected %h", response.header, address,
                     {op, cfg_tag, STATUS_DONE, 8'd0, address}));
    if (response.words != (op == OP_READ ? 2 : 1))
      fail($sformatf("response to address %h has %0d words", address, response.words));
    value = response.value;
    cfg_tag++;
  endtask

  task automatic cfg_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    cfg_request(OP_WRITE, address, data, unused);
  endtask

  task automatic check_register(logic [7:0] address, logic [31:0] mask, logic [31:0] want, string name);
    logic [31:0] value;
    cfg_request(OP_READ, address, 32'd0, value);
    if ((value & mask) != (want & mask))
      fail($sformatf("%s reads %0d (%h), expected %0d", name, value & mask, value, want & mask));
  endtask

  // ------------------------------------------------------------------
  // Steps

  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  function automatic int words_pending();
    int count = 0;
    for (int s = 0; s < 4; s++) count += stream_words[s].size();
    return count;
  endfunction

  task automatic wait_drained(string step, int limit);
    int waited = 0;
    while ((expected.size() > 0 || words_pending() > 0) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (expected.size() > 0) begin
      fail($sformatf("%s: stream %0d seq %0d and %0d more never left", step, expected[0].stream,
                     expected[0].seq, expected.size() - 1));
      end_run();
    end
  endtask

  localparam string STREAM_NAME [4] = '{"eb0", "eb1", "mw0", "mw1"};

  task automatic check_counters();
    logic [7:0] base;
    cycles(40);
    for (int s = 0; s < 4; s++) begin
      if (s == 2) continue;
      base = ADDR_STREAM + 8'(8 * s);
      check_register(base + 8'(KIND_ACCEPTED), 32'hFFFF_FFFF, accepted[s], {STREAM_NAME[s], " ACCEPTED"});
      check_register(base + 8'(KIND_DROPPED), 32'hFFFF_FFFF, dropped[s], {STREAM_NAME[s], " DROPPED"});
      check_register(base + 8'(KIND_MALFORMED), 32'hFFFF_FFFF, 0, {STREAM_NAME[s], " MALFORMED"});
      check_register(base + 8'(KIND_LATE), 32'hFFFF_FFFF, late[s], {STREAM_NAME[s], " LATE"});
      check_register(base + 8'(KIND_RELEASED), 32'hFFFF_FFFF, released[s], {STREAM_NAME[s], " RELEASED"});
    end
    check_register(ADDR_LOST, 32'hFFFF_FFFF, 0, "LOST");
    check_register(ADDR_SKIPS, 32'hFFFF_FFFF, 0, "SKIPS");
    check_register(ADDR_RESYNCS, 32'hFFFF_FFFF, 0, "RESYNCS");
    // Row 0, no switch, synced, with eb0 and eb1 still the active set
    check_register(ADDR_STATUS, 32'h0000_1FFF, 32'h0000_1300, "STATUS");
  endtask

  initial begin
    segment_t    fill [$];
    logic [15:0] next;
    int          late_len [4] = '{1, 3, 0, 2};
    int          behind [4] = '{1, 32768, 100, 7};

    // Reset, with the microwave side released first
    #0.5;
    rst_core_n = 1'b0;
    rst_mw_n = 1'b0;
    cycles(8);
    #(core_period_ns * 0.37);
    rst_mw_n = 1'b1;
    #(core_period_ns * 0.21);
    rst_core_n = 1'b1;
    cycles(8);

    // The tracker stays out of it, and no front may time out while mw1 fills
    cfg_write(ADDR_CONTROL, 32'd0);
    cfg_write(ADDR_SKIP_TIMEOUT, 32'h0000_FFFF);
    cycles(20);

    // Sync on eb0 and eb1, the active set after reset. The numbers wrap
    // during the run.
    next = 16'hFFF6;
    expect_release(send(EB0, next, 0, FATE_RELEASED));
    expect_release(send(EB1, next + 16'd1, 0, FATE_RELEASED));
    next += 16'd2;
    wait_drained("sync", 200);

    // Late fronts with a successor queued
    // With the egress stalled, the first two of eb0's four in-order segments
    // fill the eight egress entries and hold the merger at next + 2, so mw1's
    // late segment and its in-order successor are both queued before any pop.
    // Once the egress drains, the late front goes first and the successor
    // follows eb0's last segment. The distances behind next + 2 include the
    // repeat of the number just released and the first late distance, 32768.
    for (int k = 0; k < 4; k++) begin
      ready = 1'b0;
      for (int n = 0; n < 4; n++) expect_release(send(EB0, next + 16'(n), 3, FATE_RELEASED));
      cycles(60);
      void'(send(MW1, next + 16'd2 - 16'(behind[k]), late_len[k], FATE_LATE));
      expect_release(send(MW1, next + 16'd4, (late_len[k] + 2) % 4, FATE_RELEASED));
      cycles(100);
      ready = 1'b1;
      wait_drained($sformatf("late pop of %0d pairs", late_len[k] + 1), 400);
      next += 16'd5;
      cycles(20);
    end

    // Room left by the late pops
    // A late pop frees its pairs without a read, and a free count that is off
    // by a pair shows only when the buffer is full, so we fill mw1's buffer
    // to the pair. Its numbers run ahead of a missing one, so nothing is read
    // while it fills. Segments of 4 pairs take exactly BUFFER_PAIRS and the
    // single pair after them finds no room. eb0 then brings the missing
    // number and the whole buffer drains in order.
    cycles(100);
    for (int n = 1; n <= BUFFER_PAIRS / 4; n++) fill.push_back(send(MW1, next + 16'(n), 3, FATE_RELEASED));
    void'(send(MW1, next + 16'(BUFFER_PAIRS / 4 + 1), 0, FATE_DROPPED));
    while (stream_words[MW1].size() > 0) cycles(1);
    cycles(50);
    expect_release(send(EB0, next, 1, FATE_RELEASED));
    foreach (fill[n]) expect_release(fill[n]);
    wait_drained("full mw1 buffer", 2000);
    cycles(200);

    check_counters();
    end_run();
  end

endmodule
