-- CQ placement, verify, rewrite and release protocol
--
-- Two channels, each in its own partition, write the CQs of two data-set
-- slots of two CQs each. A written set puts its frames onto the tape and its
-- full slots into the logs, and read-back results pass, fail or skip the log
-- entries. Fails go through the arbiter into the rewrite queue and come back
-- as rewrites on the other channel. Write stops cut the placed sets, and the
-- buffer manager opens and closes slots at any time.

const
  CHANNELS: 2;
  SLOTS: 2;
  CQS: 2;
  LOG_DEPTH: 2;
  QUEUE: 2;
  TAPE: 3;
  OFFSET: 1;
  DISTANCE: 3;
  DISTANCE_LOW: 1;
  AGE_MAX: 7;
  GEN_MOD: 2;
  UNITS_MAX: 8;

  -- Fixes against the plan, each switched off by one variant run
  UNITS: true;
  NEW_SET_NUMBERS: true;
  OPEN_WAITS: true;
  DISTANCE_FIXED: true;
  FAIL_WAITS_FOR_ROOM: false;
  CLOSES: true;
  LIVE_BEFORE_ERROR: true;

type
  channel_t: 0..CHANNELS-1;
  slot_t: 0..SLOTS-1;
  index_t: 0..CQS-1;
  count_t: 0..CQS;
  gen_t: 0..GEN_MOD-1;
  age_t: 0..AGE_MAX;
  ready_t: -DISTANCE..0;
  attempt_t: 0..2;
  distance_t: 0..DISTANCE;

  cq_t: record
    slot: slot_t;
    gen: gen_t;
    index: index_t;
  end;

  desc_t: record
    full: boolean;
    id: cq_t;
    attempt: attempt_t;
  end;

  placed_t: record
    age: age_t;
    slots: array [channel_t] of desc_t;
  end;

  entry_t: record
    age: age_t;
    id: cq_t;
    attempt: attempt_t;
    failed: boolean;
  end;

  log_t: record
    count: 0..LOG_DEPTH;
    entries: array [0..LOG_DEPTH-1] of entry_t;
  end;

  -- current is a checker field: false once the CQ has been placed again
  frame_t: record
    age: age_t;
    id: cq_t;
    current: boolean;
  end;

  tape_t: record
    count: 0..TAPE;
    frames: array [0..TAPE-1] of frame_t;
  end;

  rewrite_t: record
    id: cq_t;
    attempt: attempt_t;
    target: channel_t;
    ready: ready_t;
  end;

  queue_t: record
    count: 0..QUEUE;
    entries: array [0..QUEUE-1] of rewrite_t;
  end;

  slot_state_t: enum { FREE, OPEN, CLOSED };

  -- STALE: the bitmap bit was set by a copy that was no longer current
  cq_state_t: enum { IDLE, OUTSTANDING, VERIFIED, STALE, ERRORED, DROPPED };

  slot_rec_t: record
    state: slot_state_t;
    open_pending: boolean;
    gen: gen_t;
    next: count_t;
    bits: array [index_t] of boolean;
    verified: count_t;
    outstanding: count_t;
    cq: array [index_t] of cq_state_t;
  end;

  order_t: record
    count: 0..SLOTS;
    slots: array [0..SLOTS-1] of slot_t;
  end;

  outcome_t: enum { GOOD, BAD, LOST };

var
  placed: array [0..1] of placed_t;
  written_pending: boolean;
  logs: array [channel_t] of log_t;
  tapes: array [channel_t] of tape_t;
  queue: queue_t;
  units: 0..UNITS_MAX;
  slots: array [slot_t] of slot_rec_t;
  order: order_t;
  distance: distance_t;

-- Holders of a CQ

function same_cq(a: cq_t; b: cq_t): boolean;
begin
  return a.slot = b.slot & a.gen = b.gen & a.index = b.index;
end;

