// Release order over the four stream heads. In every free cycle the merger
// pops a late front or releases the equal or lowest one, and loads that
// stream's buffer read pointer, all in one cycle, so back-to-back one-beat
// segments leave at one beat per cycle. The order of the fronts and their
// place against the expected number come from flops: we compare each head's
// keep and successor candidates a cycle ahead, for every outcome the cycle
// can have, and the outcome picks what the flops take.
module acm_merger #(
  parameter int EGRESS_DEPTH = 8,
  parameter int BUFFER_PAIRS = 512,
  localparam int PAIR_WIDTH = $clog2(BUFFER_PAIRS)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Front descriptors
  input  logic [3:0]       front_valid,
  input  logic [3:0][15:0] front_seq,
  input  logic [3:0][15:0] front_seq_next,
  input  logic [3:0][1:0]  front_len,
  input  logic [3:0][2:0]  front_epoch,
  input  logic [3:0][PAIR_WIDTH-1:0] front_address,
  input  logic [3:0][15:0] keep_seq,
  input  logic [3:0][15:0] successor_seq,
  output logic [3:0]       pop,

  // Buffer reads
  output logic [3:0]       read_enable,
  output logic [3:0][PAIR_WIDTH-1:0] read_pointer,
  output logic [3:0][2:0]  skip_pairs,

  // Egress
  output logic             beat_valid,
  output logic [1:0]       beat_stream,
  output logic             beat_last,
  input  logic             credit_return,

  // Mode controller
  input  logic [3:0]       mode_mask,
  input  logic             switch_start,
  input  logic [3:0]       switch_mask,
  input  logic [2:0]       switch_epoch,
  output logic             switch_done,

  // Configuration
  input  logic [15:0]      skip_timeout,
  input  logic [15:0]      switch_timeout,
  input  logic [15:0]      resync_run,

  // Status and events
  output logic [3:0]       merger_active,
  output logic             merger_synced,
  output logic [3:0]       late_pulse,
  output logic [3:0]       released_pulse,
  output logic [15:0]      lost_add,
  output logic             skip_pulse,
  output logic             resync_pulse
);

  function automatic int width_of(input int largest);
    int width;
    width = 1;
    while ((1 << width) <= largest) begin
      width = width + 1;
    end
    return width;
  endfunction

  // Set when second - first, modulo 2^16, lies in 1 to 32767
  function automatic logic precedes(input logic [15:0] first, input logic [15:0] second);
    logic [15:0] difference;
    difference = second - first;
    return !difference[15] && difference[14:0] != 15'd0;
  endfunction

  function automatic logic is_behind(input logic [15:0] seq, input logic [15:0] target);
    logic [15:0] difference;
    difference = seq - target;
    return difference[15];
  endfunction

  localparam int CREDIT_WIDTH = width_of(EGRESS_DEPTH);

  logic [15:0]             expected_seq;
  logic                    synced;
  logic [15:0]             wait_count;
  logic [15:0]             late_run;
  logic [1:0]              beats_left;
  logic [1:0]              beat_stream_current;
  logic [CREDIT_WIDTH-1:0] credits;
  logic [3:0]              member;
  logic [3:0]              leaving;
  logic [3:0]              removed;
  logic                    in_switch;
  logic [2:0]              new_epoch;
  logic [3:0]              new_mask;
  logic [3:0]              seen;
  logic                    epoch_released;
  logic [15:0]             join_wait;

  // Comparison flops
  // lower[s][t], kept for t < s only since the scan reads no other, is set
  // when front s precedes front t. at_expected and behind place each front
  // against the expected number. A bit is read only where its fronts are valid.
  logic [3:0][3:0] lower;
  logic [3:0]      at_expected;
  logic [3:0]      behind;
  logic [3:0]      late;
  logic [3:0]      equal;

  assign late = front_valid & behind;
  assign equal = front_valid & at_expected;

  // Lowest front
  // Streams are scanned in index order and a later one wins only when it is
  // strictly lower. Equal numbers therefore go to the lower index, and fronts
  // spread over more than half the number circle get a fixed answer.
  logic [3:0] lowest;
  logic       below_lowest;

  always_comb begin
    lowest = 4'd0;
    for (int s = 0; s < 4; s++) begin
      below_lowest = 1'b0;
      for (int t = 0; t < s; t++) begin
        below_lowest = below_lowest | (lowest[t] & lower[s][t]);
      end
      if (front_valid[s] && (lowest == 4'd0 || below_lowest)) begin
        lowest = 4'd1 << s;
      end
    end
  end

  // Rule selection
  logic [3:0]  active;
  logic        free;
  logic        any_front;
  logic        all_present;
  logic [15:0] timeout;
  logic        timed_out;
  logic        late_found;
  logic        equal_found;
  logic        take_late;
  logic        take_equal;
  logic        take_lowest;
  logic        release_now;
  logic        skip;

  assign active = member & ~removed;
  assign free = beats_left == 2'd0 && credits != '0;
  assign any_front = front_valid != 4'd0;
  assign all_present = any_front && (active & ~front_valid) == 4'd0;
  assign timeout = in_switch ? switch_timeout : skip_timeout;
  assign timed_out = any_front && wait_count >= timeout;
  assign late_found = synced && late != 4'd0;
  assign equal_found = synced && equal != 4'd0;

  assign take_late = free && late_found;
  assign take_equal = free && !late_found && equal_found;
  assign take_lowest = free && !late_found && !equal_found && (all_present || timed_out);
  assign release_now = take_equal || take_lowest;
  assign skip = take_lowest && !all_present;

  // Outcome
  // Two one-hot vectors, both zero without credit. The encoded index is only
  // for the beat tag.
  logic [3:0] late_first;
  logic [3:0] equal_first;
  logic [3:0] late_pop;
  logic [3:0] release_select;
  logic [1:0] release_index;

  assign late_first = late & (~late + 4'd1);
  assign equal_first = equal & (~equal + 4'd1);
  assign late_pop = take_late ? late_first : 4'd0;
  assign release_select = take_equal ? equal_first : (take_lowest ? lowest : 4'd0);
  assign pop = late_pop | release_select;

  always_comb begin
    release_index = 2'd0;
    for (int s = 0; s < 4; s++) begin
      if (release_select[s]) begin
        release_index = 2'(s);
      end
    end
  end

  // Fields of the released front
  logic [15:0] release_seq_next;
  logic [1:0]  release_len;
  logic [2:0]  release_epoch;

  always_comb begin
    release_seq_next = '0;
    release_len = '0;
    release_epoch = '0;
    for (int s = 0; s < 4; s++) begin
      if (release_select[s]) begin
        release_seq_next = release_seq_next | front_seq_next[s];
        release_len = release_len | front_len[s];
        release_epoch = release_epoch | front_epoch[s];
      end
    end
  end

  // Beats of the current segment
  logic       continue_beat;
  logic       issue;
  logic [1:0] issue_stream;

  assign continue_beat = beats_left != 2'd0 && credits != '0;
  assign issue = release_now || continue_beat;
  assign issue_stream = release_now ? release_index : beat_stream_current;

  logic [CREDIT_WIDTH-1:0] credits_kept;

  assign credits_kept = credits + CREDIT_WIDTH'(credit_return);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beats_left <= 2'd0;
      beat_stream_current <= 2'd0;
      beat_valid <= 1'b0;
      beat_stream <= 2'd0;
      beat_last <= 1'b0;
      credits <= CREDIT_WIDTH'(EGRESS_DEPTH);
    end else begin
      if (release_now) begin
        beats_left <= release_len;
        beat_stream_current <= release_index;
      end else if (continue_beat) begin
        beats_left <= beats_left - 2'd1;
      end
      beat_valid <= issue;
      beat_stream <= issue_stream;
      beat_last <= release_now ? release_len == 2'd0 : beats_left == 2'd1;
      credits <= issue ? credits_kept - 1'b1 : credits_kept;
    end
  end

  // Read pointers
  // Each stream's pointer takes the front's first pair on release and steps
  // once per further beat. The SRAM address is this register and nothing else.
  for (genvar s = 0; s < 4; s++) begin : g_read
    logic                  load;
    logic                  step;
    logic [PAIR_WIDTH-1:0] pointer;

    assign load = release_select[s];
    assign step = continue_beat && beat_stream_current == 2'(s);

    // Loop registers stay on the free clock with a plain enable. A clock
    // gate's enable must settle a tree branch ahead of the registers' edge,
    // and the release decision comes last in the cycle.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pointer <= '0;
      end else if (load || step) begin
        pointer <= load ? front_address[s] : pointer + 1'b1;
      end
    end

    assign read_pointer[s] = pointer;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_enable[s] <= 1'b0;
        skip_pairs[s] <= 3'd0;
      end else begin
        read_enable[s] <= load || step;
        skip_pairs[s] <= late_pop[s] ? {1'b0, front_len[s]} + 3'd1 : 3'd0;
      end
    end
  end

  // Expected number
  // On the free clock, as the read pointers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_seq <= 16'd0;
    end else if (release_now) begin
      expected_seq <= release_seq_next;
    end
  end

  // Wait and late-run counters
  // Both stay on the free-running clock. Their reset values matter, and a
  // gated register only sees the reset if its reset input falls, which a
  // simulation that starts in reset does not show. The wait count holds in
  // cycles that are not free and in a late pop.
  logic [15:0] late_run_next;
  logic        resync;

  assign late_run_next = late_run + 16'd1;
  assign resync = take_late && resync_run != 16'd0 && late_run_next >= resync_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= 16'd0;
      late_run <= 16'd0;
      synced <= 1'b0;
    end else begin
      if (free && !take_late) begin
        if (release_now || !any_front) begin
          wait_count <= 16'd0;
        end else if (wait_count != 16'hFFFF) begin
          wait_count <= wait_count + 16'd1;
        end
      end

      if (release_now || resync) begin
        late_run <= 16'd0;
      end else if (take_late) begin
        late_run <= late_run_next;
      end

      if (release_now) begin
        synced <= 1'b1;
      end else if (resync) begin
        synced <= 1'b0;
      end
    end
  end

  // Active set
  // The set is kept as members less the streams removed by a timeout. A
  // removed stream rejoins once it shows a front. Members follow the mode's
  // row outside a switch. During a switch they are the union of both rows,
  // and the old-only streams (leaving) go at the first release of the new
  // epoch, which may come after the switch has completed.
  logic released_new_epoch;
  logic join_timed_out;
  logic switch_complete;

  assign released_new_epoch = release_now && release_epoch == new_epoch && leaving != 4'd0;
  assign join_timed_out = epoch_released && join_wait >= switch_timeout;
  assign switch_complete = in_switch && ((seen | ~new_mask) == 4'hF || join_timed_out);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      member <= 4'd0;
      leaving <= 4'd0;
      removed <= 4'd0;
    end else begin
      if (switch_start) begin
        member <= member | switch_mask;
        leaving <= member & ~switch_mask;
      end else if (released_new_epoch) begin
        member <= member & ~leaving;
        leaving <= 4'd0;
      end else if (!in_switch && leaving == 4'd0) begin
        member <= mode_mask;
      end

      removed <= (removed | (skip ? active & ~front_valid : 4'd0))
                 & ~front_valid
                 & ~(switch_start ? switch_mask : 4'd0);
    end
  end

  // Switch progress
  // A new-row stream counts as seen when it shows a front of the new epoch or
  // times out of the active set during the switch. A stream that the
  // transmitter leaves idle never does either while the others' fronts are
  // released in order, so the switch also completes switch_timeout cycles
  // after the first release of the new epoch.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_switch <= 1'b0;
      new_epoch <= 3'd0;
      new_mask <= 4'd0;
      seen <= 4'd0;
      epoch_released <= 1'b0;
      join_wait <= 16'd0;
      switch_done <= 1'b0;
    end else begin
      switch_done <= switch_complete && !switch_start;
      if (switch_start) begin
        in_switch <= 1'b1;
        new_epoch <= switch_epoch;
        new_mask <= switch_mask;
        seen <= 4'd0;
        epoch_released <= 1'b0;
        join_wait <= 16'd0;
      end else begin
        if (in_switch && release_now && release_epoch == new_epoch) begin
          epoch_released <= 1'b1;
        end
        if (in_switch && epoch_released && join_wait != 16'hFFFF) begin
          join_wait <= join_wait + 16'd1;
        end
        if (switch_complete) begin
          in_switch <= 1'b0;
        end
        for (int s = 0; s < 4; s++) begin
          if (new_mask[s] && front_valid[s] && front_epoch[s] == new_epoch) begin
            seen[s] <= 1'b1;
          end
          if (skip && in_switch && new_mask[s] && active[s] && !front_valid[s]) begin
            seen[s] <= 1'b1;
          end
        end
      end
    end
  end

  // Lost count
  // Distance of the released front from the expected number. It is zero for
  // an equal front, and a release without sync counts nothing.
  logic [3:0][15:0] distance;
  logic [15:0]      released_distance;

  always_comb begin
    released_distance = '0;
    for (int s = 0; s < 4; s++) begin
      distance[s] = front_seq[s] - expected_seq;
      if (release_select[s]) begin
        released_distance = released_distance | distance[s];
      end
    end
  end

  // Events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_pulse <= 4'd0;
      released_pulse <= 4'd0;
      lost_add <= 16'd0;
      skip_pulse <= 1'b0;
      resync_pulse <= 1'b0;
    end else begin
      late_pulse <= late_pop;
      released_pulse <= release_select;
      lost_add <= synced ? released_distance : 16'd0;
      skip_pulse <= skip;
      resync_pulse <= resync;
    end
  end

  // Next order bits
  // Every case the outcome can give is compared, and the outcome picks one as
  // the last step before the flops. At most one stream pops in a cycle.
  for (genvar s = 1; s < 4; s++) begin : g_order
    for (genvar t = 0; t < s; t++) begin : g_pair
      logic kept;
      logic first_popped;
      logic second_popped;

      assign kept = precedes(keep_seq[s], keep_seq[t]);
      assign first_popped = precedes(successor_seq[s], keep_seq[t]);
      assign second_popped = precedes(keep_seq[s], successor_seq[t]);

      always_ff @(posedge clk) begin
        lower[s][t] <= pop[s] ? first_popped : (pop[t] ? second_popped : kept);
      end

      assert property (@(posedge clk)
                       front_valid[s] && front_valid[t]
                       |-> lower[s][t] == precedes(front_seq[s], front_seq[t]))
        else $error("order bit of streams %0d and %0d does not match their fronts", s, t);
    end
  end

  // Next bits against the expected number
  // A release writes seq + 1 of the released front into the expected number,
  // and a late pop leaves it as it is.
  for (genvar s = 0; s < 4; s++) begin : g_expected
    logic [15:0] candidate;
    logic [3:0]  at_released;
    logic [3:0]  behind_released;
    logic        late_at;
    logic        late_behind;
    logic        kept_at;
    logic        kept_behind;

    always_comb begin
      for (int r = 0; r < 4; r++) begin
        candidate = r == s ? successor_seq[s] : keep_seq[s];
        at_released[r] = candidate == front_seq_next[r];
        behind_released[r] = is_behind(candidate, front_seq_next[r]);
      end
    end

    assign late_at = successor_seq[s] == expected_seq;
    assign late_behind = is_behind(successor_seq[s], expected_seq);
    assign kept_at = keep_seq[s] == expected_seq;
    assign kept_behind = is_behind(keep_seq[s], expected_seq);

    always_ff @(posedge clk) begin
      if (release_now) begin
        at_expected[s] <= (at_released & release_select) != 4'd0;
        behind[s] <= (behind_released & release_select) != 4'd0;
      end else if (late_pop[s]) begin
        at_expected[s] <= late_at;
        behind[s] <= late_behind;
      end else begin
        at_expected[s] <= kept_at;
        behind[s] <= kept_behind;
      end
    end

    assert property (@(posedge clk)
                     front_valid[s]
                     |-> at_expected[s] == (front_seq[s] == expected_seq)
                         && behind[s] == is_behind(front_seq[s], expected_seq))
      else $error("expected-number bits of stream %0d do not match its front", s);
  end

  assign merger_active = active;
  assign merger_synced = synced;

endmodule
