const
  SLOTS: 2;
  NSEQ: 3;
  FRAME_MAX: 2;
  REPLAY_MAX: 1;
  RX_RESET: false;
  RESETS: 2;
  DRAIN_WAIT_LIMIT: 2;
  HEAD_WAIT_MAX: 3;
  CORRUPT: NSEQ;
  NO_COPY: NSEQ + SLOTS;

  -- rule changes, each false reproduces its counterexample
  LAP_CHECK: true;
  BYPASS_MATCHES_HALF: true;
  SKIP_RECHECKS_HEAD: true;
  RESET_CLEARS_PIPELINE: true;
  WAITING_DRAIN_FIRST: true;

type
  seq_t: 0..NSEQ - 1;
  head_t: 0..NSEQ + SLOTS;
  value_t: 0..NSEQ;
  slot_t: 0..SLOTS - 1;
  line_t: scalarset(2);
  state_t: enum { FREE, PENDING, FULL };
  shadow_t: enum { NO_SHADOW, SHADOW_PENDING, SHADOW_COMMITTED };
  class_t: enum { LATE, INSIDE, BEYOND };

  slot_r: record
    state: state_t;
    tag: line_t;
    upper: boolean;
    long: boolean;
    shadow: shadow_t;
    shadow_tag: line_t;
    lap: 0..1;
    seq: seq_t;
    shadow_seq: seq_t;
  end;

  bank_r: record
    lower: value_t;
    upper: value_t;
  end;

  item_r: record
    valid: boolean;
    replay: boolean;
    line: line_t;
    token: boolean;
    good: boolean;
    seq: seq_t;
    short: boolean;
    value: value_t;
    class: class_t;
  end;

  write_r: record
    slot: slot_t;
    upper: boolean;
    long: boolean;
    value: value_t;
    seq: seq_t;
  end;

  lane_r: record
    pos: 0..NSEQ;
    active: boolean;
    good: boolean;
    left: 0..FRAME_MAX;
    next: seq_t;
    request: boolean;
    token: boolean;
    seq: seq_t;
    short: boolean;
    reset: boolean;
    reset_held: boolean;
  end;

var
  slot: array[slot_t] of slot_r;
  bank: array[slot_t] of bank_r;
  head: head_t;
  beyond: boolean;
  skip_pending: boolean;
  index_stage: item_r;
  decision_stage: item_r;
  queue: array[0..1] of write_r;
  queued: 0..2;
  last_grant: line_t;
  lane: array[line_t] of lane_r;
  replay_request: boolean;
  replay_seq: seq_t;
  replay_left: 0..REPLAY_MAX;
  idle_phase: boolean;
  resets_left: 0..RESETS;
  bank_wait: 0..HEAD_WAIT_MAX + 1;
  head_committed: boolean;
  head_full_before: boolean;
  new_write: record valid: boolean; slot: slot_t; upper: boolean; long: boolean; value: value_t; seq: seq_t; end;

function lap_of(s: head_t): 0..1;
begin
  return (s / SLOTS) % 2;
end;

function index_of(s: head_t): slot_t;
begin
  return s % SLOTS;
end;

function window_seq(i: slot_t): head_t;
begin
  return head + ((i + SLOTS - (head % SLOTS)) % SLOTS);
end;

function occupied(): boolean;
begin
  return exists i: slot_t do slot[i].state != FREE end;
end;

procedure clear_item(var item: item_r);
begin
  item.valid := false;
  undefine item.replay;
  undefine item.line;
  undefine item.token;
  undefine item.good;
  undefine item.seq;
  undefine item.short;
  undefine item.value;
  undefine item.class;
end;

procedure clear_slot(i: slot_t);
begin
  bank[i].lower := CORRUPT;
  bank[i].upper := CORRUPT;
  slot[i].state := FREE;
  undefine slot[i].tag;
  undefine slot[i].upper;
  undefine slot[i].long;
  slot[i].shadow := NO_SHADOW;
  undefine slot[i].shadow_tag;
  undefine slot[i].seq;
  undefine slot[i].shadow_seq;
