-- Release rule of cliffrose-acm at message level. Three links (A = eb0,
-- B = eb1, C = mw0) carry a run of numbered segments with independent delays,
-- and one hitless switch moves the mode from {A, B} to {A, C}.
--
-- Cut to run in under two minutes: five segments, at most two dropped on the
-- links, one repeat, three segments in flight or queued per stream, one
-- switch. The wait counter W is left out, see "timeout expires".
--
-- Timeouts. Rule 4 may fire whenever the merger waits, which covers any
-- value of both timeouts. Order, single release, payload, copy accounting
-- and progress are checked on every run. A firing is marked early when it
-- gives up a segment that is still on a link the timeout must cover (a link
-- of the stream it waits for, or one carrying a number below the one it
-- releases). That is our reading of "the timeout is longer than the link
-- skew": the skip timeout covers the skew between settled links, and the
-- switch timeout also covers the late start of the joining link, which
-- stays uncovered by the skip timeout until its first segment arrives. The
-- loss properties hold only on runs without an early firing.
--
-- Join timer. A switch also completes SWITCH_TIMEOUT cycles after its first
-- new-epoch release, so that a new-row stream the transmitter leaves idle
-- cannot hold it. The timer may expire at any point after that release, see
-- "join timer expires".

const
  STREAMS: 3;
  SEGMENTS: 5;
  REPEATS: 1;
  LINK_DROPS: 2;
  LINK_DEPTH: 3;

  -- the run starts near the wrap so it crosses 15 -> 0
  SEQ_MOD: 16;
  HALF: 8;
  FIRST_SEQ: 13;

  OLD_EPOCH: 7;
  NEW_EPOCH: 0;
  RESYNC_RUN: 3;

  -- faults for model-faults, all false in the model
  FAULT_EARLY_COMPLETE: false;
  FAULT_NO_LATE_POP: false;
  FAULT_OLD_LEAVES_AT_START: false;
  FAULT_NO_JOIN_TIMEOUT: false;

type
  stream_t: 0..STREAMS-1;
  seq_t: 0..SEQ_MOD-1;
  epoch_t: 0..7;
  tag_t: 0..SEGMENTS-1;
  slot_t: 0..LINK_DEPTH-1;
  fill_t: 0..LINK_DEPTH;
  copies_t: 0..SEGMENTS+REPEATS;

  -- payload is the number's place in the run, so the egress can check it
  segment_t: record
    seq: seq_t;
    epoch: epoch_t;
    payload: tag_t;
    repeat: boolean;
  end;

  -- entries below queued have reached the stream's queue, the rest are on the link
  link_t: record
    entry: array [slot_t] of segment_t;
    count: fill_t;
    queued: fill_t;
  end;

var
  -- transmitter
  tx_next: 0..SEGMENTS;
  tx_new_mode: boolean;
  tx_repeats: 0..REPEATS;
  first_new: 0..SEGMENTS;
  joiner_sent: boolean;

  -- links and queues
  link: array [stream_t] of link_t;
  link_drops: 0..LINK_DROPS;

  -- merger
  expect: seq_t;
  synced: boolean;
  active: array [stream_t] of boolean;
  late_run: 0..RESYNC_RUN;

  -- mode controller
  switch_started: boolean;
  in_switch: boolean;
  epoch: epoch_t;
  member: array [stream_t] of boolean;
  seen_new: array [stream_t] of boolean;
  epoch_released: boolean;

  -- scoreboard
  released: array [tag_t] of boolean;
  lost: array [tag_t] of boolean;
  dropped: array [tag_t] of boolean;
  last_released: 0..SEGMENTS;
  copies_released: copies_t;
  copies_late: copies_t;
  early_timeout: boolean;
  unsynced_removal: boolean;
  fresh: array [stream_t] of boolean;
  resynced: boolean;


-- Mode rows

function in_old(s: stream_t): boolean;
begin
  return s = 0 | s = 1;
end;

