-- Residency read-modify-write pipeline and slot control, one rule per core clock edge
--
-- Two partitions present passes of one data-set slot whose bitmap is two words
-- of two bits. The registers follow the RTL edge by edge, from the registered
-- grant and the pop to the merge that writes port B, forwarding from the two
-- operations ahead, and the count one edge later. An open clears the words
-- through the same pipeline while grants are held.

const
  PARTS: 2;
  WORDS: 2;
  BITS: 2;
  GEN_MOD: 3;
  LATENCY_LIMIT: 8;

  -- Built timing and its rules, each changed by one variant run
  RESULT_STAGES: 0;
  FORWARD_SOURCES: 2;
  FORWARD_YOUNGEST: true;
  HOLD_FOR_CLEARS: true;
  RECHECK_AT_COUNT: true;

type
  part_t: 0..PARTS-1;
  address_t: 0..WORDS-1;
  bit_t: 0..BITS-1;
  gen_t: 0..GEN_MOD-1;
  count_t: 0..WORDS * BITS;
  gained_t: 0..BITS;
  age_t: 0..LATENCY_LIMIT;
  word_t: array [bit_t] of boolean;

  -- Merged operations still forwarded, youngest first
  source_t: 0..1 + RESULT_STAGES;

  -- Partition p passes CQs of bit p, so one CQ never comes from two partitions
  head_t: record
    valid: boolean;
    address: address_t;
    gen: gen_t;
  end;

  kind_t: enum { PASS_OP, CLEAR_OP };

  -- Stage 1, the granted heads before their words are merged
  granted_t: record
    valid: boolean;
    clearing: boolean;
    clear_address: address_t;
    grant: array [part_t] of boolean;
    id: array [part_t] of head_t;
  end;

  -- Checker fields expect (the OR of the passes taken on the word up to this
  -- operation) and age (edges since the pop)
  op_t: record
    valid: boolean;
    kind: kind_t;
    address: address_t;
    mask: word_t;
    expect: word_t;
    age: age_t;
    data: word_t;
    data_valid: boolean;
    forward: array [source_t] of boolean;
  end;

  -- With a result stage the youngest entry still waits for port B
  merged_t: record
    valid: boolean;
    address: address_t;
    data: word_t;
    kind: kind_t;
    mask: word_t;
    expect: word_t;
    age: age_t;
    gained: gained_t;
  end;

  event_t: record
    valid: boolean;
    gained: gained_t;
  end;

  -- shadow and released are checker fields
  slot_t: record
    open: boolean;
    opening: boolean;
    closed: boolean;
    drained: boolean;
    pending: boolean;
    pending_ready: boolean;
    open_busy: boolean;
    starting: boolean;
    gen: gen_t;
    verified: count_t;
    shadow: array [address_t] of word_t;
    released: boolean;
  end;

  -- 0 for no new pass, else 1 + address and generation
  choice_t: 0..WORDS * GEN_MOD;
  command_t: enum { NONE, OPEN_SLOT, CLOSE_SLOT };

var
  heads: array [part_t] of head_t;
  grant: array [part_t] of boolean;
  pointer: part_t;
  passed_over: array [part_t] of boolean;
  clearing: boolean;
  clear_count: address_t;
  clear_done: boolean;
  s1: granted_t;
  s2: op_t;
  s3: op_t;
  s4: op_t;
  past: array [source_t] of merged_t;
  event: event_t;
  bitmap: array [address_t] of word_t;
  slot: slot_t;
  presented: array [address_t] of array [part_t] of boolean;
  duplicate_used: boolean;
  stale_used: boolean;

function popcount(w: word_t): gained_t;
var n: gained_t;
begin
  n := 0;
  for b: bit_t do
    if w[b] then n := n + 1; end;
  end;
  return n;
end;

function bits_set(): count_t;
var n: count_t;
begin
  n := 0;
  for a: address_t do
    n := n + popcount(bitmap[a]);
  end;
  return n;
end;

-- Bitwise OR of two word addresses, as the stage-1 merge does it
function address_or(a: address_t; b: address_t): address_t;
var x: address_t;
var y: address_t;
var r: address_t;
var weight: 1..WORDS;
begin
  x := a;
  y := b;
  r := 0;
  weight := 1;
  while weight < WORDS do
    if x % 2 = 1 | y % 2 = 1 then r := r + weight; end;
    x := x / 2;
    y := y / 2;
    weight := weight * 2;
  end;
  return r;
end;

function stale_gen(): gen_t;
begin
  return (slot.gen + GEN_MOD - 1) % GEN_MOD;