function holders(id: cq_t): 0..16;
var n: 0..16;
begin
  n := 0;
  for p := 0 to 1 do
    for c: channel_t do
      if placed[p].slots[c].full then
        if same_cq(placed[p].slots[c].id, id) then n := n + 1; end;
      end;
    end;
  end;
  for c: channel_t do
    for k := 0 to LOG_DEPTH-1 do
      if k < logs[c].count then
        if same_cq(logs[c].entries[k].id, id) then n := n + 1; end;
      end;
    end;
  end;
  for k := 0 to QUEUE-1 do
    if k < queue.count then
      if same_cq(queue.entries[k].id, id) then n := n + 1; end;
    end;
  end;
  return n;
end;

function slot_holders(s: slot_t): 0..16;
var n: 0..16;
begin
  n := 0;
  for p := 0 to 1 do
    for c: channel_t do
      if placed[p].slots[c].full then
        if placed[p].slots[c].id.slot = s then n := n + 1; end;
      end;
    end;
  end;
  for c: channel_t do
    for k := 0 to LOG_DEPTH-1 do
      if k < logs[c].count then
        if logs[c].entries[k].id.slot = s then n := n + 1; end;
      end;
    end;
  end;
  for k := 0 to QUEUE-1 do
    if k < queue.count then
      if queue.entries[k].id.slot = s then n := n + 1; end;
    end;
  end;
  return n;
end;

function outside_queue(): 0..16;
var n: 0..16;
begin
  n := 0;
  for p := 0 to 1 do
    for c: channel_t do
      if placed[p].slots[c].full then n := n + 1; end;
    end;
  end;
  for c: channel_t do
    n := n + logs[c].count;
  end;
  return n;
end;

function current_cq(id: cq_t): boolean;
begin
  return slots[id.slot].state != FREE & slots[id.slot].gen = id.gen;
end;

-- Copies on the tape

procedure mark_stale(id: cq_t);
begin
  for c: channel_t do
    for k := 0 to TAPE-1 do
      if k < tapes[c].count then
        if same_cq(tapes[c].frames[k].id, id) then
          tapes[c].frames[k].current := false;
        end;
      end;
    end;
  end;
end;

procedure tape_append(c: channel_t; age: age_t; id: cq_t);
begin
  assert tapes[c].count < TAPE "tape model too short";
  tapes[c].frames[tapes[c].count].age := age;
  tapes[c].frames[tapes[c].count].id := id;
  tapes[c].frames[tapes[c].count].current := true;
  tapes[c].count := tapes[c].count + 1;
end;

procedure tape_pop(c: channel_t);
begin
  for k := 0 to TAPE-2 do
    if k + 1 < tapes[c].count then
      tapes[c].frames[k] := tapes[c].frames[k + 1];
    end;
  end;
  tapes[c].count := tapes[c].count - 1;
  undefine tapes[c].frames[tapes[c].count];
end;

-- Set numbers are kept as ages, the count of sets placed since, so placing a
-- set ages every one by one. A ready age below 0 is a rewrite not yet eligible.
procedure advance();
begin
  for p := 0 to 1 do
    assert placed[p].age < AGE_MAX "set numbers span more than half their range";
    placed[p].age := placed[p].age + 1;
  end;
  for c: channel_t do
    for k := 0 to LOG_DEPTH-1 do
      if k < logs[c].count then
        assert logs[c].entries[k].age < AGE_MAX "set numbers span more than half their range";
        logs[c].entries[k].age := logs[c].entries[k].age + 1;
      end;
    end;
    for k := 0 to TAPE-1 do
      if k < tapes[c].count then
        assert tapes[c].frames[k].age < AGE_MAX "set numbers span more than half their range";
        tapes[c].frames[k].age := tapes[c].frames[k].age + 1;
      end;
    end;
  end;
  for k := 0 to QUEUE-1 do
    if k < queue.count then
      if queue.entries[k].ready < 0 then
        queue.entries[k].ready := queue.entries[k].ready + 1;
      end;
    end;
  end;
end;

