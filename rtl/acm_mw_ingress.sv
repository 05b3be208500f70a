// Write side of one microwave stream, with both ends of its crossings. The
// segment assembly and room check are those of the E-band ingress, on clk_mw.
// The descriptor write count and the event counts go to the core Gray coded,
// and the core's pop count and freed-pair count come back the same way. Every
// Gray register steps by one, so each synchronized sample is a value that the
// other side really held. There is no bypass, since this latency has no budget.
//
// The microwave ends of the crossings and the write positions are reset by
// mw_xrst_n (the core reset in this domain) and never by rst_mw_n alone, so
// that complete segments survive a microwave reset and the core side sees no
// step. The pin valid flop and the assembly are also cleared by mw_rst_n, at a
// clk_mw edge, because the buffer write port and the commit logic hang off
// them. A complete segment is committed one cycle after its last word from a
// single flag.
module acm_mw_ingress #(
  parameter int HEAD_DEPTH = 8,
  parameter int BUFFER_PAIRS = 512,
  parameter int DESCRIPTORS = 256,
  localparam int PAIR_WIDTH = $clog2(BUFFER_PAIRS),
  localparam int SLOT_WIDTH = $clog2(DESCRIPTORS)
) (
  input  logic        clk_mw,
  input  logic        mw_rst_n,
  input  logic        mw_xrst_n,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // Stream pins, clk_mw
  input  logic        stream_valid,
  input  logic [31:0] stream_data,
  input  logic        stream_start,
  input  logic [15:0] stream_seq,
  input  logic [1:0]  stream_len,
  input  logic [2:0]  stream_epoch,

  // Buffer write port, clk_mw
  output logic        buffer_write_enable_even,
  output logic        buffer_write_enable_odd,
  output logic [PAIR_WIDTH-1:0] buffer_write_address,
  output logic [31:0] buffer_write_data,

  // Descriptor queue write port, clk_mw
  output logic        queue_write_enable,
  output logic [SLOT_WIDTH-1:0] queue_write_address,
  output logic [31:0] queue_write_data,

  // Core side
  input  logic [PAIR_WIDTH:0] freed_count,
  input  logic [SLOT_WIDTH:0] pop_count,
  output logic [SLOT_WIDTH:0] queue_write_count,
  output logic [1:0]  accepted_inc,
  output logic [1:0]  dropped_inc,
  output logic [1:0]  malformed_inc
);

  // Codes are converted at the freed count's width, the widest, since every
  // segment takes a pair and DESCRIPTORS is never above BUFFER_PAIRS
  function automatic logic [PAIR_WIDTH:0] gray_of(input logic [PAIR_WIDTH:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [PAIR_WIDTH:0] binary_of(input logic [PAIR_WIDTH:0] gray);
    logic [PAIR_WIDTH:0] binary;
    binary[PAIR_WIDTH] = gray[PAIR_WIDTH];
    for (int i = PAIR_WIDTH - 1; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // Pin registers
  logic        pin_valid;
  logic [31:0] pin_data;
  logic        pin_start;
  logic [15:0] pin_seq;
  logic [1:0]  pin_len;
  logic [2:0]  pin_epoch;

  always_ff @(posedge clk_mw or negedge mw_xrst_n) begin
    if (!mw_xrst_n) begin
      pin_valid <= 1'b0;
    end else if (!mw_rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= stream_valid;
    end
  end

  always_ff @(posedge clk_mw) begin
    pin_data <= stream_data;
    pin_start <= stream_start;
    pin_seq <= stream_seq;
    pin_len <= stream_len;
    pin_epoch <= stream_epoch;
  end

  // Core positions, synchronized
  logic [PAIR_WIDTH:0] freed_gray;
  logic [SLOT_WIDTH:0] pop_gray;
  logic [PAIR_WIDTH:0] freed_gray_synced;
  logic [SLOT_WIDTH:0] pop_gray_synced;
  logic [PAIR_WIDTH:0] freed_synced;
  logic [SLOT_WIDTH:0] pop_synced;

  acm_sync #(
    .WIDTH (PAIR_WIDTH + 1)
  ) u_freed_sync (
    .clk      (clk_mw),
    .rst_n    (mw_xrst_n),
    .async_in (freed_gray),
    .sync_out (freed_gray_synced)
  );

  acm_sync #(
    .WIDTH (SLOT_WIDTH + 1)
  ) u_pop_sync (
    .clk      (clk_mw),
    .rst_n    (mw_xrst_n),
    .async_in (pop_gray),
    .sync_out (pop_gray_synced)
  );

  assign freed_synced = binary_of(freed_gray_synced);
  assign pop_synced = (SLOT_WIDTH + 1)'(binary_of((PAIR_WIDTH + 1)'(pop_gray_synced)));

  // Room check at the first word
  // A segment waiting for its commit already counts against the room.
  logic [PAIR_WIDTH:0] allocated;
  logic [SLOT_WIDTH:0] queue_write_pointer;
  logic                commit;
  logic [PAIR_WIDTH:0] allocated_now;
  logic [PAIR_WIDTH:0] buffer_used;
  logic [SLOT_WIDTH:0] queue_used;
  logic                buffer_room;
  logic                queue_room;
  logic                first_word;
  logic                accept;
  logic [1:0]          segment_len;

  // The crossing keeps a reused SRAM word clear of its read. A pair counts as
  // freed from the core edge that samples its read, and a slot from the pop
  // of the descriptor HEAD_DEPTH before its old one, by when the head has had
  // DESCRIPTORS - 1 commits to refill to HEAD_DEPTH - 1 entries and reads
  // in flight and so samples the slot's read by the next core edge; either
  // count then crosses a core Gray register and two clk_mw flops, and the
  // write comes later still.
  assign allocated_now = allocated + (commit ? (PAIR_WIDTH + 1)'(segment_len) + 1'b1 : '0);
  assign buffer_used = allocated_now - freed_synced;
  assign queue_used = queue_write_pointer + (SLOT_WIDTH + 1)'(commit) - pop_synced;
  assign buffer_room = buffer_used + (PAIR_WIDTH + 1)'(pin_len) < (PAIR_WIDTH + 1)'(BUFFER_PAIRS);
  assign queue_room = queue_used < (SLOT_WIDTH + 1)'(DESCRIPTORS + HEAD_DEPTH);
  assign first_word = pin_valid && pin_start;
  assign accept = first_word && buffer_room && queue_room;

  // Segment assembly
  logic        open;
  logic [2:0]  word_index;
  logic [15:0] segment_seq;
  logic [2:0]  segment_epoch;
  logic        segment_word;
  logic        last_word;
  logic        header_clk;

  assign segment_word = pin_valid && !pin_start && open;
  assign last_word = segment_word && word_index == {segment_len, 1'b1};

  always_ff @(posedge clk_mw or negedge mw_xrst_n) begin
    if (!mw_xrst_n) begin
      open <= 1'b0;
      word_index <= 3'd0;
    end else if (!mw_rst_n) begin
      open <= 1'b0;
      word_index <= 3'd0;
    end else if (first_word) begin
      open <= accept;
      word_index <= 3'd1;
    end else if (segment_word) begin
      open <= !last_word;
      word_index <= word_index + 3'd1;
    end
  end

  acm_clock_gate u_header_gate (
    .clk         (clk_mw),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    segment_seq <= pin_seq;
    segment_len <= pin_len;
    segment_epoch <= pin_epoch;
  end

  // Buffer writes
  assign buffer_write_enable_even = accept || (segment_word && !word_index[0]);
  assign buffer_write_enable_odd = segment_word && word_index[0];
  assign buffer_write_address = allocated_now[PAIR_WIDTH-1:0]
                                + (pin_start ? PAIR_WIDTH'(0) : PAIR_WIDTH'(word_index[2:1]));
  assign buffer_write_data = pin_data;

  // Commit
  // The header registers still hold the segment in the commit cycle, because
  // a new header is only loaded at its end.
  assign queue_write_enable = commit;
  assign queue_write_address = queue_write_pointer[SLOT_WIDTH-1:0];
  assign queue_write_data = 32'({allocated[PAIR_WIDTH-1:0], segment_epoch, segment_len,
                                 segment_seq});

  // Write positions and their Gray image
  // The Gray register follows the binary pointer one cycle later, after the
  // descriptor is in the SRAM.
  logic [SLOT_WIDTH:0] queue_write_gray;

  always_ff @(posedge clk_mw or negedge mw_xrst_n) begin
    if (!mw_xrst_n) begin
      commit <= 1'b0;
      allocated <= '0;
      queue_write_pointer <= '0;
      queue_write_gray <= '0;
    end else begin
      commit <= last_word;
      if (commit) begin
        allocated <= allocated_now;
        queue_write_pointer <= queue_write_pointer + 1'b1;
      end
      queue_write_gray <= (SLOT_WIDTH + 1)'(gray_of((PAIR_WIDTH + 1)'(queue_write_pointer)));
    end
  end

  // Event counts
  // Each count is a 3-bit Gray counter. The core samples faster than clk_mw,
  // so it never sees more than two steps between samples.
  logic [2:0] accepted_gray;
  logic [2:0] dropped_gray;
  logic [2:0] malformed_gray;

  function automatic logic [2:0] gray_step(input logic [2:0] gray);
    logic [2:0] binary;
    binary = 3'(binary_of((PAIR_WIDTH + 1)'(gray))) + 3'd1;
    return 3'(gray_of((PAIR_WIDTH + 1)'(binary)));
  endfunction

  always_ff @(posedge clk_mw or negedge mw_xrst_n) begin
    if (!mw_xrst_n) begin
      accepted_gray <= 3'd0;
      dropped_gray <= 3'd0;
      malformed_gray <= 3'd0;
    end else begin
      if (commit) begin
        accepted_gray <= gray_step(accepted_gray);
      end
      if (first_word && !accept) begin
        dropped_gray <= gray_step(dropped_gray);
      end
      if (first_word && open) begin
        malformed_gray <= gray_step(malformed_gray);
      end
    end
  end

  // Core end: write count
  logic [SLOT_WIDTH:0] queue_write_gray_synced;

  acm_sync #(
    .WIDTH (SLOT_WIDTH + 1)
  ) u_queue_write_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .async_in (queue_write_gray),
    .sync_out (queue_write_gray_synced)
  );

  assign queue_write_count = (SLOT_WIDTH + 1)'(binary_of(
                               (PAIR_WIDTH + 1)'(queue_write_gray_synced)));

  // Core end: events
  // The core keeps the last count it has added and reports the difference.
  logic [8:0] event_gray_synced;
  logic [2:0] accepted_seen;
  logic [2:0] dropped_seen;
  logic [2:0] malformed_seen;
  logic [2:0] accepted_now;
  logic [2:0] dropped_now;
  logic [2:0] malformed_now;

  acm_sync #(
    .WIDTH (9)
  ) u_event_sync (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .async_in ({malformed_gray, dropped_gray, accepted_gray}),
    .sync_out (event_gray_synced)
  );

  assign accepted_now = 3'(binary_of((PAIR_WIDTH + 1)'(event_gray_synced[2:0])));
  assign dropped_now = 3'(binary_of((PAIR_WIDTH + 1)'(event_gray_synced[5:3])));
  assign malformed_now = 3'(binary_of((PAIR_WIDTH + 1)'(event_gray_synced[8:6])));

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      accepted_seen <= 3'd0;
      dropped_seen <= 3'd0;
      malformed_seen <= 3'd0;
      accepted_inc <= 2'd0;
      dropped_inc <= 2'd0;
      malformed_inc <= 2'd0;
    end else begin
      accepted_seen <= accepted_now;
      dropped_seen <= dropped_now;
      malformed_seen <= malformed_now;
      accepted_inc <= 2'(accepted_now - accepted_seen);
      dropped_inc <= 2'(dropped_now - dropped_seen);
      malformed_inc <= 2'(malformed_now - malformed_seen);
    end
  end

  // Core end: positions for the room check
  // Late segments free several pairs at once, so the published freed count
  // walks up to the real one a step per cycle. Its lower bits are kept in
  // binary beside the Gray register and both load from the same next value,
  // so the step is a compare and an increment with no Gray decode. The top
  // bit of a Gray code is the binary top bit, so it is kept only once.
  logic [PAIR_WIDTH-1:0] freed_low;
  logic [PAIR_WIDTH:0]   freed_published;
  logic [PAIR_WIDTH:0]   freed_next;

  assign freed_published = {freed_gray[PAIR_WIDTH], freed_low};
  assign freed_next = freed_published + 1'b1;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      freed_low <= '0;
      freed_gray <= '0;
      pop_gray <= '0;
    end else begin
      if (freed_published != freed_count) begin
        freed_low <= freed_next[PAIR_WIDTH-1:0];
        freed_gray <= gray_of(freed_next);
      end
      pop_gray <= (SLOT_WIDTH + 1)'(gray_of((PAIR_WIDTH + 1)'(pop_count)));
    end
  end

endmodule
