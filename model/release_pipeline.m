-- Merger pipeline of cliffrose-acm, cycle by cycle: per stream the
-- descriptor SRAM queue, the flop entries of the head with the front
-- register, the refill reads and the descriptor bypass, then the merger
-- choice, the egress pipeline and its credit counter.
--
-- The merger reads the order of the fronts and their place against the
-- expected number from state bits, formed a cycle ahead from each head's
-- keep and successor candidates and picked by the cycle's outcome, as the
-- RTL does. With no late fronts there is no late-pop case.
--
-- Left out, because the message-level model covers them: sequence wrap,
-- late and repeated segments, the active set and mode switches. The merger
-- starts synced at number 0, and its timeout fires only when the number it
-- waits for was dropped at the ingress. The data buffers are not modelled.

const
  STREAMS: 2;
  HEAD_DEPTH: 4;
  SRAM_DEPTH: 3;
  SEGMENTS: 8;
  MAX_LEN: 1;

  -- edges from the read issue (read-pointer register) to the write into
  -- the flop entries: SRAM sample, capture, entry
  LAT: 3;

  -- read-pointer register, SRAM sample and capture, then the egress queue
  EGRESS_STAGES: 3;
  EGRESS_DEPTH: 2;

  -- The order runs keep two credits so that the heads fill with few
  -- segments. The rate runs use one stream and the full credit count.
  CHECK_RATE: false;

  -- The read-pointer update is in the merger loop, so a read can be issued
  -- into the slot that the pop of the same cycle frees.
  ISSUE_SEES_POP: true;

  -- faults for model-faults, all false in the model
  FAULT_BYPASS_IGNORES_REFILL: false;
  FAULT_ROOM_BY_TOTAL: false;
  FAULT_NO_CREDIT_CHECK: false;
  FAULT_OUTCOME_BEFORE_CREDIT: false;

  RUN: HEAD_DEPTH + SRAM_DEPTH;

type
  stream_t: 0..STREAMS-1;
  seq_t: 0..SEGMENTS-1;
  count_t: 0..SEGMENTS;
  len_t: 0..MAX_LEN;
  slot_t: 0..HEAD_DEPTH-1;
  held_t: 0..HEAD_DEPTH;
  addr_t: 0..SRAM_DEPTH-1;
  stage_t: 1..LAT;
  input_t: 0..MAX_LEN+1;
  egress_stage_t: 1..EGRESS_STAGES;
  egress_slot_t: 0..EGRESS_DEPTH;

  desc_t: record
    seq: seq_t;
    len: len_t;
  end;

  -- addr until the SRAM samples it, data from then on
  read_t: record
    valid: boolean;
    addr: addr_t;
    data: desc_t;
  end;

  head_t: record
    entry: array [slot_t] of desc_t;
    held: held_t;
    sram: array [addr_t] of desc_t;
    wr: addr_t;
    rd: addr_t;
    queued: 0..SRAM_DEPTH;
    read: array [stage_t] of read_t;
    ingress_busy: 0..2*MAX_LEN+1;
  end;

  beat_t: record
    valid: boolean;
    seq: seq_t;
    beat: len_t;
    last: boolean;
  end;

var
  head: array [stream_t] of head_t;
  next_seq: count_t;

  -- comparison bits, defined where their fronts are; lower[s][t] for t < s
  lower: array [stream_t] of array [stream_t] of boolean;
  at_expected: array [stream_t] of boolean;
  behind: array [stream_t] of boolean;

  -- merger
  expect: count_t;
  current: beat_t;
  current_len: len_t;
  credit: 0..EGRESS_DEPTH;
  credit_return: boolean;

  -- egress
  egress_pipe: array [egress_stage_t] of beat_t;
  egress_queue: array [egress_slot_t] of beat_t;
  egress_count: 0..EGRESS_DEPTH+1;

  -- scoreboard
  dropped: array [seq_t] of boolean;
  last_popped: array [stream_t] of count_t;
  egress_seq: count_t;
  egress_beat: len_t;
  streak: 0..RUN;