-- Slot bookkeeping

procedure order_remove(s: slot_t);
var j: 0..SLOTS;
begin
  j := 0;
  for k := 0 to SLOTS-1 do
    if k < order.count then
      if order.slots[k] != s then
        order.slots[j] := order.slots[k];
        j := j + 1;
      end;
    end;
  end;
  for k := 0 to SLOTS-1 do
    if k >= j then undefine order.slots[k]; end;
  end;
  order.count := j;
end;

procedure open_slot(s: slot_t);
begin
  assert slot_holders(s) = 0 "slot reopened while its old generation is in flight";
  slots[s].gen := (slots[s].gen + 1) % GEN_MOD;
  slots[s].state := OPEN;
  slots[s].open_pending := false;
  slots[s].next := 0;
  slots[s].verified := 0;
  slots[s].outstanding := 0;
  for i: index_t do
    slots[s].bits[i] := false;
    slots[s].cq[i] := IDLE;
  end;
  order.slots[order.count] := s;
  order.count := order.count + 1;
end;

-- A CQ leaves the protocol, and a closing slot frees or opens with its last one
procedure resolve(id: cq_t; final: cq_state_t);
var s: slot_t;
begin
  s := id.slot;
  units := units - 1;
  if current_cq(id) then
    assert slots[s].cq[id.index] = OUTSTANDING "resolved CQ was not outstanding";
    slots[s].cq[id.index] := final;
    slots[s].outstanding := slots[s].outstanding - 1;
    if slots[s].state = CLOSED & slots[s].outstanding = 0 then
      if slots[s].open_pending then
        cover "waiting open carried out" true;
        open_slot(s);
      else
        slots[s].state := FREE;
      end;
    end;
  end;
end;

procedure drop_queued(id: cq_t);
var s: slot_t;
begin
  s := id.slot;
  if current_cq(id) then
    slots[s].cq[id.index] := DROPPED;
    slots[s].outstanding := slots[s].outstanding - 1;
    if slots[s].state = CLOSED & slots[s].outstanding = 0 then
      if slots[s].open_pending then
        open_slot(s);
      else
        slots[s].state := FREE;
      end;
    end;
  end;
end;

