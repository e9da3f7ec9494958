const
  SLOTS: 2;
  NSEQ: 3;
  FRAME_MAX: 2;
  REPLAY_MAX: 1;
  RX_RESET: false;
  RESETS: 2;
  DRAIN_WAIT_LIMIT: 2;
  -- a full head is read at the latest in the third consecutive cycle with out_stage ready
  HEAD_READ_LIMIT: 3;
  CORRUPT: NSEQ;
  NO_COPY: NSEQ + SLOTS;

  -- the spare of a slot holds a sequence SPARE_DISTANCE ahead, 128 in the design
  SPARE_DISTANCE: SLOTS / 2;

  -- rule changes, each false undoes its rule
  LAP_CHECK: true;
  BYPASS_MATCHES_HALF: true;
  SKIP_RECHECKS_HEAD: true;
  RESET_CLEARS_PIPELINE: true;
  WAITING_DRAIN_FIRST: true;
  FRESH_HEAD_FIRST: true;
  PASS_FLAG_FALLS_AT_TOKEN: true;
  BYPASS_AT_READ_SLOT: true;

  -- release 1.2 decides a far-end message against head at its decision, and false gives release 1.1
  FAR_END_AT_DECISION: true;
  PAUSE_AFTER_CROSSING: true;
  NEXT_BLOCK_NO_SPARE: true;

  -- release 2.0: replay waits while a lane's frame may still commit head, for a message beyond the copy or not yet
  -- classed, at most REPLAY_HOLD_MAX of each message's turns (15 in the design)
  REPLAY_WAITS_FOR_TOKEN: true;
  REPLAY_HOLD_MAX: 1;

type
  seq_t: 0..NSEQ - 1;
  head_t: 0..NSEQ + SLOTS;
  value_t: 0..NSEQ;
  slot_t: 0..SLOTS - 1;
  line_t: scalarset(2);
  state_t: enum { FREE, PENDING, FULL };
  shadow_t: enum { NO_SHADOW, SHADOW_PENDING, SHADOW_COMMITTED };
  class_t: enum { LATE, INSIDE, NEXT_BLOCK, BEYOND };
  skip_t: enum { SKIP_IDLE, SKIP_WAIT, SKIP_PICK, SKIP_APPLY };
  write_kind_t: enum { NO_WRITE, FIRST_COPY, UPPER_COPY, SPARE_COPY };

  slot_r: record
    state: state_t;
    tag: line_t;
    upper: boolean;
    long: boolean;
    alt: boolean;
    spare_long: boolean;
    shadow: shadow_t;
    shadow_tag: line_t;
    lap: 0..1;
    seq: seq_t;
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
    near: boolean;
    after_drain: boolean;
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
    pass: boolean;
    reset: boolean;
    reset_held: boolean;
    open: boolean;
  end;

var
  slot: array[slot_t] of slot_r;
  bank: array[slot_t] of bank_r;
  head: head_t;
  index_head: head_t;
  beyond: boolean;
  skip_state: skip_t;
  skip_found: boolean;
  skip_distance: 0..SLOTS - 1;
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
  bank_wait: 0..HEAD_READ_LIMIT;
  head_committed: boolean;
  head_full_before: boolean;
  head_skipped: boolean;
  replay_known: boolean;
  replay_far: boolean;
  replay_held: 0..REPLAY_HOLD_MAX;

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

function spare_of(i: slot_t): slot_t;
begin
  return (i + SPARE_DISTANCE) % SLOTS;
end;

function owner_of(i: slot_t): slot_t;
begin
  return (i + SLOTS - SPARE_DISTANCE) % SLOTS;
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
  undefine item.near;
  undefine item.after_drain;
end;

procedure clear_shadow(i: slot_t);
begin
  slot[i].shadow := NO_SHADOW;
  undefine slot[i].shadow_tag;
end;

procedure clear_slot(i: slot_t);
begin
  bank[i].lower := CORRUPT;
  bank[i].upper := CORRUPT;
  slot[i].state := FREE;
  undefine slot[i].tag;
  undefine slot[i].upper;
  undefine slot[i].long;
  slot[i].alt := false;
  undefine slot[i].spare_long;
  clear_shadow(i);
  undefine slot[i].seq;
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

