const
  SLOTS: 2;
  NSEQ: 4;
  SEQ_TOP: 5;
  FRAME_MAX: 2;
  REPLAY_MAX: 1;
  CORRUPT: NSEQ;

  -- rule changes found by this model, each false reproduces its counterexample
  TENTATIVE_NEEDS_EMPTY_WINDOW: true;
  RESTORE_FREES_EVERY_SLOT: true;
  SHADOW_NEEDS_LOWER_PRIMARY: true;
  SHADOW_NEEDS_SHORT_PRIMARY: true;
  LOSS_EVENT_SPANS_RANGE: true;
  PASS_FLAG_FALLS_AT_TOKEN: true;
  EVICTION_CLEARS_OWNER: true;
  REPLACE_FREES_SPARE: true;
  SPARE_KEEPS_WIDE: true;
  TENTATIVE_HEAD_NOT_REPLACED: true;
  NO_DRAIN_WHILE_TENTATIVE: true;

  -- the spare of a slot holds a sequence SPARE_DISTANCE ahead, 128 in the design
  SPARE_DISTANCE: SLOTS / 2;

type
  seq_t: 0..SEQ_TOP;
  head_t: 0..SEQ_TOP + SLOTS;
  real_t: 0..NSEQ - 1;
  value_t: 0..NSEQ;
  slot_t: 0..SLOTS - 1;
  line_t: scalarset(2);
  state_t: enum { FREE, PENDING, FULL };
  shadow_t: enum { NO_SHADOW, SHADOW_PENDING, SHADOW_COMMITTED };

  slot_r: record
    state: state_t;
    tag: line_t;
    upper: boolean;
    long: boolean;
    wide: boolean;
    alt: boolean;
    lower_data: value_t;
    upper_data: value_t;
    shadow: shadow_t;
    shadow_tag: line_t;
    lost: boolean;
    lap: 0..1;
    seq: seq_t;
  end;

  line_r: record
    pos: 0..NSEQ;
    active: boolean;
    good: boolean;
    left: 0..FRAME_MAX;
    next: seq_t;
  end;

var
  slot: array[slot_t] of slot_r;
  head: head_t;
  head_valid: boolean;
  resync: boolean;
  tentative: boolean;
  tentative_tag: line_t;
  old_head: head_t;
  old_head_valid: boolean;
  beyond: boolean;
  line: array[line_t] of line_r;
  pass: array[line_t] of boolean;
  replay_left: 0..REPLAY_MAX;
  idle_phase: boolean;

  -- checker state
  last_out: head_t;
  first_head: head_t;
  delivered: array[real_t] of boolean;
  reported: array[real_t] of boolean;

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

-- message lengths: a good copy of an even sequence is short, of an odd one long
function short_of(s: head_t): boolean;
begin
  return s % 2 = 0;
end;

-- spares
function spare_of(i: slot_t): slot_t;
begin
  return (i + SPARE_DISTANCE) % SLOTS;
end;

function owner_of(i: slot_t): slot_t;
begin
  return (i + SLOTS - SPARE_DISTANCE) % SLOTS;
end;

-- a spare is placed only for an owner in the near half, so that it stays inside the window
function near(s: head_t): boolean;
begin
  return s + SPARE_DISTANCE < head + SLOTS;
end;

-- a spare whose owner lives on it is kept
function spare_blocked(i: slot_t): boolean;
begin
  return slot[owner_of(i)].alt & slot[owner_of(i)].shadow = NO_SHADOW;
end;

function occupied(): boolean;
begin
  return exists i: slot_t do slot[i].state != FREE end;
end;

procedure release_spare(i: slot_t);
begin
  if slot[i].alt then
    slot[i].alt := false;
    if slot[spare_of(i)].state = FREE then
      undefine slot[spare_of(i)].lower_data;
    end;
  end;
end;