procedure queue_remove(k: 0..QUEUE-1);
begin
  for j := 0 to QUEUE-1 do
    if j >= k & j + 1 < queue.count then
      queue.entries[j] := queue.entries[j + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.entries[queue.count];
end;

-- Residency, one pass at a time
procedure bitmap_pass(id: cq_t; current: boolean);
var s: slot_t;
begin
  s := id.slot;
  if slots[s].state = OPEN & slots[s].gen = id.gen then
    assert !slots[s].bits[id.index] "second pass of a verified CQ";
    slots[s].bits[id.index] := true;
    slots[s].verified := slots[s].verified + 1;
    if current then
      resolve(id, VERIFIED);
    else
      resolve(id, STALE);
    end;
    if slots[s].verified = CQS then
      for i: index_t do
        assert slots[s].cq[i] = VERIFIED "early release: a CQ has no good read-back of its current copy";
      end;
      assert slots[s].outstanding = 0 "released with CQs outstanding";
      slots[s].state := FREE;
      order_remove(s);
    end;
  else
    resolve(id, DROPPED);
  end;
end;

-- Placement of one set, channel 0 first

procedure place_set(p: 0..1);
var found: boolean;
var taken: 0..QUEUE-1;
var s: slot_t;
var room: boolean;
begin
  for c: channel_t do
    found := false;
    for k := QUEUE-1 to 0 by -1 do
      if k < queue.count then
        if queue.entries[k].target = c & queue.entries[k].ready = 0 then
          found := true;
          taken := k;
        end;
      end;
    end;
    if found then
      for k := 0 to QUEUE-1 do
        if k < taken then
          assert queue.entries[k].target != c "rewrite overtakes an older one for its target channel";
        end;
      end;
      placed[p].slots[c].full := true;
      placed[p].slots[c].id := queue.entries[taken].id;
      placed[p].slots[c].attempt := queue.entries[taken].attempt;
      mark_stale(queue.entries[taken].id);
      queue_remove(taken);
      units := units + 1;
    else
      found := false;
      for k := SLOTS-1 to 0 by -1 do
        if k < order.count then
          if slots[order.slots[k]].next < CQS then
            found := true;
            s := order.slots[k];
          end;
        end;
      end;
      if UNITS then
        room := queue.count + units < QUEUE;
      else
        room := queue.count < QUEUE;
      end;
      if found & room then
        placed[p].slots[c].full := true;
        placed[p].slots[c].id.slot := s;
        placed[p].slots[c].id.gen := slots[s].gen;
        placed[p].slots[c].id.index := slots[s].next;
        placed[p].slots[c].attempt := 0;
        slots[s].cq[slots[s].next] := OUTSTANDING;
        slots[s].next := slots[s].next + 1;
        slots[s].outstanding := slots[s].outstanding + 1;
        units := units + 1;
      else
        placed[p].slots[c].full := false;
        undefine placed[p].slots[c].id;
        undefine placed[p].slots[c].attempt;
      end;
    end;
  end;
end;

-- Log helpers

function oldest_live(c: channel_t): 0..LOG_DEPTH;
var k: 0..LOG_DEPTH;
begin
  for j := LOG_DEPTH-1 to 0 by -1 do
    if j < logs[c].count then
      if !logs[c].entries[j].failed then k := j; end;
    end;
  end;
  return k;
end;

function has_live(c: channel_t): boolean;
begin
  return exists j: 0..LOG_DEPTH-1 do j < logs[c].count & !logs[c].entries[j].failed endexists;
end;

procedure log_remove(c: channel_t; k: 0..LOG_DEPTH-1);
begin
  for j := 0 to LOG_DEPTH-2 do
    if j >= k & j + 1 < logs[c].count then
      logs[c].entries[j] := logs[c].entries[j + 1];
    end;
  end;
  logs[c].count := logs[c].count - 1;
  undefine logs[c].entries[logs[c].count];
end;

function push_room(): boolean;
begin
  return forall c: channel_t do !placed[0].slots[c].full | logs[c].count < LOG_DEPTH endforall;
end;

function cq_holders(s: slot_t; i: index_t): 0..16;
var id: cq_t;
begin
  id.slot := s;
  id.gen := slots[s].gen;
  id.index := i;
  return holders(id);
end;

function span_ok(limit: age_t): boolean;
begin
  return placed[0].age <= limit
    & forall c: channel_t do
      (forall k: 0..LOG_DEPTH-1 do k < logs[c].count -> logs[c].entries[k].age <= limit endforall)
      & (forall k: 0..TAPE-1 do k < tapes[c].count -> tapes[c].frames[k].age <= limit endforall)
    endforall;
end;

function bits_set(s: slot_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: index_t do
    if slots[s].bits[i] then n := n + 1; end;
  end;
  return n;
end;

-- Start after core reset: two empty sets are placed

startstate "reset"
begin
  undefine placed;
  undefine logs;
  undefine tapes;
  undefine queue;
  undefine slots;
  undefine order;
  for s: slot_t do
    slots[s].state := FREE;
    slots[s].open_pending := false;
    slots[s].gen := 0;
  end;
  order.count := 0;
  for c: channel_t do
    logs[c].count := 0;
    tapes[c].count := 0;
  end;
  queue.count := 0;
  units := 0;
  distance := DISTANCE;
  place_set(0);
  place_set(1);
  placed[0].age := 2;
  placed[1].age := 1;
  written_pending := false;
end;

-- The oldest placed set counts as written: its frames reach the tape, the
-- logs age, and the log push waits below. A set lasts 445 core cycles, so
-- every fail of the previous set has been taken by then.
rule "set written"
  !written_pending
  & forall c: channel_t do logs[c].count = 0 | !logs[c].entries[0].failed endforall
==>
var n: age_t;
begin
  n := placed[0].age;
  for c: channel_t do
    for k := 0 to LOG_DEPTH-1 do
      if k < logs[c].count then
        if logs[c].entries[k].age >= n + LOG_DEPTH then
          logs[c].entries[k].failed := true;
        end;
      end;
    end;
    while tapes[c].count > 0 & tapes[c].frames[0].age >= n + LOG_DEPTH do
      tape_pop(c);
    end;
    if placed[0].slots[c].full then
      tape_append(c, n, placed[0].slots[c].id);
    end;
  end;
  written_pending := true;
end;

-- The written set's full slots enter the logs and set n + 2 is placed
rule "log push and place"
  written_pending & push_room()
==>
begin
  for c: channel_t do
    if placed[0].slots[c].full then
      logs[c].entries[logs[c].count].age := placed[0].age;
      logs[c].entries[logs[c].count].id := placed[0].slots[c].id;
      logs[c].entries[logs[c].count].attempt := placed[0].slots[c].attempt;
      logs[c].entries[logs[c].count].failed := false;
      logs[c].count := logs[c].count + 1;
    end;
  end;
  placed[0] := placed[1];
  place_set(1);
  placed[1].age := 0;
  advance();
  written_pending := false;
end;

-- Read-back of the oldest frame on a channel's tape
ruleset c: channel_t; outcome: outcome_t do
  rule "read back"
    tapes[c].count > 0
  ==>
  var f: frame_t;
  var k: 0..LOG_DEPTH;
  var done: boolean;
  begin
    f := tapes[c].frames[0];
    tape_pop(c);
    if outcome != LOST then
      done := false;
      while !done do
        if !has_live(c) then
          done := true;
        else
          k := oldest_live(c);
          if f.age < logs[c].entries[k].age then
            logs[c].entries[k].failed := true;
          elsif f.age = logs[c].entries[k].age & same_cq(f.id, logs[c].entries[k].id) then
            if outcome = GOOD then
              log_remove(c, k);
              bitmap_pass(f.id, f.current);
            else
              logs[c].entries[k].failed := true;
            end;
            done := true;
          else
            done := true;
          end;
        end;
      end;
    end;
  end;
end;

-- Fail arbiter takes the oldest failed entry of a partition
ruleset c: channel_t do
  rule "take fail"
    logs[c].count > 0 & logs[c].entries[0].failed
    & (!FAIL_WAITS_FOR_ROOM | queue.count < QUEUE)
  ==>
  var e: entry_t;
  var live: boolean;
  begin
    e := logs[c].entries[0];
    log_remove(c, 0);
    live := slots[e.id.slot].state = OPEN & slots[e.id.slot].gen = e.id.gen;
    if LIVE_BEFORE_ERROR & !live then
      cover "fail of attempt 2 of a closed slot dropped" e.attempt = 2;
      resolve(e.id, DROPPED);
    elsif e.attempt = 2 then
      assert live "write error of a CQ that is not live";
      resolve(e.id, ERRORED);
    elsif !live then
      resolve(e.id, DROPPED);
    else
      units := units - 1;
      -- The queue ignores a write when full, as the SRAM FIFO does
      if queue.count < QUEUE then
        queue.entries[queue.count].id := e.id;
        queue.entries[queue.count].attempt := e.attempt + 1;
        queue.entries[queue.count].target := (c + OFFSET) % CHANNELS;
        if e.age >= distance then
          queue.entries[queue.count].ready := 0;
        else
          queue.entries[queue.count].ready := e.age - distance;
        end;
        queue.count := queue.count + 1;
      end;
    end;
  end;
end;

-- Queued rewrites of a closed slot are dropped in the window
ruleset k: 0..QUEUE-1 do
  rule "drop closed rewrite"
    k < queue.count & !(slots[queue.entries[k].id.slot].state = OPEN & slots[queue.entries[k].id.slot].gen = queue.entries[k].id.gen)
  ==>
  var id: cq_t;
  begin
    id := queue.entries[k].id;
    queue_remove(k);
    drop_queued(id);
  end;
end;

-- Write stop: every placed set not yet written is cut and placed again
ruleset torn: boolean do
  rule "write stop"
    span_ok(4)
    & (!torn | (!written_pending & forall c: channel_t do tapes[c].count + 1 < TAPE endforall))
  ==>
  var first: 0..1;
  begin
    if written_pending then first := 1; else first := 0; end;
    if torn then
      for c: channel_t do
        if placed[0].slots[c].full then
          tape_append(c, placed[0].age, placed[0].slots[c].id);
        end;
      end;
    end;
    for p := 0 to 1 do
      if p >= first then
        for c: channel_t do
          if placed[p].slots[c].full then
            mark_stale(placed[p].slots[c].id);
          end;
        end;
        if NEW_SET_NUMBERS then
          placed[p].age := 0;
          advance();
        end;
      end;
    end;
  end;
end;

-- Signal loss drops every result not yet resolved
ruleset c: channel_t do
  rule "signal loss"
    tapes[c].count > 0
  ==>
  begin
    while tapes[c].count > 0 do
      tape_pop(c);
    end;
  end;
end;

-- Buffer manager commands, at any time. Commands that change nothing equal no
-- command and are left out, but for the two that meet a waiting open: a second
-- open folds into it and a close is ignored.
ruleset s: slot_t do
  rule "open"
    slots[s].state != OPEN
  ==>
  begin
    if slots[s].state = FREE | !OPEN_WAITS then
      if slots[s].state = CLOSED then
        for i: index_t do
          if slots[s].cq[i] = OUTSTANDING then slots[s].cq[i] := DROPPED; end;
        end;
      end;
      open_slot(s);
    elsif slots[s].open_pending then
      cover "second open folds into the waiting one" true;
    else
      cover "open waits for the old generation" true;
      slots[s].open_pending := true;
    end;
  end;

  rule "close"
    CLOSES & (slots[s].state = OPEN | slots[s].open_pending)
  ==>
  begin
    if slots[s].state = OPEN then
      order_remove(s);
      if slots[s].outstanding = 0 then
        slots[s].state := FREE;
      else
        slots[s].state := CLOSED;
      end;
    else
      cover "close while an open waits is ignored" true;
    end;
  end;
end;

rule "distance change"
  !DISTANCE_FIXED
==>
begin
  if distance = DISTANCE then distance := DISTANCE_LOW; else distance := DISTANCE; end;
end;

-- Checks

invariant "no lost CQ"
  forall s: slot_t do forall i: index_t do
    slots[s].state != FREE ->
      (slots[s].cq[i] = OUTSTANDING -> cq_holders(s, i) = 1)
      & (slots[s].cq[i] != OUTSTANDING -> cq_holders(s, i) = 0)
  endforall endforall;

invariant "outstanding count"
  forall s: slot_t do
    slots[s].state != FREE ->
      slots[s].outstanding = slot_holders(s)
  endforall;

invariant "free slot holds nothing"
  forall s: slot_t do
    slots[s].state = FREE -> slot_holders(s) = 0
  endforall;

invariant "units"
  units = outside_queue();

invariant "no double count"
  forall s: slot_t do
    slots[s].state != FREE ->
      slots[s].verified = bits_set(s)
  endforall;

invariant "an open waits only in a closed slot"
  forall s: slot_t do
    slots[s].open_pending -> slots[s].state = CLOSED
  endforall;

invariant "failed entries lead the log"
  forall c: channel_t do forall k: 1..LOG_DEPTH-1 do
    k < logs[c].count & logs[c].entries[k].failed -> logs[c].entries[k - 1].failed
  endforall endforall;

liveness "every slot can drain"
  forall s: slot_t do slots[s].state = FREE endforall;

liveness "writing goes on"
  written_pending;