function in_new(s: stream_t): boolean;
begin
  return s = 0 | s = 2;
end;

function joins(s: stream_t): boolean;
begin
  return in_new(s) & !in_old(s);
end;

function tx_uses(s: stream_t): boolean;
begin
  if tx_new_mode then
    return in_new(s);
  else
    return in_old(s);
  end;
end;


-- Fronts and distances

function has_front(s: stream_t): boolean;
begin
  return link[s].queued > 0;
end;

function dist(seq: seq_t): seq_t;
begin
  return (seq + SEQ_MOD - expect) % SEQ_MOD;
end;

function is_late(s: stream_t): boolean;
begin
  return !FAULT_NO_LATE_POP & has_front(s) & dist(link[s].entry[0].seq) >= HALF;
end;

function is_equal(s: stream_t): boolean;
begin
  return has_front(s) & dist(link[s].entry[0].seq) = 0;
end;

-- a is modular-lower than b
function beats(a: seq_t; b: seq_t): boolean;
var diff: seq_t;
begin
  diff := (b + SEQ_MOD - a) % SEQ_MOD;
  return diff >= 1 & diff < HALF;
end;

function any_front(): boolean;
begin
  return exists s: stream_t do has_front(s) end;
end;

function all_present(): boolean;
begin
  return any_front() & forall s: stream_t do active[s] -> has_front(s) end;
end;

function merger_ready(): boolean;
begin
  return (synced & exists s: stream_t do is_late(s) | is_equal(s) end)
       | all_present();
end;

-- Rules 3 and 4: smallest distance when synced, modular-lowest otherwise
function pick(): stream_t;
var best: stream_t;
    found: boolean;
begin
  found := false;
  best := 0;
  for s: stream_t do
    if has_front(s) then
      if !found then
        best := s;
        found := true;
      elsif synced then
        if dist(link[s].entry[0].seq) < dist(link[best].entry[0].seq) then
          best := s;
        end;
      elsif beats(link[s].entry[0].seq, link[best].entry[0].seq) then
        best := s;
      end;
    end;
  end;
  assert found "pick without a front";
  return best;
end;


-- Scoreboard helpers

function expect_tag(): 0..SEQ_MOD-1;
begin
  return (expect + SEQ_MOD - FIRST_SEQ) % SEQ_MOD;
end;

function in_system(): copies_t;
var total: copies_t;
begin
  total := 0;
  for s: stream_t do
    total := total + link[s].count;
  end;
  return total;
end;

function lost_count(): copies_t;
var total: copies_t;
begin
  total := 0;
  for g: tag_t do
    if lost[g] then total := total + 1; end;
  end;
  return total;
end;

-- The original of number g is still held for a stream outside the active set
function held_outside_active(g: tag_t): boolean;
begin
  return exists s: stream_t do
    exists i: slot_t do
      i < link[s].count & !active[s]
      & link[s].entry[i].payload = g & !link[s].entry[i].repeat
    end
  end;
end;

-- Some copy of a number ahead of the chosen one is still on a link that the
-- timeout in force must cover. The skip timeout covers settled links only,
-- because a joining link may start later than the skip timeout allows.
function awaited(chosen: tag_t): boolean;
var low: 0..SEQ_MOD-1;
begin
  if synced then
    low := expect_tag();
  else
    low := 0;
  end;
  return exists s: stream_t do
    exists i: slot_t do
      i >= link[s].queued & i < link[s].count
      & link[s].entry[i].payload >= low & link[s].entry[i].payload < chosen
      & (in_switch | !fresh[s])
    end
  end;
end;

-- An empty active stream whose next segment is already on a link that the
-- timeout in force must cover
function on_its_way(): boolean;
begin
  return exists s: stream_t do
    active[s] & !has_front(s) & link[s].count > 0 & (in_switch | !fresh[s])
  end;
end;

function drained(): boolean;
begin
  return tx_next = SEGMENTS & in_system() = 0;
end;


-- Queue operations