procedure dequeue();
begin
  queue[0] := queue[1];
  undefine queue[1];
  queued := queued - 1;
end;

-- bank read at drain, with bypass from the one queued write when the drain takes it
function read_half(i: slot_t; upper: boolean; bypass: boolean): value_t;
var v: value_t; hit: boolean;
begin
  hit := false;
  if bypass then
    if !queue[0].upper then
      hit := true;
      if upper & !queue[0].long then v := CORRUPT; else v := queue[0].value; end;
    elsif upper then
      hit := true;
      v := queue[0].value;
    elsif !BYPASS_MATCHES_HALF then
      hit := true;
      v := CORRUPT;
    end;
  end;
  if !hit then
    if upper then v := bank[i].upper; else v := bank[i].lower; end;
  end;
  return v;
end;

-- sequence of the live copy that a write of this kind would land for
function copy_seq(i: slot_t; upper: boolean): head_t;
var s: head_t;
begin
  s := NO_COPY;
  alias e: slot[i] do
    if e.state != FREE then
      if upper then
        if e.upper | (e.shadow != NO_SHADOW & !e.alt) then s := e.seq; end;
      elsif !e.upper & !(e.alt & e.shadow = NO_SHADOW) then
        s := e.seq;
      end;
    elsif !upper & slot[owner_of(i)].alt then
      s := slot[owner_of(i)].seq;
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

function timer_running(): boolean;
begin
  return skip_state = SKIP_IDLE & slot[index_of(head)].state = FREE & (occupied() | beyond);
end;

-- the block is SLOTS sequences, and the lap bit stands for sequence bit 8
function classify(s: seq_t): class_t;
begin
  if s < index_head then return LATE; end;
  if s < index_head + SLOTS then return INSIDE; end;
  if FAR_END_AT_DECISION & s / SLOTS = index_head / SLOTS + 1 & s % SLOTS >= index_head % SLOTS then
    return NEXT_BLOCK;
  end;
  return BEYOND;
end;

-- the RTL takes the offset from bits 7:0 only, which differs from the window's offset in the next block
function near_half(s: seq_t): boolean;
begin
  if classify(s) = NEXT_BLOCK then
    return (s + SLOTS - index_of(index_head)) % SLOTS + SPARE_DISTANCE < SLOTS;
  end;
  return s + SPARE_DISTANCE < index_head + SLOTS;
end;