end;

procedure idle_granted(var g: granted_t);
begin
  undefine g;
  g.valid := false;
end;

procedure idle_op(var op: op_t);
begin
  undefine op;
  op.valid := false;
end;

procedure idle_merged(var m: merged_t);
begin
  undefine m;
  m.valid := false;
end;

-- Passes of the slot's generation arrive while it is open or closed, each CQ
-- once and one of them twice. One pass of the generation before may arrive at
-- any time.
function head_allowed(p: part_t; c: choice_t): boolean;
var address: address_t;
var gen: gen_t;
begin
  if c = 0 then return true; end;
  if heads[p].valid | slot.starting then return false; end;
  address := (c - 1) / GEN_MOD;
  gen := (c - 1) % GEN_MOD;
  if gen = slot.gen then
    return !slot.open_busy & (slot.open | slot.closed)
           & (!presented[address][p] | !duplicate_used);
  else
    return gen = stale_gen() & !stale_used;
  end;
end;

-- Commands that change nothing are left out, as they equal no command
function command_allowed(command: command_t): boolean;
begin
  switch command
    case OPEN_SLOT:
      return (!slot.open & !slot.opening & !slot.closed & !slot.open_busy) | slot.closed;
    case CLOSE_SLOT:
      return slot.open;
  else
    return true;
  end;
end;

procedure load_head(p: part_t; c: choice_t);
begin
  heads[p].valid := true;
  heads[p].address := (c - 1) / GEN_MOD;
  heads[p].gen := (c - 1) % GEN_MOD;
  if heads[p].gen = slot.gen then
    if presented[heads[p].address][p] then duplicate_used := true; end;
    presented[heads[p].address][p] := true;
  else
    stale_used := true;
  end;
end;

startstate "reset"
begin
  for p: part_t do
    undefine heads[p];
    heads[p].valid := false;
    grant[p] := false;
    passed_over[p] := false;
  end;
  pointer := 0;
  clearing := false;
  clear_count := 0;
  clear_done := false;
  idle_granted(s1);
  idle_op(s2);
  idle_op(s3);
  idle_op(s4);
  for k: source_t do idle_merged(past[k]); end;
  undefine event;
  event.valid := false;
  for a: address_t do
    for b: bit_t do bitmap[a][b] := false; end;
  end;
  undefine slot;
  slot.open := false;
  slot.opening := false;
  slot.closed := false;
  slot.drained := false;
  slot.pending := false;
  slot.pending_ready := false;
  slot.open_busy := false;
  slot.starting := false;
  slot.gen := 0;
  slot.verified := 0;
  slot.released := false;
  for a: address_t do
    for b: bit_t do slot.shadow[a][b] := false; end;
    for p: part_t do presented[a][p] := false; end;
  end;
  duplicate_used := false;
  stale_used := true;
end;