end;

procedure clear_shadow(i: slot_t);
begin
  slot[i].shadow := NO_SHADOW;
  undefine slot[i].shadow_tag;
  undefine slot[i].shadow_seq;
end;

procedure enqueue(i: slot_t; upper: boolean; long: boolean; v: value_t; s: seq_t);
begin
  assert queued < 2 "write queue overflow";
  queue[queued].slot := i;
  queue[queued].upper := upper;
  queue[queued].long := long;
  queue[queued].value := v;
  queue[queued].seq := s;
  queued := queued + 1;
end;

procedure defer_write(i: slot_t; upper: boolean; long: boolean; v: value_t; s: seq_t);
begin
  new_write.valid := true;
  new_write.slot := i;
  new_write.upper := upper;
  new_write.long := long;
  new_write.value := v;
  new_write.seq := s;
end;

procedure dequeue();
begin
  queue[0] := queue[1];
  undefine queue[1];
  queued := queued - 1;
end;

-- end of frame token, or rx reset with good = false
procedure resolve(l: line_t; good: boolean);
begin
  for i: slot_t do
    alias e: slot[i] do
    if e.state = PENDING & e.tag = l then
      if good then
        e.state := FULL;
        undefine e.tag;
        if e.shadow != NO_SHADOW then
          bank[i].upper := CORRUPT;
        end;
        clear_shadow(i);
      elsif e.shadow = NO_SHADOW then
        clear_slot(i);
      else
        bank[i].lower := CORRUPT;
        if e.shadow = SHADOW_COMMITTED then
          e.state := FULL;
          undefine e.tag;
          cover "committed shadow promoted" true;
        else
          e.tag := e.shadow_tag;
        end;
        e.upper := true;
        e.long := false;
        e.seq := e.shadow_seq;
        clear_shadow(i);
      end;
    elsif e.state = PENDING & e.shadow != NO_SHADOW & e.shadow_tag = l then
      if good then
        e.shadow := SHADOW_COMMITTED;
      else
        bank[i].upper := CORRUPT;
        clear_shadow(i);
      end;
    end;
    end;
  end;
end;

-- decision stage
procedure decide(d: item_r);
begin
  if d.token then
    resolve(d.line, d.good);
    return;
  end;

  if d.class = BEYOND then
    beyond := true;
    return;
  end;
  if d.class = LATE then
    return;
  end;

  alias e: slot[index_of(d.seq)] do
  if LAP_CHECK & e.lap != lap_of(d.seq) then
    cover "copy dropped as late by its lap bit" true;
    return;
  end;

  switch e.state
  case FREE:
    if d.replay then
      e.state := FULL;
    else
      e.state := PENDING;
      e.tag := d.line;
    end;
    e.upper := false;
    e.long := !d.short;
    e.seq := d.seq;
    defer_write(index_of(d.seq), false, !d.short, d.value, d.seq);
  case FULL:
  case PENDING:
    assert d.replay | e.tag != d.line "copy meets a slot pending for its own frame";
    if !d.replay & e.tag != d.line & d.short & e.shadow = NO_SHADOW & !e.upper & !e.long then
      e.shadow := SHADOW_PENDING;
      e.shadow_tag := d.line;
      e.shadow_seq := d.seq;
      defer_write(index_of(d.seq), true, false, d.value, d.seq);
      cover "shadow written" true;
    end;
  end;
  end;
end;

-- bank read at drain, with bypass from the write registers
function read_half(i: slot_t; upper: boolean): value_t;
var v: value_t; hit: boolean;
begin
  hit := false;
  for k: 0..1 do
    if k < queued then
      if queue[k].slot = i then
        if !queue[k].upper then
          hit := true;
          if upper & !queue[k].long then v := CORRUPT; else v := queue[k].value; end;
        elsif upper then
          hit := true;
          v := queue[k].value;
        elsif !BYPASS_MATCHES_HALF then
          hit := true;
          v := CORRUPT;
        end;
      end;
    end;
  end;
  if !hit then
    if upper then v := bank[i].upper; else v := bank[i].lower; end;
  end;
  return v;