procedure grant_line(l: line_t);
begin
  decision_stage.valid := true;
  decision_stage.replay := false;
  decision_stage.line := l;
  decision_stage.token := lane[l].token;
  if lane[l].token then
    decision_stage.good := lane[l].good;
  else
    decision_stage.seq := lane[l].seq;
    decision_stage.short := lane[l].short;
    if lane[l].good then decision_stage.value := lane[l].seq; else decision_stage.value := CORRUPT; end;
    decision_stage.class := classify(lane[l].seq);
    decision_stage.near := near_half(lane[l].seq);
  end;
  lane[l].open := !decision_stage.token;
  lane[l].request := false;
  undefine lane[l].token;
  undefine lane[l].seq;
  undefine lane[l].short;
  if lane[l].left = 0 & decision_stage.token then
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
  end;
  head := 0;
  index_head := 0;
  beyond := false;
  skip_state := SKIP_IDLE;
  undefine skip_found;
  undefine skip_distance;
  clear_item(decision_stage);
  undefine queue;
  queued := 0;
  last_grant := first_grant;
  idle_phase := false;
  resets_left := RESETS;
  bank_wait := 0;
  head_committed := false;
  head_full_before := false;
  head_skipped := false;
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
    lane[l].pass := false;
    lane[l].reset := false;
    lane[l].reset_held := false;
    lane[l].open := false;
  end;
  replay_request := false;
  undefine replay_seq;
  replay_left := REPLAY_MAX;
  replay_known := false;
  replay_far := false;
  replay_held := 0;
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

  -- the flag of a frame that passes may rise at any point, but not before the last token of the lane is decided
  rule "pass flag rises"
    lane[l].active & lane[l].good & !lane[l].pass & !lane[l].reset
    & !(lane[l].request & lane[l].token)
    & !(decision_stage.valid & decision_stage.token & decision_stage.line = l)
  ==>
  begin
    lane[l].pass := true;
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
    !timer_ends | timer_running()
  ==>
  var d: item_r; old: array[slot_t] of slot_r; commit: array[line_t] of boolean;
      cancel: array[line_t] of boolean; flag: array[line_t] of boolean; token_waits: array[line_t] of boolean;
      committed: array[slot_t] of boolean; by_token: array[slot_t] of boolean; message: boolean; full: boolean; known: boolean;
      kind: write_kind_t; target: slot_t; evict: boolean; owner: slot_t; takeover: boolean;
      head_full: boolean; head_fresh: boolean; next_full: boolean; read_slot: slot_t; consumed: boolean;
      drain_first: boolean; drained: boolean; skipped: boolean; head_start: head_t; skip_start: skip_t;
      granted: boolean; v: value_t; i: slot_t; stage_busy: boolean; class: class_t; lapped: boolean;
      lane_open: array[line_t] of boolean; replay_start: boolean; replay_wait: boolean; replay_hold: boolean;
      replay_turn: boolean; far_now: boolean; replay_granted: boolean;
  begin
    d := decision_stage;
    -- replay's hold, on the registers at the start of the cycle, and the class of its message against the copy
    for l: line_t do lane_open[l] := lane[l].open; end;
    replay_start := replay_request;
    far_now := replay_request & (classify(replay_seq) = NEXT_BLOCK | classify(replay_seq) = BEYOND);
    replay_wait := REPLAY_WAITS_FOR_TOKEN & ((exists l: line_t do lane_open[l] end) | (d.valid & d.token))
                   & (!replay_known | replay_far);
    replay_hold := replay_wait & replay_held != REPLAY_HOLD_MAX;
    replay_turn := false;
    replay_granted := false;
    stage_busy := d.valid & !d.token;
    old := slot;
    head_start := head;
    skip_start := skip_state;
    head_full := old[index_of(head)].state = FULL;
    head_fresh := head_full & !head_full_before;
    next_full := old[(head + 1) % SLOTS].state = FULL;
    read_slot := index_of(head);
    if head_full & old[index_of(head)].alt then
      read_slot := spare_of(index_of(head));
    end;
    for l: line_t do
      flag[l] := lane[l].pass & !lane[l].reset;
      token_waits[l] := lane[l].request & lane[l].token;
    end;
    if d.valid & d.token then
      assert !flag[d.line] "pass flag high at its token's decision";
    end;

    -- items of a lane in reset
    if RESET_CLEARS_PIPELINE then
      if d.valid & !d.replay then
        if lane[d.line].reset then clear_item(d); end;
      end;
    end;
    message := d.valid & !d.token;

    -- a grant would keep both registers in use for another cycle
    full := queued = 2 & message;

    -- decision, on the state at the start of the cycle
    kind := NO_WRITE;
    evict := false;
    undefine target;
    if message then
      class := d.class;
      if class = NEXT_BLOCK then
        if old[index_of(d.seq)].lap = lap_of(d.seq) then
          class := INSIDE;
        else
          class := BEYOND;
          cover "next-block message dropped as beyond" true;
        end;
      end;
      if class = BEYOND then
        assert d.seq < head | d.seq >= head + SLOTS "far end dropped as beyond";
        beyond := true;
      elsif class = INSIDE then
        target := index_of(d.seq);
        owner := owner_of(target);
        alias e: old[target] do
        if LAP_CHECK & e.lap != lap_of(d.seq) then
          cover "copy dropped as late by its lap bit" true;
        else
          known := d.replay;
          if !d.replay then known := flag[d.line]; end;
          if e.state = FREE then
            if old[owner].alt & old[owner].shadow = NO_SHADOW then
              beyond := true;
              cover "message dropped at a spare whose owner lives on it" true;
            else
              kind := FIRST_COPY;
              evict := old[owner].alt;
            end;
          elsif e.state = PENDING & !flag[e.tag] then
            assert d.seq = e.seq "copy meets a slot of another sequence";
            assert d.replay | e.tag != d.line "copy meets a slot pending for its own frame";
            if known then
              kind := FIRST_COPY;
              cover "known-good copy replaces a pending copy" true;
            elsif e.shadow = NO_SHADOW & !e.upper & !e.alt then
              if d.short & !e.long then
                kind := UPPER_COPY;
                cover "second copy written to the upper half" true;
              elsif d.near & !(NEXT_BLOCK_NO_SPARE & d.class = NEXT_BLOCK) & old[spare_of(target)].state = FREE then
                kind := SPARE_COPY;
                cover "second copy written to the spare" true;
              end;
            end;
          end;
        end;
        end;
      end;
    end;

    -- commits and cancels: tokens, pass flags and rx resets
    for l: line_t do
      commit[l] := flag[l];
      cancel[l] := lane[l].reset;
    end;
    if d.valid & d.token then
      if d.good then commit[d.line] := true; else cancel[d.line] := true; end;
    end;
    for k: slot_t do
      committed[k] := false;
      by_token[k] := false;
      alias e: slot[k] do
      if e.state = PENDING then
        if d.valid & d.token then
          by_token[k] := e.tag = d.line | (e.shadow != NO_SHADOW & e.shadow_tag = d.line);
        end;
        if cancel[e.tag] then
          if e.shadow != NO_SHADOW & !cancel[e.shadow_tag] then
            if e.shadow = SHADOW_COMMITTED | commit[e.shadow_tag] then
              e.state := FULL;
              undefine e.tag;
              committed[k] := true;
              cover "committed second copy promoted" true;
            else
              e.tag := e.shadow_tag;
            end;
            if e.alt then
              e.long := e.spare_long;
              cover "second copy in the spare takes the slot over" true;
            else
              bank[k].lower := CORRUPT;
              e.upper := true;
              e.long := false;
            end;
            clear_shadow(k);
          else
            clear_slot(k);
          end;
        elsif commit[e.tag] then
          e.state := FULL;
          undefine e.tag;
          committed[k] := true;
          cover "pass flag commits a slot" exists l: line_t do flag[l] & !(d.valid & d.token & d.line = l) end;
          if e.shadow != NO_SHADOW then
            if e.alt then
              e.alt := false;
              undefine e.spare_long;
            else
              bank[k].upper := CORRUPT;
            end;
          end;
          clear_shadow(k);
        elsif e.shadow != NO_SHADOW & cancel[e.shadow_tag] then
          if e.alt then
            e.alt := false;
            undefine e.spare_long;
          else
            bank[k].upper := CORRUPT;
          end;
          clear_shadow(k);
        elsif e.shadow != NO_SHADOW & commit[e.shadow_tag] then
          e.shadow := SHADOW_COMMITTED;
        end;
      end;
      end;
    end;

    -- banks: oldest write, or a drain read that goes first as the RTL decides
    if BYPASS_AT_READ_SLOT then
      consumed := queued = 1 & queue[0].slot = read_slot;
    else
      consumed := queued = 1 & queue[0].slot = index_of(head);
    end;
    drain_first := (FRESH_HEAD_FIRST & head_fresh) | consumed | (WAITING_DRAIN_FIRST & bank_wait >= DRAIN_WAIT_LIMIT);
    drained := out_ready & head_full & (queued = 0 | (queued = 1 & drain_first));
    assert drained | !(head_committed & out_ready) "head committed by a token not read in the next cycle";
    cover "head read in the cycle after its commit" head_committed & drained;
    cover "full head read in the third cycle" drained & bank_wait = HEAD_READ_LIMIT - 1;
    if drained then
      i := index_of(head);
      alias e: old[i] do
        if e.alt then
          assert old[read_slot].state = FREE & !old[read_slot].alt "spare read for a slot that does not own it";
          v := read_half(read_slot, false, consumed);
          if e.long then
            assert read_half(read_slot, true, consumed) = v "upper half of a long message overwritten";
          end;
          cover "drain from the spare" true;
          cover "drain from the spare bypassed from a write register" consumed;
        elsif e.upper then
          v := read_half(i, true, consumed);
        else
          v := read_half(i, false, consumed);
          if e.long then
            assert read_half(i, true, consumed) = v "upper half of a long message overwritten";
          end;
        end;
        assert e.seq = head "drained slot holds another sequence";
      end;
      cover "drain bypassed from a write register" consumed;
      assert v = head "drained data is not the head sequence";
      clear_slot(i);
      slot[i].lap := 1 - slot[i].lap;
      head := head + 1;
      beyond := false;
      if consumed then
        dequeue();
      end;
      bank_wait := 0;
    else
      if out_ready & head_full then
        bank_wait := bank_wait + 1;
        assert bank_wait < HEAD_READ_LIMIT "full head not read within three cycles";
      else
        bank_wait := 0;
      end;
      if queued > 0 then
        land_write();
      end;
    end;

    -- eviction of a spare, after commits, cancels and the drain
    if evict then
      owner := owner_of(target);
      if slot[owner].alt then
        if slot[owner].shadow = NO_SHADOW then
          cover "owner freed by an eviction in the cycle its first frame fails" true;
          clear_slot(owner);
        else
          cover "spare evicted while the owner keeps its first copy" true;
          slot[owner].alt := false;
          undefine slot[owner].spare_long;
          clear_shadow(owner);
        end;
      end;
    end;

    -- the decided write, with a cancel of the first copy in the same cycle already applied
    if kind != NO_WRITE then
      committed[target] := false;
      alias e: slot[target] do
      if kind = FIRST_COPY then
        if known then
          e.state := FULL;
          undefine e.tag;
        else
          e.state := PENDING;
          e.tag := d.line;
        end;
        e.upper := false;
        e.long := !d.short;
        e.alt := false;
        undefine e.spare_long;
        clear_shadow(target);
        e.seq := d.seq;
        enqueue(target, false, !d.short, d.value, d.seq);
        cover "far end written into a slot drained one or two cycles before" d.class = NEXT_BLOCK & d.after_drain;
      else
        takeover := cancel[old[target].tag];
        e := old[target];
        if kind = SPARE_COPY then
          e.alt := true;
          e.spare_long := !d.short;
          enqueue(spare_of(target), false, !d.short, d.value, d.seq);
        else
          enqueue(target, true, false, d.value, d.seq);
        end;
        if takeover then
          cover "second copy takes over in the cycle it is written" true;
          if known then
            e.state := FULL;
            undefine e.tag;
          else
            e.tag := d.line;
          end;
          if kind = SPARE_COPY then
            e.long := !d.short;
          else
            e.upper := true;
            e.long := false;
          end;
        else
          if known then e.shadow := SHADOW_COMMITTED; else e.shadow := SHADOW_PENDING; end;
          e.shadow_tag := d.line;
        end;
      end;
      end;
    end;

    -- gap skip: wait for a decision stage without a message, pick the next occupied slot, then move head
    skipped := false;
    switch skip_start
    case SKIP_IDLE:
      if timer_ends then
        skip_state := SKIP_WAIT;
      end;
    case SKIP_WAIT:
      if SKIP_RECHECKS_HEAD & old[index_of(head_start)].state != FREE then
        cover "gap skip abandoned" true;
        skip_state := SKIP_IDLE;
      elsif !stage_busy then
        skip_state := SKIP_PICK;
        skip_found := false;
        for k: 0..SLOTS - 1 do
          if !skip_found & (SKIP_RECHECKS_HEAD | k > 0) then
            if old[index_of(head_start + k)].state != FREE then
              skip_found := true;
              skip_distance := k;
            end;
          end;
        end;
      end;
    case SKIP_PICK:
      skip_state := SKIP_APPLY;
    case SKIP_APPLY:
      if skip_found then
        if skip_distance > 0 then
          assert old[index_of(head_start)].state = FREE "gap skip moves head past an occupied slot";
          cover "gap skip onto a slot freed during the search" slot[index_of(head_start + skip_distance)].state = FREE;
          for k: 0..SLOTS - 1 do
            if k < skip_distance then
              slot[index_of(head + k)].lap := 1 - slot[index_of(head + k)].lap;
            end;
          end;
          head := head + skip_distance;
          skipped := true;
          cover "gap skip" true;
        end;
      end;
      beyond := false;
      skip_state := SKIP_IDLE;
      undefine skip_found;
      undefine skip_distance;
    end;

    -- a token's commit of the slot at head, also the one that a drain read moves head onto, but not after a skip
    head_committed := committed[index_of(head)] & by_token[index_of(head)] & slot[index_of(head)].state = FULL
                      & old[index_of(head)].state != FULL & !skipped;

    if drained then
      head_full_before := next_full;
    else
      head_full_before := head_full | skipped;
    end;

    -- no grant in the cycle after head crossed a block, so that the copy of head lies in head's block
    lapped := FAR_END_AT_DECISION & PAUSE_AFTER_CROSSING & lap_of(head_start) != lap_of(index_head);
    cover "grant held after head crossed a block" lapped & (replay_request | exists l: line_t do lane[l].request end);

    -- arbitration, on the registers at the start of the cycle, with tokens granted during a gap skip
    clear_item(decision_stage);
    granted := false;
    if !full & !lapped then
      for l: line_t do
        if !granted & lane[l].request & !(RESET_CLEARS_PIPELINE & lane[l].reset)
           & (skip_start = SKIP_IDLE | lane[l].token) then
          if l != last_grant | !(exists m: line_t do m != l & lane[m].request
                                   & !(RESET_CLEARS_PIPELINE & lane[m].reset)
                                   & (skip_start = SKIP_IDLE | lane[m].token) end) then
            grant_line(l);
            granted := true;
            cover "token granted during a gap skip" skip_start != SKIP_IDLE;
          end;
        end;
      end;
      replay_turn := !granted & replay_request & skip_start = SKIP_IDLE;
      if replay_turn & replay_hold then
        cover "replay held while a token is due" true;
        cover "replay held while a token is decided" d.valid & d.token & !(exists l: line_t do lane_open[l] end);
        if replay_held < REPLAY_HOLD_MAX then replay_held := replay_held + 1; end;
      elsif replay_turn then
        cover "replay granted at the bound while a token is due" replay_wait;
        replay_granted := true;
        decision_stage.valid := true;
        decision_stage.replay := true;
        decision_stage.token := false;
        decision_stage.seq := replay_seq;
        decision_stage.short := false;
        decision_stage.value := replay_seq;
        decision_stage.class := classify(replay_seq);
        decision_stage.near := near_half(replay_seq);
        replay_request := false;
        undefine replay_seq;
      end;
    end;

    -- for the cover point, whether the slot was drained in this cycle or the one before, since a gap skip also moves head
    if decision_stage.valid & !decision_stage.token then
      if decision_stage.class = NEXT_BLOCK then
        decision_stage.after_drain := (drained & index_of(decision_stage.seq) = index_of(head_start))
          | (head_start != index_head & !head_skipped & index_of(decision_stage.seq) = index_of(index_head));
      end;
    end;
    index_head := head_start;
    head_skipped := FAR_END_AT_DECISION & skipped;

    -- replay's registers: whether the message stays presented, its class in this cycle and the count of its turns held
    replay_known := replay_start & !replay_granted & !lapped;
    replay_far := far_now;
    if !(replay_start & replay_wait) | replay_granted then
      replay_held := 0;
    end;

    -- pass flags fall once the token is in the output register, and lanes in reset are flushed
    for l: line_t do
      if PASS_FLAG_FALLS_AT_TOKEN & token_waits[l] then
        lane[l].pass := false;
      end;
      if lane[l].reset then
        lane[l].active := false;
        undefine lane[l].good;
        undefine lane[l].left;
        undefine lane[l].next;
        lane[l].request := false;
        undefine lane[l].token;
        undefine lane[l].seq;
        undefine lane[l].short;
        lane[l].pass := false;
        lane[l].reset_held := true;
        lane[l].open := false;
      end;
    end;
  end;
end;

-- deadlock detection treats a state whose only moves return to it as stuck, so finishing toggles a bit
rule "all lines finished"
  (forall l: line_t do lane[l].pos = NSEQ & !lane[l].active & !lane[l].request & !lane[l].reset end)
  & !decision_stage.valid & !occupied() & skip_state = SKIP_IDLE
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

invariant "spare slot holds a message of its own"
  forall i: slot_t do
    slot[i].alt -> (slot[i].state != FREE & slot[spare_of(i)].state = FREE & !slot[spare_of(i)].alt)
  end;

invariant "spare outside the window"
  forall i: slot_t do
    slot[i].alt -> slot[i].seq + SPARE_DISTANCE < head + SLOTS
  end;