ruleset c0: choice_t; c1: choice_t; command: command_t do
  rule "core clock edge"
    head_allowed(0, c0) & head_allowed(1, c1) & command_allowed(command)
  ==>
  var before: slot_t;
  var enable: boolean;
  var found: boolean;
  var primary: part_t;
  var grant_next: array [part_t] of boolean;
  var address: address_t;
  var op: op_t;
  var read: op_t;
  var merging: op_t;
  var merged: merged_t;
  var write: merged_t;
  var base: word_t;
  var base_found: boolean;
  var read_used: boolean;
  var sum: 0..WORDS * BITS + BITS;
  var open_free: boolean;
  var command_open: boolean;
  var open_start: boolean;
  var free_now: boolean;
  var pending_start: boolean;
  begin
    before := slot;

    -- Grant decision on the heads not granted in this cycle
    enable := !HOLD_FOR_CLEARS | (!clearing & !before.open_busy);
    found := false;
    for k := 0 to PARTS-1 do
      if !found & heads[(pointer + k) % PARTS].valid & !grant[(pointer + k) % PARTS] then
        found := true;
        primary := (pointer + k) % PARTS;
      end;
    end;
    for p: part_t do
      grant_next[p] := enable & found & heads[p].valid & !grant[p];
      if grant_next[p] then
        grant_next[p] := heads[p].address = heads[primary].address;
      end;
    end;

    -- Round-robin check
    for p: part_t do
      if grant_next[p] then
        passed_over[p] := false;
      elsif enable & found & heads[p].valid & !grant[p] then
        assert !passed_over[p] "a head is passed over twice by the round robin";
        passed_over[p] := true;
      end;
    end;

    -- Stage 1: merge the granted words, look up each generation
    idle_op(op);
    if s1.valid then
      op.valid := true;
      if s1.clearing then op.kind := CLEAR_OP; else op.kind := PASS_OP; end;
      address := 0;
      if s1.clearing then address := s1.clear_address; end;
      for p: part_t do
        if s1.grant[p] then address := address_or(address, s1.id[p].address); end;
      end;
      op.address := address;
      for b: bit_t do op.mask[b] := false; end;
      for p: part_t do
        if s1.grant[p] & s1.id[p].gen = before.gen & before.open then
          op.mask[p % BITS] := true;
          slot.shadow[address][p % BITS] := true;
        end;
      end;
      if op.kind = CLEAR_OP | popcount(op.mask) > 0 then
        op.expect := slot.shadow[address];
      end;
      cover "two passes merged into one operation" popcount(op.mask) = BITS;
      cover "pass of the generation before granted"
        exists p: part_t do s1.grant[p] & s1.id[p].gen != before.gen endexists;
      op.age := 0;
      op.data_valid := false;
    end;

    -- Stage 4: merge with forwarding, youngest first
    idle_merged(merged);
    if s4.valid then
      base_found := false;
      for k: source_t do
        if !base_found & s4.forward[k] then
          assert past[k].valid "forwarding from an empty stage";
          base := past[k].data;
          base_found := true;
        end;
      end;
      if !base_found then
        assert s4.data_valid "merge uses read data that collided with a write of its word";
        base := s4.data;
      end;
      cover "merge forwards from the operation one ahead" s4.forward[0];
      cover "merge forwards from the operation two ahead" !s4.forward[0] & s4.forward[1];
      merged.valid := true;
      merged.address := s4.address;
      merged.kind := s4.kind;
      merged.mask := s4.mask;
      merged.expect := s4.expect;
      merged.age := s4.age + 1;
      merged.gained := 0;
      for b: bit_t do
        if s4.kind = CLEAR_OP then
          merged.data[b] := false;
        else
          merged.data[b] := base[b] | s4.mask[b];
          if s4.mask[b] & !base[b] then merged.gained := merged.gained + 1; end;
        end;
      end;
    end;

    -- Port B writes the merge, or the result stage when there is one
    if RESULT_STAGES = 0 then
      write := merged;
    else
      write := past[0];
      if write.valid then write.age := write.age + 1; end;
    end;

    -- Stage 2: port A samples the word. The macro gives undefined data when
    -- port B writes the same word at this edge.
    idle_op(read);
    if s2.valid then
      read := s2;
      read.age := s2.age + 1;
      read.data_valid := !(write.valid & write.address = s2.address);
      if read.data_valid then
        read.data := bitmap[s2.address];
      else
        undefine read.data;
      end;
      cover "read meets the write of its word" !read.data_valid;
      cover "first pass after an open reads at the write of the last clear"
        !read.data_valid & s2.kind = PASS_OP & write.kind = CLEAR_OP;
    end;

    -- Stage 3: register the read data and the forwarding compares. Read data
    -- that a compare replaces is dropped from the state.
    idle_op(merging);
    if s3.valid then
      merging := s3;
      merging.age := s3.age + 1;
      for k: source_t do
        merging.forward[k] := false;
        if k < FORWARD_SOURCES & (FORWARD_YOUNGEST | k > 0) then
          if k = 0 then
            merging.forward[k] := s4.valid & s4.address = s3.address;
          else
            merging.forward[k] := past[k - 1].valid & past[k - 1].address = s3.address;
          end;
        end;
      end;
      read_used := true;
      for k: source_t do
        if merging.forward[k] then read_used := false; end;
      end;
      if !read_used then
        undefine merging.data;
        merging.data_valid := true;
      end;
    end;

    -- Write and checks on the word
    if write.valid then
      assert write.age <= LATENCY_LIMIT "pass reaches the bitmap later than the limit";
      for b: bit_t do
        if write.kind = CLEAR_OP then
          assert !write.data[b] "a clear leaves a bit set";
        else
          assert write.data[b] = (bitmap[write.address][b] | write.mask[b])
            "a write loses an earlier write of its word";
        end;
        if write.kind = CLEAR_OP | popcount(write.mask) > 0 then
          assert write.data[b] = write.expect[b] "bitmap word differs from the OR of its accepted passes";
        end;
      end;
    end;

    -- Count of the event registered at the write before
    if event.valid & (!RECHECK_AT_COUNT | before.open) then
      sum := before.verified + event.gained;
      assert sum <= WORDS * BITS "verified count exceeds the data set";
      slot.verified := sum;
      if event.gained > 0 then
        assert slot.verified = bits_set() "verified count differs from the bits set";
      end;
      cover "pass counted that set no bit" event.gained = 0;
      if sum = WORDS * BITS then
        cover "close in the cycle of a release" command = CLOSE_SLOT;
        assert before.open "release of a slot that is not open";
        assert !before.released "second release of one data set";
        slot.released := true;
        slot.open := false;
        slot.closed := true;
      end;
    end;

    cover "pass written after its slot closed" event.valid & event.gained > 0 & !before.open;
    cover "pass waits at its head through the clears"
      clearing & exists p: part_t do heads[p].valid endexists;
    cover "open starts with a pass of the old generation in flight"
      before.starting & (s2.valid & s2.kind = PASS_OP | s3.valid & s3.kind = PASS_OP
                         | s4.valid & s4.kind = PASS_OP);

    -- Slot control, in the order of the slot unit's assignments
    open_free := !before.open & !before.opening & !before.closed;
    command_open := command = OPEN_SLOT;
    open_start := command_open & open_free & !before.open_busy;
    free_now := before.closed & before.drained;
    pending_start := before.pending_ready & !before.open_busy & !open_start;
    slot.pending_ready := before.pending & free_now;
    slot.drained := before.closed;
    if command = CLOSE_SLOT & before.open then
      slot.open := false;
      slot.closed := true;
    end;
    if free_now & !before.pending & !command_open then
      slot.closed := false;
    end;
    if command_open & before.closed then
      slot.pending := true;
    end;
    slot.starting := false;
    if open_start | pending_start then
      slot.open_busy := true;
      slot.starting := true;
    end;
    if before.starting then
      slot.opening := true;
      slot.closed := false;
      slot.pending := false;
      slot.gen := (before.gen + 1) % GEN_MOD;
      slot.verified := 0;
      slot.released := false;
      for a: address_t do
        for b: bit_t do slot.shadow[a][b] := false; end;
        for p: part_t do presented[a][p] := false; end;
      end;
      duplicate_used := false;
      stale_used := false;
    end;
    if before.open_busy & clear_done then
      slot.open_busy := false;
      slot.opening := false;
      slot.open := true;
    end;

    -- Register moves
    if write.valid then
      bitmap[write.address] := write.data;
    end;
    undefine event;
    event.valid := write.valid & write.kind = PASS_OP;
    if event.valid then event.gained := write.gained; end;

    for k := 1 + RESULT_STAGES to 1 by -1 do
      past[k] := past[k - 1];
      if k >= RESULT_STAGES & past[k].valid then
        undefine past[k].kind;
        undefine past[k].mask;
        undefine past[k].expect;
        undefine past[k].age;
        undefine past[k].gained;
      end;
    end;
    past[0] := merged;
    if RESULT_STAGES = 0 & merged.valid then
      undefine past[0].kind;
      undefine past[0].mask;
      undefine past[0].expect;
      undefine past[0].age;
      undefine past[0].gained;
    end;

    -- The oldest entry is read only as forwarded data
    if !(merging.valid & merging.forward[1 + RESULT_STAGES]) then
      idle_merged(past[1 + RESULT_STAGES]);
    end;

    s4 := merging;
    s3 := read;
    s2 := op;

    idle_granted(s1);
    s1.valid := clearing | exists p: part_t do grant_next[p] endexists;
    if s1.valid then
      s1.clearing := clearing;
      if clearing then s1.clear_address := clear_count; end;
      for p: part_t do
        s1.grant[p] := grant_next[p];
        if grant_next[p] then s1.id[p] := heads[p]; end;
      end;
    end;

    -- Clears of an open, one word a cycle
    if clearing then
      if clear_count = WORDS - 1 then
        clearing := false;
        clear_count := 0;
        clear_done := true;
      else
        clear_count := clear_count + 1;
        clear_done := false;
      end;
    elsif before.open_busy & !clear_done then
      clearing := true;
      clear_count := 0;
    else
      clear_done := false;
    end;

    -- Grant register and round-robin pointer
    if exists p: part_t do grant_next[p] endexists then
      pointer := (primary + 1) % PARTS;
    end;
    for p: part_t do
      if heads[p].valid & grant[p] then
        undefine heads[p];
        heads[p].valid := false;
      end;
      grant[p] := grant_next[p];
    end;

    -- Partitions load their next heads into empty registers
    if c0 > 0 then load_head(0, c0); end;
    if c1 > 0 then load_head(1, c1); end;
  end;
end;

invariant "an open slot never holds a full count"
  slot.open -> slot.verified < WORDS * BITS;