procedure append(s: stream_t; seq: seq_t; ep: epoch_t; payload: tag_t; repeat: boolean);
begin
  alias slot: link[s].entry[link[s].count] do
    slot.seq := seq;
    slot.epoch := ep;
    slot.payload := payload;
    slot.repeat := repeat;
  end;
  link[s].count := link[s].count + 1;
end;

-- remove entry i and close the hole
procedure remove(s: stream_t; i: slot_t);
begin
  for j: slot_t do
    if j >= i & j + 1 < link[s].count then
      link[s].entry[j] := link[s].entry[j + 1];
    end;
  end;
  undefine link[s].entry[link[s].count - 1];
  link[s].count := link[s].count - 1;
  if i < link[s].queued then
    link[s].queued := link[s].queued - 1;
  end;
end;

procedure check_switch_done();
begin
  if in_switch & forall t: stream_t do in_new(t) -> seen_new[t] end then
    in_switch := false;
  end;
end;

procedure note_front(s: stream_t);
begin
  if in_switch & in_new(s) & has_front(s) & link[s].entry[0].epoch = epoch then
    seen_new[s] := true;
  end;
  check_switch_done();
end;


-- Release

procedure count_gap(d: seq_t; payload: tag_t);
var low: 0..SEQ_MOD-1;
begin
  low := expect_tag();
  assert low + d = payload "gap does not match the numbers skipped";
  for g: tag_t do
    if g >= low & g < payload then
      assert !released[g] "number released and then counted lost";
      assert !lost[g] "number counted lost twice";
      lost[g] := true;
      -- a stream outside the active set loses what is still on its link
      -- until it shows a front again
      if !early_timeout then
        assert dropped[g] | held_outside_active(g) "number lost without a drop";
      end;
    end;
  end;
end;

procedure release(s: stream_t);
var seg: segment_t;
    d: seq_t;
begin
  seg := link[s].entry[0];

  -- loss accounting
  if synced then
    d := dist(seg.seq);
    assert d < HALF "late front released";
    if d > 0 & !resynced then
      count_gap(d, seg.payload);
    end;
  else
    synced := true;
  end;

  -- egress checks
  if !resynced then
    assert !released[seg.payload] "number released twice";
    assert seg.payload + 1 > last_released "released out of order";
  end;
  assert (FIRST_SEQ + seg.payload) % SEQ_MOD = seg.seq "payload does not belong to its number";
  released[seg.payload] := true;
  copies_released := copies_released + 1;
  last_released := seg.payload + 1;

  expect := (seg.seq + 1) % SEQ_MOD;
  late_run := 0;
  remove(s, 0);

  -- first release of the new epoch: old-only streams leave
  if switch_started & seg.epoch = epoch then
    if in_switch then
      epoch_released := true;
    end;
    for t: stream_t do
      if !in_new(t) then
        member[t] := false;
        active[t] := false;
      end;
    end;
    if FAULT_EARLY_COMPLETE then
      in_switch := false;
    end;
  end;

  note_front(s);
end;


-- Start

startstate "reset"
begin
  tx_next := 0;
  tx_new_mode := false;
  tx_repeats := REPEATS;
  first_new := SEGMENTS;
  joiner_sent := false;

  for s: stream_t do
    undefine link[s].entry;
    link[s].count := 0;
    link[s].queued := 0;
    active[s] := in_old(s);
    member[s] := in_old(s);
    seen_new[s] := false;
    fresh[s] := false;
  end;
  link_drops := 0;

  expect := 0;
  synced := false;
  late_run := 0;

  switch_started := false;
  in_switch := false;
  epoch_released := false;
  epoch := OLD_EPOCH;

  for g: tag_t do
    released[g] := false;
    lost[g] := false;
    dropped[g] := false;
  end;
  last_released := 0;
  copies_released := 0;
  copies_late := 0;
  early_timeout := false;
  unsynced_removal := false;
  resynced := false;
end;


-- Transmitter