end;

function copy_seq(i: slot_t; upper: boolean): head_t;
var s: head_t;
begin
  s := NO_COPY;
  alias e: slot[i] do
    if e.state != FREE then
      if e.upper = upper | (!upper & e.long) then
        s := e.seq;
      elsif upper & e.shadow != NO_SHADOW then
        s := e.shadow_seq;
      end;
    end;
  end;
  return s;
end;

-- a write whose copy was cancelled, discarded or delivered lands as stale data
procedure land_write();
var live: boolean;
begin
  alias w: queue[0] do
    live := copy_seq(w.slot, w.upper) = w.seq;
    if !live then
      bank[w.slot].upper := CORRUPT;
      if !w.upper then bank[w.slot].lower := CORRUPT; end;
    else
      assert w.seq >= head "live write lands behind head";
      if w.upper then
        bank[w.slot].upper := w.value;
      else
        bank[w.slot].lower := w.value;
        if w.long then bank[w.slot].upper := w.value; else bank[w.slot].upper := CORRUPT; end;
      end;
    end;
  end;
  dequeue();
end;

procedure drain();
var i: slot_t; v: value_t;
begin
  i := index_of(head);
  assert slot[i].seq = head "drained slot holds another sequence";
  if slot[i].upper then
    v := read_half(i, true);
  else
    v := read_half(i, false);
    if slot[i].long then
      assert read_half(i, true) = v "upper half of a long message overwritten";
    end;
  end;
  cover "drain bypassed from a write register" exists k: 0..1 do k < queued & queue[k].slot = i end;
  assert v = head "drained data is not the head sequence";
  clear_slot(i);
  slot[i].lap := 1 - slot[i].lap;
  head := head + 1;
  beyond := false;
end;

function gap_skip(): boolean;
var distance: head_t;
begin
  if SKIP_RECHECKS_HEAD & slot[index_of(head)].state != FREE then
    cover "gap skip abandoned" true;
    skip_pending := false;
    return false;
  end;
  if !occupied() then
    skip_pending := false;
    beyond := false;
    return false;
  end;

  distance := 1;
  while slot[index_of(head + distance)].state = FREE do
    distance := distance + 1;
  end;
  for k: 0..SLOTS - 1 do
    if k < distance then
      slot[index_of(head + k)].lap := 1 - slot[index_of(head + k)].lap;
    end;
  end;
  head := head + distance;
  beyond := false;
  skip_pending := false;
  cover "gap skip" true;
  return true;
end;

function timer_running(): boolean;
begin
  return slot[index_of(head)].state = FREE & (occupied() | beyond);
end;

function classify(s: seq_t): class_t;
begin
  if s < head then return LATE; end;
  if s >= head + SLOTS then return BEYOND; end;
  return INSIDE;
end;

procedure grant_line(l: line_t);
begin
  index_stage.valid := true;
  index_stage.replay := false;
  index_stage.line := l;
  index_stage.token := lane[l].token;
  if lane[l].token then
    index_stage.good := lane[l].good;
  else
    index_stage.seq := lane[l].seq;
    index_stage.short := lane[l].short;
    if lane[l].good then index_stage.value := lane[l].seq; else index_stage.value := CORRUPT; end;
    index_stage.class := classify(lane[l].seq);
  end;
  lane[l].request := false;
  undefine lane[l].token;
  undefine lane[l].seq;
  undefine lane[l].short;
  if lane[l].left = 0 & index_stage.token then
    lane[l].active := false;
    undefine lane[l].good;
    undefine lane[l].left;
  end;
  last_grant := l;
end;