procedure clear_slot(i: slot_t);
begin
  release_spare(i);
  slot[i].state := FREE;
  undefine slot[i].tag;
  undefine slot[i].upper;
  undefine slot[i].long;
  undefine slot[i].wide;
  undefine slot[i].lower_data;
  undefine slot[i].upper_data;
  slot[i].shadow := NO_SHADOW;
  undefine slot[i].shadow_tag;
  slot[i].lost := false;
  undefine slot[i].seq;
end;

procedure recompute_laps();
begin
  for i: slot_t do
    slot[i].lap := lap_of(window_seq(i));
  end;
end;

-- output and reports
procedure mark_reported(first: head_t; count: head_t);
begin
  for s: real_t do
    if s >= first & s < first + count then
      reported[s] := true;
    end;
  end;
end;

procedure gap_record(first: head_t; count: head_t);
begin
  assert count > 0 "gap record of no sequence";
  assert isundefined(last_out) | first > last_out "gap record out of order";
  mark_reported(first, count);
  last_out := first + count - 1;
end;

-- tentative head
procedure start_tentative(s: seq_t);
begin
  assert !occupied() "tentative head set over an occupied slot";
  if head_valid then old_head := head; else undefine old_head; end;
  old_head_valid := head_valid;
  head := s;
  head_valid := true;
  tentative := true;
  beyond := false;
  recompute_laps();
end;

procedure commit_tentative();
begin
  tentative := false;
  undefine tentative_tag;
  resync := false;
  if old_head_valid then
    gap_record(old_head, head - old_head);
    cover "tentative head commits after a gap" true;
  elsif isundefined(first_head) then
    first_head := head;
  end;
  undefine old_head;
  undefine old_head_valid;
end;

procedure restore_head();
begin
  if RESTORE_FREES_EVERY_SLOT then
    cover "restore frees another source's slot" occupied();
    for i: slot_t do
      clear_slot(i);
    end;
  end;
  assert !occupied() "head restored with an occupied slot";
  head_valid := old_head_valid;
  if old_head_valid then
    head := old_head;
    recompute_laps();
    cover "tentative head restored after a gap" true;
  else
    undefine head;
    for i: slot_t do
      undefine slot[i].lap;
    end;
  end;
  tentative := false;
  undefine tentative_tag;
  undefine old_head;
  undefine old_head_valid;
end;

-- a message written into a spare evicts it, and the owner's line records the owner as a dropped copy
procedure evict(owner: slot_t);
begin
  assert slot[owner].shadow != NO_SHADOW "spare evicted under an owner that lives on it";
  cover "spare evicted while the owner keeps its first copy" true;
  if EVICTION_CLEARS_OWNER then
    slot[owner].alt := false;
    slot[owner].shadow := NO_SHADOW;
    undefine slot[owner].shadow_tag;
    slot[owner].lost := true;
  end;
end;

procedure write_first(i: slot_t; full: boolean; src: line_t; s: seq_t; short: boolean; v: value_t);
begin
  if slot[owner_of(i)].alt & slot[i].state = FREE then
    evict(owner_of(i));
  end;
  alias e: slot[i] do
    if full then
      e.state := FULL;
      undefine e.tag;
    else
      e.state := PENDING;
      e.tag := src;
    end;
    e.upper := false;
    e.long := !short;
    e.wide := !short;
    e.lower_data := v;
    undefine e.upper_data;
    e.shadow := NO_SHADOW;
    undefine e.shadow_tag;
    e.lost := false;
    e.seq := s;
  end;
end;