ruleset s: stream_t do
  rule "transmitter sends"
    tx_next < SEGMENTS & tx_uses(s) & link[s].count < LINK_DEPTH
  ==>
  begin
    if tx_new_mode then
      append(s, (FIRST_SEQ + tx_next) % SEQ_MOD, NEW_EPOCH, tx_next, false);
    else
      append(s, (FIRST_SEQ + tx_next) % SEQ_MOD, OLD_EPOCH, tx_next, false);
    end;
    tx_next := tx_next + 1;
    if joins(s) then
      joiner_sent := true;
    end;
  end;

  ruleset g: tag_t do
    rule "transmitter repeats"
      tx_repeats > 0 & g < tx_next & tx_uses(s) & link[s].count < LINK_DEPTH
    ==>
    begin
      if g >= first_new then
        append(s, (FIRST_SEQ + g) % SEQ_MOD, NEW_EPOCH, g, true);
      else
        append(s, (FIRST_SEQ + g) % SEQ_MOD, OLD_EPOCH, g, true);
      end;
      tx_repeats := tx_repeats - 1;
      if joins(s) then
        joiner_sent := true;
      end;
    end;
  end;
end;

-- The far end changes mode only after the command of the switch
rule "transmitter takes the new mode"
  switch_started & !tx_new_mode & tx_next < SEGMENTS
==>
begin
  tx_new_mode := true;
  first_new := tx_next;
end;


-- Links

ruleset s: stream_t do
  rule "segment reaches the queue"
    link[s].queued < link[s].count
  ==>
  begin
    alias seg: link[s].entry[link[s].queued] do
      if seg.epoch != OLD_EPOCH & !(switch_started & seg.epoch = NEW_EPOCH) then
        error "segment of an unexpected epoch";
      end;
      if !switch_started & !in_old(s) then
        error "segment on a stream outside the mode";
      end;
      if seg.epoch = NEW_EPOCH & !switch_started then
        error "new epoch before the switch";
      end;
    end;
    link[s].queued := link[s].queued + 1;
    fresh[s] := false;
    if link[s].queued = 1 then
      note_front(s);
    end;
  end;

  rule "link drops a segment"
    link_drops < LINK_DROPS & link[s].queued < link[s].count
  ==>
  begin
    if !link[s].entry[link[s].queued].repeat then
      dropped[link[s].entry[link[s].queued].payload] := true;
    end;
    remove(s, link[s].queued);
    link_drops := link_drops + 1;
  end;

  rule "stream rejoins"
    member[s] & !active[s] & has_front(s)
  ==>
  begin
    active[s] := true;
  end;
end;


-- Mode controller

rule "switch starts"
  !switch_started
==>
begin
  switch_started := true;
  in_switch := true;
  epoch := NEW_EPOCH;
  for t: stream_t do
    if in_new(t) then
      member[t] := true;
      active[t] := true;
    end;
    if joins(t) then
      fresh[t] := true;
    end;
    if FAULT_OLD_LEAVES_AT_START & !in_new(t) then
      member[t] := false;
      active[t] := false;
    end;
  end;
end;


-- Merger, rules 1 to 3

rule "merger releases or pops"
  merger_ready()
==>
var late: boolean;
    chosen: stream_t;
begin
  late := synced & exists s: stream_t do is_late(s) end;
  if late then
    for s: stream_t do
      if late & is_late(s) then
        remove(s, 0);
        copies_late := copies_late + 1;
        late_run := late_run + 1;
        if late_run = RESYNC_RUN then
          synced := false;
          late_run := 0;
          resynced := true;
        end;
        note_front(s);
        late := false;
      end;
    end;
  elsif synced & exists s: stream_t do is_equal(s) end then
    chosen := 0;
    for s: stream_t do
      if is_equal(s) & !is_equal(chosen) then
        chosen := s;
      end;
    end;
    release(chosen);
  else
    release(pick());
  end;
end;