ruleset first_grant: line_t do
startstate "core reset"
begin
  for i: slot_t do
    clear_slot(i);
    slot[i].lap := lap_of(i);
    bank[i].lower := CORRUPT;
    bank[i].upper := CORRUPT;
  end;
  head := 0;
  beyond := false;
  skip_pending := false;
  clear_item(index_stage);
  clear_item(decision_stage);
  undefine queue;
  queued := 0;
  last_grant := first_grant;
  idle_phase := false;
  resets_left := RESETS;
  bank_wait := 0;
  head_committed := false;
  head_full_before := false;
  undefine new_write;
  for l: line_t do
    lane[l].pos := 0;
    lane[l].active := false;
    undefine lane[l].good;
    undefine lane[l].left;
    undefine lane[l].next;
    lane[l].request := false;
    undefine lane[l].token;
    undefine lane[l].seq;
    undefine lane[l].short;
    lane[l].reset := false;
    lane[l].reset_held := false;
  end;
  replay_request := false;
  undefine replay_seq;
  replay_left := REPLAY_MAX;
end;
end;

-- lanes present requests
ruleset l: line_t; n: 1..FRAME_MAX; good: boolean; short: boolean do
  rule "frame starts"
    !lane[l].request & !lane[l].reset & !lane[l].active & lane[l].pos + n <= NSEQ
  ==>
  begin
    lane[l].active := true;
    lane[l].good := good;
    lane[l].left := n - 1;
    lane[l].request := true;
    lane[l].token := false;
    lane[l].seq := lane[l].pos;
    lane[l].short := short;
    if n > 1 then lane[l].next := lane[l].pos + 1; else undefine lane[l].next; end;
    lane[l].pos := lane[l].pos + n;
  end;
end;

ruleset l: line_t; n: 1..FRAME_MAX do
  rule "frame lost on the line"
    !lane[l].request & !lane[l].reset & !lane[l].active & lane[l].pos + n <= NSEQ
  ==>
  begin
    lane[l].pos := lane[l].pos + n;
  end;
end;

ruleset l: line_t; short: boolean do
  rule "next message presented"
    !lane[l].request & !lane[l].reset & lane[l].active & lane[l].left > 0
  ==>
  begin
    lane[l].request := true;
    lane[l].token := false;
    lane[l].seq := lane[l].next;
    lane[l].short := short;
    lane[l].left := lane[l].left - 1;
    if lane[l].left > 0 then lane[l].next := lane[l].next + 1; else undefine lane[l].next; end;
  end;
end;

ruleset l: line_t do
  rule "end of frame token presented"
    !lane[l].request & !lane[l].reset & lane[l].active & lane[l].left = 0
  ==>
  begin
    lane[l].request := true;
    lane[l].token := true;
  end;

  rule "rx reset asserted"
    RX_RESET & !lane[l].reset & resets_left > 0
  ==>
  begin
    resets_left := resets_left - 1;
    lane[l].reset := true;
    lane[l].reset_held := false;
  end;

  rule "rx reset released"
    lane[l].reset & lane[l].reset_held
  ==>
  begin
    lane[l].reset := false;
    lane[l].reset_held := false;
  end;
end;

-- replay copies are long, since their length does not change any decision
ruleset s: seq_t do
  rule "replay presents a message"
    !replay_request & replay_left > 0
  ==>
  begin
    replay_request := true;
    replay_seq := s;
    replay_left := replay_left - 1;
  end;
end;