-- Head status

function inflight(s: stream_t): 0..LAT;
var n: 0..LAT;
begin
  n := 0;
  for i: stage_t do
    if head[s].read[i].valid then n := n + 1; end;
  end;
  return n;
end;

function has_front(s: stream_t): boolean;
begin
  return head[s].held > 0;
end;

function stored(s: stream_t): 0..SEGMENTS;
begin
  return head[s].held + inflight(s) + head[s].queued;
end;

-- Front empty while every flop slot waits for a read in flight, so the
-- refill cannot keep up
function starved(s: stream_t): boolean;
begin
  return head[s].held = 0 & inflight(s) = HEAD_DEPTH;
end;


function egress_beats(): 0..EGRESS_DEPTH+EGRESS_STAGES+1;
var n: 0..EGRESS_DEPTH+EGRESS_STAGES+1;
begin
  n := egress_count;
  for i: egress_stage_t do
    if egress_pipe[i].valid then n := n + 1; end;
  end;
  return n;
end;


-- Merger choice: equal first, else the lowest front when every stream
-- holds one or when the expected number was dropped

function choose(): 0..STREAMS;
var best: 0..STREAMS;
begin
  best := STREAMS;
  for s: stream_t do
    if has_front(s) & at_expected[s] then
      return s;
    end;
  end;
  if (forall s: stream_t do has_front(s) end)
     | (expect < SEGMENTS & dropped[expect]) then
    for s: stream_t do
      if has_front(s) then
        if best = STREAMS then
          best := s;
        elsif lower[s][best] then
          best := s;
        end;
      end;
    end;
  end;
  return best;
end;

procedure release_front(s: stream_t);
var d: desc_t;
begin
  d := head[s].entry[0];

  assert d.seq + 1 > last_popped[s] "stream head out of order";
  last_popped[s] := d.seq + 1;
  assert d.seq >= expect "front behind the expected number";
  for g: seq_t do
    if g >= expect & g < d.seq then
      assert dropped[g] "descriptor lost in the head";
    end;
  end;
  expect := d.seq + 1;

  current.valid := true;
  current.seq := d.seq;
  current.beat := 0;
  current.last := d.len = 0;
  current_len := d.len;
end;


-- Flop entries, the front register is entry 0

procedure head_pop(s: stream_t);
begin
  for i: slot_t do
    if i + 1 < head[s].held then
      head[s].entry[i] := head[s].entry[i + 1];
    end;
  end;
  undefine head[s].entry[head[s].held - 1];
  head[s].held := head[s].held - 1;
end;

procedure head_push(s: stream_t; d: desc_t);
begin
  assert head[s].held < HEAD_DEPTH "flop entries overrun";
  head[s].entry[head[s].held] := d;
  head[s].held := head[s].held + 1;
end;


-- Comparison bits, undefined where a candidate is empty

procedure set_order(s: stream_t; t: stream_t; s_valid: boolean; s_seq: seq_t;
                    t_valid: boolean; t_seq: seq_t);
begin
  if s_valid & t_valid then
    lower[s][t] := s_seq < t_seq;
  else
    undefine lower[s][t];
  end;
end;

procedure set_place(s: stream_t; valid: boolean; seq: seq_t; target: count_t);
begin
  if valid then
    at_expected[s] := seq = target;
    behind[s] := seq < target;
  else
    undefine at_expected[s];
    undefine behind[s];
  end;
end;


-- Egress queue, its head is the egress register

procedure egress_push(b: beat_t);
begin
  assert egress_count < EGRESS_DEPTH "egress queue overrun";
  egress_queue[egress_count] := b;
  egress_count := egress_count + 1;
end;