-- Rule 4. The timeout may expire whenever the merger waits; a timeout that
-- gives up a segment still on a covered link marks the run as early.
rule "timeout expires"
  any_front() & !merger_ready()
==>
var chosen: stream_t;
begin
  chosen := pick();
  if awaited(link[chosen].entry[0].payload) | on_its_way() then
    early_timeout := true;
  end;
  if synced & !early_timeout & !unsynced_removal then
    assert link_drops > 0 "timeout while synced without a drop";
  end;
  for t: stream_t do
    if active[t] & !has_front(t) then
      active[t] := false;
      if !synced then
        unsynced_removal := true;
      end;
      if in_switch & in_new(t) then
        seen_new[t] := true;
      end;
    end;
  end;
  release(chosen);
  check_switch_done();
end;

-- We take the switch timeout to cover the late start of a joining link, so
-- every link counts as started once the timer expires and is covered by the
-- skip timeout from then on. A joining link whose first segment is still on
-- its way at the expiry has started later than that, and the run is early.
rule "join timer expires"
  !FAULT_NO_JOIN_TIMEOUT & in_switch & epoch_released
==>
begin
  if exists s: stream_t do fresh[s] & link[s].count > 0 end then
    early_timeout := true;
  end;
  for s: stream_t do
    fresh[s] := false;
  end;
  in_switch := false;
end;

-- Idle step once everything has drained, so that the stuck check reports
-- only states with work left
rule "run complete"
  drained()
==>
begin
end;


-- Properties

invariant "every copy sent is released, popped late, dropped or still held"
  tx_next + REPEATS - tx_repeats
    = copies_released + copies_late + link_drops + in_system();

-- Numbers after the last release are counted only when a later one leaves
invariant "every number up to the last release is released or counted lost"
  (drained() & !resynced)
  -> forall g: tag_t do
       ((exists h: tag_t do h <= g & released[h] end) & g < last_released)
         -> (released[g] != lost[g])
     end;

invariant "a number is never both released and counted lost"
  resynced | forall g: tag_t do !(released[g] & lost[g]) end;

-- After reset the merger is not synced, and a timeout there can remove a
-- stream that has not sent yet. Its first segments are then lost if they
-- arrive behind later numbers on another stream, so those runs are excluded.
invariant "nothing lost without a drop when the timeouts cover the skew"
  (!early_timeout & link_drops = 0 & !unsynced_removal) -> lost_count() = 0;

invariant "no resync when the timeouts cover the skew"
  (!early_timeout & !unsynced_removal) -> !resynced;

invariant "the active set stays inside the members"
  forall s: stream_t do active[s] -> member[s] end;

-- Every rule but "run complete" consumes a send, an arrival, a drop or a
-- front, so with the stuck check this means that every front is
-- eventually released or popped.
liveness "every run can drain"
  drained();

-- Old mode eb0 + eb1, new mode eb0 + mw0: the first number of the new epoch
-- has left from A, the next is still on C's link behind a slow start, the one
-- after that waits on A, and B has left the active set.
cover "switch example"
  !early_timeout & link_drops = 0 & !unsynced_removal
  & in_switch & first_new + 2 < SEGMENTS & released[first_new] & !active[1]
  & fresh[2] & link[2].count > link[2].queued
  & link[2].entry[link[2].queued].payload = first_new + 1
  & has_front(0) & link[0].entry[0].payload = first_new + 2;

cover "switch completes"
  switch_started & !in_switch & tx_new_mode;

-- Switch completion
liveness "a switch completes after its first new-epoch release"
  !in_switch | !epoch_released;

cover "switch completes with mw0 unused"
  drained() & tx_new_mode & !in_switch & !joiner_sent
  & link_drops = 0 & !early_timeout & !unsynced_removal;

cover "late segment popped"
  copies_late > 0 & !early_timeout;

cover "resync"
  resynced;

cover "stream rejoins after a timeout"
  link_drops > 0 & !early_timeout & !in_switch & synced
  & exists s: stream_t do member[s] & !active[s] & has_front(s) end;