-- one core clock cycle
ruleset out_ready: boolean; timer_ends: boolean do
  rule "clock"
    !timer_ends | (timer_running() & !skip_pending)
  ==>
  var d: item_r; granted: boolean; skip_now: boolean; head_full: boolean; full: boolean;
      skipped: boolean; drained: boolean; head_fresh: boolean; drain_first: boolean; consumed: boolean;
      head_start: head_t; next_full: boolean;
  begin
    d := decision_stage;
    skip_now := skip_pending & !index_stage.valid & !decision_stage.valid;
    head_full := slot[index_of(head)].state = FULL;
    head_fresh := head_full & !head_full_before;
    head_start := head;
    next_full := slot[(head + 1) % SLOTS].state = FULL;
    new_write.valid := false;

    -- items of a lane in reset
    if RESET_CLEARS_PIPELINE then
      if d.valid & !d.replay then
        if lane[d.line].reset then clear_item(d); end;
      end;
      if index_stage.valid & !index_stage.replay then
        if lane[index_stage.line].reset then clear_item(index_stage); end;
      end;
    end;

    -- a grant would keep both registers in use for another cycle
    full := queued = 2 & d.valid & !d.token;

    -- gap skip or decision
    skipped := false;
    if skip_now then
      skipped := gap_skip();
    elsif d.valid then
      decide(d);
    end;

    -- banks: oldest write, or a drain read that goes first as the RTL decides
    consumed := queued = 1 & queue[0].slot = index_of(head);
    drain_first := head_fresh | consumed | (WAITING_DRAIN_FIRST & bank_wait >= DRAIN_WAIT_LIMIT);
    drained := !skipped & out_ready & head_full & (queued = 0 | (queued = 1 & drain_first));
    assert drained | !(head_committed & out_ready) "newly committed head not read in the next cycle";
    cover "head read in the cycle after its commit" head_committed & drained;
    if drained then
      drain();
      if consumed then
        dequeue();
      end;
      bank_wait := 0;
    else
      if out_ready & head_full then
        bank_wait := bank_wait + 1;
        assert bank_wait <= HEAD_WAIT_MAX "committed head waits too long for the banks";
      else
        bank_wait := 0;
      end;
      if queued > 0 then
        land_write();
      end;
    end;
    -- a token that commits the slot at head, also the one that a drain read moves head onto
    head_committed := d.valid & d.token & slot[index_of(head)].state = FULL
                      & !(drained & next_full) & !(!drained & head_full);
    if new_write.valid then
      enqueue(new_write.slot, new_write.upper, new_write.long, new_write.value, new_write.seq);
    end;
    undefine new_write;

    -- rx reset cancel, after this cycle's decision
    -- this cover holds trivially in a size without rx resets
    cover "rx reset cancels a pending slot" !RX_RESET | exists l: line_t do
      lane[l].reset & exists i: slot_t do slot[i].state = PENDING & slot[i].tag = l end
    end;
    for l: line_t do
      if lane[l].reset then
        resolve(l, false);
      end;
    end;

    if drained then
      head_full_before := next_full;
    else
      head_full_before := head_full | head != head_start;
    end;

    if timer_ends then
      skip_pending := true;
    end;

    -- index stage
    decision_stage := index_stage;
    clear_item(index_stage);

    -- arbitration
    granted := false;
    if !full & !skip_pending then
      for l: line_t do
        if !granted & lane[l].request & !(RESET_CLEARS_PIPELINE & lane[l].reset) then
          if l != last_grant | !(exists m: line_t do m != l & lane[m].request
                                   & !(RESET_CLEARS_PIPELINE & lane[m].reset) end) then
            grant_line(l);
            granted := true;
          end;
        end;
      end;
      if !granted & replay_request then
        index_stage.valid := true;
        index_stage.replay := true;
        index_stage.token := false;
        index_stage.seq := replay_seq;
        index_stage.short := false;
        index_stage.value := replay_seq;
        index_stage.class := classify(replay_seq);
        replay_request := false;
        undefine replay_seq;
      end;
    end;

    -- lanes in reset flushed at the clock edge
    for l: line_t do
      if lane[l].reset then
        lane[l].active := false;
        undefine lane[l].good;
        undefine lane[l].left;
        undefine lane[l].next;
        lane[l].request := false;
        undefine lane[l].token;
        undefine lane[l].seq;
        undefine lane[l].short;
        lane[l].reset_held := true;
      end;
    end;
  end;
end;

-- deadlock detection treats a state whose only moves return to it as stuck, so finishing toggles a bit
rule "all lines finished"
  (forall l: line_t do lane[l].pos = NSEQ & !lane[l].active & !lane[l].request & !lane[l].reset end)
  & !index_stage.valid & !decision_stage.valid & !occupied()
==>
begin
  idle_phase := !idle_phase;
end;

-- checks
invariant "occupied slot outside the window"
  forall i: slot_t do
    slot[i].state != FREE -> slot[i].seq = window_seq(i)
  end;

invariant "lap bit does not match the window"
  forall i: slot_t do slot[i].lap = lap_of(window_seq(i)) end;