-- decision on a copy inside the window
procedure write_copy(replay: boolean; src: line_t; s: seq_t; short: boolean; v: value_t);
var i: slot_t; known: boolean;
begin
  i := index_of(s);
  known := replay;
  if !replay then
    if pass[src] then
      assert line[src].good "pass flag commits a frame that fails";
      known := true;
    end;
  end;
  alias e: slot[i] do

  switch e.state
  case FREE:
    if spare_blocked(i) then
      beyond := true;
      cover "message dropped at a spare whose owner lives on it" true;
    else
      write_first(i, known, src, s, short, v);
      cover "replay fills a slot" replay;
      cover "copy written committed under the pass flag" known & !replay;
    end;
  case FULL:
  case PENDING:
    if !replay & e.tag = src then
      error "copy meets a slot pending for its own frame";
    elsif known & !(TENTATIVE_HEAD_NOT_REPLACED & tentative & s = head) then
      -- the pending line has its flag low here, since a raised flag commits at once
      cover "replay replaces a pending copy" replay;
      cover "copy under the pass flag replaces a pending copy" !replay;
      if REPLACE_FREES_SPARE then
        release_spare(i);
      end;
      write_first(i, true, src, s, short, v);
    elsif !replay & e.shadow = NO_SHADOW & !(SHADOW_NEEDS_LOWER_PRIMARY & e.upper) & !e.alt
          & short & !(SHADOW_NEEDS_SHORT_PRIMARY & e.wide) then
      if known then e.shadow := SHADOW_COMMITTED; else e.shadow := SHADOW_PENDING; end;
      e.shadow_tag := src;
      e.upper_data := v;
      if e.long then
        e.lower_data := CORRUPT;
      end;
    elsif !replay & e.shadow = NO_SHADOW & !e.upper & !e.alt & near(s)
          & slot[spare_of(i)].state = FREE then
      if known then e.shadow := SHADOW_COMMITTED; else e.shadow := SHADOW_PENDING; end;
      e.shadow_tag := src;
      e.alt := true;
      slot[spare_of(i)].lower_data := v;
      if !SPARE_KEEPS_WIDE then
        e.wide := false;
      end;
      cover "second copy written to the spare" true;
    else
      if e.shadow = NO_SHADOW then
        e.lost := true;
      end;
      cover "copy dropped at a pending slot" true;
      cover "copy dropped at a tentative head" known;
    end;
  end;

  end;
end;

procedure decide(replay: boolean; src: line_t; s: seq_t; short: boolean; v: value_t);
begin
  if resync & !tentative & (!head_valid | s >= head + SLOTS)
     & (!TENTATIVE_NEEDS_EMPTY_WINDOW | !occupied()) then
    start_tentative(s);
    if replay then
      write_copy(replay, src, s, short, v);
      commit_tentative();
    else
      -- a tentative head is written pending also under a raised flag, which commits it a cycle later
      -- unless the token or an rx reset of the line comes first, so the flag is taken down to rise again
      pass[src] := false;
      write_copy(replay, src, s, short, v);
      tentative_tag := src;
    end;
  elsif !head_valid then
    error "message arrives with no head that it can set";
  elsif s < head then
  elsif s >= head + SLOTS then
    beyond := true;
  elsif slot[index_of(s)].lap != lap_of(s) then
  else
    write_copy(replay, src, s, short, v);
  end;
end;