procedure egress_pop();
var b: beat_t;
begin
  b := egress_queue[0];
  if egress_beat = 0 then
    assert b.beat = 0 & b.seq >= egress_seq "egress beat out of order";
    for g: seq_t do
      if g >= egress_seq & g < b.seq then
        assert dropped[g] "egress skips a number that was not dropped";
      end;
    end;
  else
    assert b.seq + 1 = egress_seq & b.beat = egress_beat "egress beat out of order";
  end;
  egress_seq := b.seq + 1;
  if b.last then
    egress_beat := 0;
  else
    egress_beat := b.beat + 1;
  end;
  for i: egress_slot_t do
    if i + 1 < egress_count then
      egress_queue[i] := egress_queue[i + 1];
    end;
  end;
  undefine egress_queue[egress_count - 1];
  egress_count := egress_count - 1;
end;


startstate "reset"
begin
  for s: stream_t do
    undefine head[s].entry;
    head[s].held := 0;
    undefine head[s].sram;
    head[s].wr := 0;
    head[s].rd := 0;
    head[s].queued := 0;
    for i: stage_t do
      head[s].read[i].valid := false;
      undefine head[s].read[i].addr;
      undefine head[s].read[i].data;
    end;
    head[s].ingress_busy := 0;
    last_popped[s] := 0;
  end;
  next_seq := 0;
  undefine lower;
  undefine at_expected;
  undefine behind;

  expect := 0;
  current.valid := false;
  undefine current.seq;
  undefine current.beat;
  undefine current.last;
  undefine current_len;
  credit := EGRESS_DEPTH;
  credit_return := false;

  for i: egress_stage_t do
    egress_pipe[i].valid := false;
    undefine egress_pipe[i].seq;
    undefine egress_pipe[i].beat;
    undefine egress_pipe[i].last;
  end;
  undefine egress_queue;
  egress_count := 0;

  for g: seq_t do
    dropped[g] := false;
  end;
  egress_seq := 0;
  egress_beat := 0;
  streak := 0;
end;


-- One core cycle. in0 and in1 give the segment completing on each stream
-- (0 for none, else len + 1) and ready is m_axis_tready.

ruleset in0: input_t; in1: input_t; ready: boolean do
rule "core cycle"
  (STREAMS = 2 | in1 = 0)
  & (in0 = 0 | head[0].ingress_busy = 0)
  & (in1 = 0 | head[STREAMS-1].ingress_busy = 0)
  & next_seq + (in0 != 0 ? 1 : 0) + (in1 != 0 ? 1 : 0) <= SEGMENTS
==>
var pop: array [stream_t] of boolean;
    beat: beat_t;
    chosen: 0..STREAMS;
    proposal: 0..STREAMS;
    picked: 0..STREAMS;
    expect_kept: count_t;
    seq_next: array [stream_t] of count_t;
    keep_valid: array [stream_t] of boolean;
    keep_seq: array [stream_t] of seq_t;
    successor_valid: array [stream_t] of boolean;
    successor_seq: array [stream_t] of seq_t;
    arriving_valid: boolean;
    arriving_seq: seq_t;
    leaving: boolean;
    issue: boolean;
    bypass: boolean;
    room: boolean;
    arrival: input_t;
    d: desc_t;
    refill: read_t;
    sampled: read_t;
    sample_busy: boolean;
    sample_addr: addr_t;