-- end of frame token or rx reset
procedure resolve(l: line_t; good: boolean);
var lost_first: head_t; lost_last: head_t; lost_count: head_t;
begin
  lost_count := 0;
  undefine lost_first;
  undefine lost_last;

  for i: slot_t do
    alias e: slot[i] do
    if e.state = PENDING & e.tag = l then
      if good then
        e.state := FULL;
        undefine e.tag;
        if e.shadow != NO_SHADOW then
          cover "shadow discarded by commit" true;
          release_spare(i);
        end;
        e.shadow := NO_SHADOW;
        undefine e.shadow_tag;
        if e.upper then undefine e.lower_data; else undefine e.upper_data; end;
        e.lost := false;
      elsif e.shadow = SHADOW_PENDING then
        e.tag := e.shadow_tag;
        e.upper := !e.alt;
        e.long := false;
        undefine e.lower_data;
        e.shadow := NO_SHADOW;
        undefine e.shadow_tag;
        cover "pending shadow takes the slot over" true;
      elsif e.shadow = SHADOW_COMMITTED then
        e.state := FULL;
        undefine e.tag;
        e.upper := !e.alt;
        e.long := false;
        undefine e.lower_data;
        e.shadow := NO_SHADOW;
        undefine e.shadow_tag;
        e.lost := false;
        cover "committed shadow promoted" true;
      else
        if e.lost then
          if lost_count = 0 | e.seq < lost_first then lost_first := e.seq; end;
          if lost_count = 0 | e.seq > lost_last then lost_last := e.seq; end;
          lost_count := lost_count + 1;
        end;
        clear_slot(i);
      end;
    elsif e.state = PENDING & e.shadow = SHADOW_PENDING & e.shadow_tag = l then
      -- a second copy whose frame has passed is no longer pending, and a later cancel of its line leaves it
      if good then
        e.shadow := SHADOW_COMMITTED;
      else
        e.shadow := NO_SHADOW;
        undefine e.shadow_tag;
        undefine e.upper_data;
        release_spare(i);
      end;
    elsif e.state = PENDING & e.shadow = SHADOW_COMMITTED & e.shadow_tag = l & !good then
      cover "passed second copy kept through a cancel of its line" true;
    end;
    end;
  end;

  -- cancel loss event
  if lost_count > 0 then
    if LOSS_EVENT_SPANS_RANGE then
      lost_count := lost_last - lost_first + 1;
    end;
    assert lost_last < lost_first + lost_count "cancel loss event misses a lost slot";
    mark_reported(lost_first, lost_count);
    cover "cancel loss event" true;
  end;

  if tentative & tentative_tag = l then
    if good then
      commit_tentative();
    else
      restore_head();
    end;
  end;
end;

startstate "core reset"
begin
  for i: slot_t do
    slot[i].alt := false;
    clear_slot(i);
    undefine slot[i].lap;
  end;
  undefine head;
  head_valid := false;
  resync := true;
  tentative := false;
  undefine tentative_tag;
  undefine old_head;
  undefine old_head_valid;
  beyond := false;
  for l: line_t do
    line[l].pos := 0;
    line[l].active := false;
    undefine line[l].good;
    undefine line[l].left;
    undefine line[l].next;
    pass[l] := false;
  end;
  replay_left := REPLAY_MAX;
  idle_phase := false;
  undefine last_out;
  undefine first_head;
  for s: real_t do
    delivered[s] := false;
    reported[s] := false;
  end;
end;

-- lines
ruleset l: line_t; n: 1..FRAME_MAX do

  rule "good frame starts"
    !line[l].active & line[l].pos + n <= NSEQ
  ==>
  begin
    line[l].active := true;
    line[l].good := true;
    line[l].left := n;
    line[l].next := line[l].pos;
    line[l].pos := line[l].pos + n;
  end;

  rule "frame lost on the line"
    !line[l].active & line[l].pos + n <= NSEQ
  ==>
  begin
    line[l].pos := line[l].pos + n;
  end;

  -- a corrupt frame may carry any sequence
  ruleset first: seq_t do
    rule "corrupt frame starts"
      !line[l].active & line[l].pos + n <= NSEQ & first + n - 1 <= SEQ_TOP
    ==>
    begin
      line[l].active := true;
      line[l].good := false;
      line[l].left := n;
      line[l].next := first;
      line[l].pos := line[l].pos + n;
    end;
  end;

end;

ruleset l: line_t; short: boolean do
  rule "message decided"
    line[l].active & line[l].left > 0 & (!line[l].good | short = short_of(line[l].next))
  ==>
  var v: value_t;
  begin
    if line[l].good then v := line[l].next; else v := CORRUPT; end;
    decide(false, l, line[l].next, short, v);
    line[l].left := line[l].left - 1;
    if line[l].left > 0 then
      line[l].next := line[l].next + 1;
    else
      undefine line[l].next;
    end;
  end;
end;