begin
  -- merger: next beat of the current segment, or a new choice
  expect_kept := expect;
  for s: stream_t do
    if has_front(s) then
      seq_next[s] := head[s].entry[0].seq + 1;
    else
      undefine seq_next[s];
    end;
  end;
  if current.valid then
    proposal := STREAMS;
  else
    proposal := choose();
  end;
  chosen := STREAMS;
  for s: stream_t do pop[s] := false; end;
  beat.valid := false;
  if credit > 0 | FAULT_NO_CREDIT_CHECK then
    if current.valid then
      beat := current;
    else
      chosen := proposal;
      if chosen < STREAMS then
        release_front(chosen);
        pop[chosen] := true;
        beat := current;
      end;
    end;
  end;
  if beat.valid then
    if beat.last then
      current.valid := false;
      undefine current.seq;
      undefine current.beat;
      undefine current.last;
      undefine current_len;
    else
      current.beat := current.beat + 1;
      current.last := current.beat = current_len;
    end;
  end;

  -- refill rate: back-to-back pops of stream 0, starting from a full head
  -- and a full SRAM queue
  if pop[0] & (streak > 0 | head[0].held = HEAD_DEPTH & head[0].queued = SRAM_DEPTH) then
    if streak < RUN then streak := streak + 1; end;
  else
    streak := 0;
  end;

  -- egress: the register leaves on tready, credit returns a cycle later
  leaving := ready & egress_count > 0;
  if leaving then
    egress_pop();
  end;
  if egress_pipe[EGRESS_STAGES].valid then
    egress_push(egress_pipe[EGRESS_STAGES]);
  end;
  for i: egress_stage_t do
    if i > 1 then
      egress_pipe[EGRESS_STAGES + 2 - i] := egress_pipe[EGRESS_STAGES + 1 - i];
    end;
  end;
  egress_pipe[1] := beat;
  if beat.valid & credit > 0 then
    credit := credit - 1;
  end;
  if credit_return then
    credit := credit + 1;
  end;
  credit_return := leaving;

  -- stream heads
  for s: stream_t do
    if s = 0 then arrival := in0; else arrival := in1; end;

    -- decisions on the registered state
    if ISSUE_SEES_POP & pop[s] then
      issue := head[s].queued > 0 & head[s].held + inflight(s) - 1 < HEAD_DEPTH;
    else
      issue := head[s].queued > 0 & head[s].held + inflight(s) < HEAD_DEPTH;
    end;
    if FAULT_BYPASS_IGNORES_REFILL then
      bypass := head[s].queued = 0
              & head[s].held + inflight(s) - (pop[s] ? 1 : 0) < HEAD_DEPTH;
    else
      bypass := head[s].queued = 0 & inflight(s) = 0
              & head[s].held - (pop[s] ? 1 : 0) < HEAD_DEPTH;
    end;
    if FAULT_ROOM_BY_TOTAL then
      room := bypass | stored(s) - (pop[s] ? 1 : 0) < SRAM_DEPTH + HEAD_DEPTH;
    else
      -- a slot is free again only once the SRAM has sampled its read
      room := bypass
            | head[s].queued + (head[s].read[1].valid ? 1 : 0) < SRAM_DEPTH;
    end;

    -- Next-front candidates, from the entries and the arriving descriptor
    -- and without the pop. The pop changes whether the bypass opens only
    -- in a full head, where neither candidate reads it.
    arriving_valid := head[s].read[LAT].valid | (arrival != 0 & bypass);
    if head[s].read[LAT].valid then
      arriving_seq := head[s].read[LAT].data.seq;
    elsif arriving_valid then
      arriving_seq := next_seq;
    else
      undefine arriving_seq;
    end;
    keep_valid[s] := head[s].held > 0 | arriving_valid;
    if head[s].held > 0 then
      keep_seq[s] := head[s].entry[0].seq;
    elsif arriving_valid then
      keep_seq[s] := arriving_seq;
    else
      undefine keep_seq[s];
    end;
    successor_valid[s] := head[s].held > 1 | arriving_valid;
    if head[s].held > 1 then
      successor_seq[s] := head[s].entry[1].seq;
    elsif arriving_valid then
      successor_seq[s] := arriving_seq;
    else
      undefine successor_seq[s];
    end;

    -- flop entries: pop, then the read that completes
    if pop[s] then
      head_pop(s);
    end;
    if head[s].read[LAT].valid then
      head_push(s, head[s].read[LAT].data);
    end;

    -- read pipeline: the SRAM samples the address of stage 1
    for i: stage_t do
      if i > 2 then
        head[s].read[LAT + 3 - i] := head[s].read[LAT + 2 - i];
      end;
    end;
    sampled := head[s].read[1];
    sample_busy := sampled.valid;
    if sampled.valid then
      sample_addr := sampled.addr;
      assert !isundefined(head[s].sram[sampled.addr].seq) "read of an empty SRAM slot";
      sampled.data := head[s].sram[sampled.addr];
      undefine head[s].sram[sampled.addr];
      undefine sampled.addr;
    end;
    head[s].read[2] := sampled;

    refill.valid := issue;
    if issue then
      refill.addr := head[s].rd;
      head[s].rd := (head[s].rd + 1) % SRAM_DEPTH;
      head[s].queued := head[s].queued - 1;
    else
      undefine refill.addr;
    end;
    undefine refill.data;
    head[s].read[1] := refill;

    -- completing segment: bypass, SRAM write or drop
    if head[s].ingress_busy > 0 then
      head[s].ingress_busy := head[s].ingress_busy - 1;
    end;
    if arrival != 0 then
      cover "segment completes while a refill is in flight and the SRAM queue is empty"
        head[s].queued = 0 & inflight(s) > 0;
      d.seq := next_seq;
      d.len := arrival - 1;
      next_seq := next_seq + 1;
      head[s].ingress_busy := 2 * arrival - 1;
      if !room then
        dropped[d.seq] := true;
      elsif bypass then
        head_push(s, d);
      else
        assert !(sample_busy & sample_addr = head[s].wr) "SRAM write at the edge that samples the same slot";
        assert isundefined(head[s].sram[head[s].wr].seq) "SRAM slot overwritten";
        head[s].sram[head[s].wr] := d;
        head[s].wr := (head[s].wr + 1) % SRAM_DEPTH;
        head[s].queued := head[s].queued + 1;
      end;
    end;
  end;

  -- comparison bits for the next cycle, picked by this cycle's outcome
  if FAULT_OUTCOME_BEFORE_CREDIT then
    picked := proposal;
  else
    picked := chosen;
  end;
  for s: stream_t do
    for t: stream_t do
      if t < s then
        if picked = s then
          set_order(s, t, successor_valid[s], successor_seq[s], keep_valid[t], keep_seq[t]);
        elsif picked = t then
          set_order(s, t, keep_valid[s], keep_seq[s], successor_valid[t], successor_seq[t]);
        else
          set_order(s, t, keep_valid[s], keep_seq[s], keep_valid[t], keep_seq[t]);
        end;
      end;
    end;
    if picked = s then
      set_place(s, successor_valid[s], successor_seq[s], seq_next[s]);
    elsif picked < STREAMS then
      set_place(s, keep_valid[s], keep_seq[s], seq_next[picked]);
    else
      set_place(s, keep_valid[s], keep_seq[s], expect_kept);
    end;
  end;
end;
end;


-- Properties

invariant "credits match the beats in flight"
  credit + (credit_return ? 1 : 0) + egress_beats() = EGRESS_DEPTH;

invariant "every descriptor is stored, released or dropped"
  forall g: seq_t do
    g < next_seq & !dropped[g] & g >= expect
      -> exists s: stream_t do
           (exists i: slot_t do i < head[s].held & head[s].entry[i].seq = g end)
           | (exists i: addr_t do !isundefined(head[s].sram[i].seq) & head[s].sram[i].seq = g end)
           | (exists i: stage_t do
                head[s].read[i].valid & !isundefined(head[s].read[i].data.seq)
                & head[s].read[i].data.seq = g
              end)
         end
  end;

invariant "comparison bits match the fronts"
  forall s: stream_t do
    has_front(s)
      -> !isundefined(at_expected[s]) & !isundefined(behind[s])
         & at_expected[s] = (head[s].entry[0].seq = expect)
         & behind[s] = (head[s].entry[0].seq < expect)
         & forall t: stream_t do
             t < s & has_front(t)
               -> !isundefined(lower[s][t])
                  & lower[s][t] = (head[s].entry[0].seq < head[t].entry[0].seq)
           end
  end;

invariant "refill keeps the front filled"
  forall s: stream_t do !starved(s) end;

cover "full head and SRAM drain back to back"
  !CHECK_RATE | streak = RUN;