ruleset l: line_t do
  -- the flag may rise at any point of a frame that will pass and stays up until its token
  rule "pass flag rises"
    line[l].active & line[l].good & !pass[l]
  ==>
  begin
    pass[l] := true;
    cover "pass flag commits a slot" exists i: slot_t do
      slot[i].state = PENDING & (slot[i].tag = l | (slot[i].shadow = SHADOW_PENDING & slot[i].shadow_tag = l))
    end;
    resolve(l, true);
  end;

  rule "end of frame token"
    line[l].active & line[l].left = 0
  ==>
  begin
    resolve(l, line[l].good);
    if PASS_FLAG_FALLS_AT_TOKEN then
      pass[l] := false;
    end;
    line[l].active := false;
    undefine line[l].good;
    undefine line[l].left;
  end;

  rule "rx reset"
    line[l].active
  ==>
  begin
    resolve(l, false);
    pass[l] := false;
    line[l].active := false;
    undefine line[l].good;
    undefine line[l].left;
    undefine line[l].next;
  end;
end;

-- replay
ruleset s: real_t do
  rule "replay message decided"
    replay_left > 0
  ==>
  var none: line_t;
  begin
    undefine none;
    decide(true, none, s, short_of(s), s);
    replay_left := replay_left - 1;
  end;
end;

-- drain and gap timer
rule "drain"
  head_valid & slot[index_of(head)].state = FULL & !(NO_DRAIN_WHILE_TENTATIVE & tentative)
==>
var v: value_t;
begin
  alias e: slot[index_of(head)] do
    if e.alt then
      assert slot[spare_of(index_of(head))].state = FREE "spare read for a slot that does not own it";
      v := slot[spare_of(index_of(head))].lower_data;
    elsif e.upper then
      v := e.upper_data;
    else
      v := e.lower_data;
    end;
    assert !((e.alt | e.upper) & v = CORRUPT) "second copy delivered from a frame that failed";
    assert v = head "drained data is not the head sequence";
    assert isundefined(last_out) | head > last_out "delivery out of order";
    assert !delivered[head] "message delivered twice";
    cover "drain from the upper half" e.upper;
    cover "drain from the spare" e.alt;
    delivered[head] := true;
    last_out := head;
    clear_slot(index_of(head));
    e.lap := 1 - e.lap;
  end;
  head := head + 1;
  beyond := false;
  resync := false;
end;

rule "gap timer ends"
  head_valid & slot[index_of(head)].state = FREE & (occupied() | beyond)
==>
var distance: head_t;
begin
  if occupied() then
    distance := 1;
    while slot[index_of(head + distance)].state = FREE do
      distance := distance + 1;
    end;
    gap_record(head, distance);
    cover "gap skip" true;
    for k: 0..SLOTS - 1 do
      if k < distance then
        slot[index_of(head + k)].lap := 1 - slot[index_of(head + k)].lap;
      end;
    end;
    head := head + distance;
    resync := false;
  else
    resync := true;
    cover "resync after a gap" true;
  end;
  beyond := false;
end;

-- deadlock detection treats a state whose only moves return to it as stuck, so finishing toggles a bit
rule "all lines finished"
  (forall l: line_t do line[l].pos = NSEQ & !line[l].active end) & !occupied()
==>
begin
  idle_phase := !idle_phase;
end;

-- checks
invariant "occupied slot outside the window"
  head_valid -> forall i: slot_t do
    slot[i].state != FREE -> slot[i].seq = window_seq(i)
  end;

invariant "spare slot holds a message of its own"
  forall i: slot_t do
    slot[i].alt -> (slot[i].state != FREE & slot[spare_of(i)].state = FREE & !slot[spare_of(i)].alt)
  end;

invariant "spare outside the window"
  head_valid -> forall i: slot_t do
    slot[i].alt -> slot[i].seq + SPARE_DISTANCE < head + SLOTS
  end;

invariant "pass flag raised over a pending slot of its line"
  forall l: line_t do
    pass[l] -> forall i: slot_t do !(slot[i].state = PENDING & slot[i].tag = l) end
  end;

invariant "lap bit does not match the window"
  head_valid -> forall i: slot_t do slot[i].lap = lap_of(window_seq(i)) end;

invariant "sequence passed without delivery or report"
  forall s: real_t do
    (!isundefined(first_head) & s >= first_head
      & s < (tentative ? old_head : head))
    -> (delivered[s] | reported[s])
  end;
