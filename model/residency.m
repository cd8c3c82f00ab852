-- Residency read-modify-write pipeline, one rule per core clock edge
--
-- Two partitions present passes of one data-set slot whose bitmap is two
-- words of two bits. Every head on the granted word is taken in the same
-- cycle and merged into one operation, which reads the bitmap one edge after
-- its grant, registers the read data, merges with forwarding and writes four
-- edges after its grant. The clears of an open take the grant ahead of passes.

const
  PARTS: 2;
  WORDS: 2;
  BITS: 2;
  GEN_MOD: 2;
  LATENCY_LIMIT: 8;

  -- Fixes against the plan, each switched off by one variant run
  FORWARD_SOURCES: 3;
  CLEAR_FIRST: true;
  RECHECK_AT_COUNT: true;

type
  part_t: 0..PARTS-1;
  address_t: 0..WORDS-1;
  bit_t: 0..BITS-1;
  gen_t: 0..GEN_MOD-1;
  count_t: 0..WORDS * BITS;
  word_t: array [bit_t] of boolean;

  -- Partition p passes CQs of bit p, so one CQ never comes from two partitions
  pass_t: record
    valid: boolean;
    address: address_t;
    gen: gen_t;
  end;

  kind_t: enum { PASS_OP, CLEAR_OP };

  -- expect is a checker field: the OR of the generation's passes at grant
  op_t: record
    valid: boolean;
    kind: kind_t;
    address: address_t;
    gen: gen_t;
    mask: word_t;
    expect: word_t;
    age: 0..LATENCY_LIMIT;
    data: word_t;
    data_valid: boolean;
    gained: 0..BITS;
  end;

  written_t: record
    valid: boolean;
    address: address_t;
    data: word_t;
  end;

  slot_state_t: enum { FREE, OPEN, CLOSED };

  slot_t: record
    state: slot_state_t;
    gen: gen_t;
    clears: 0..WORDS;
    verified: count_t;
    shadow: array [address_t] of word_t;
    released: boolean;
  end;

  -- 0: no new pass, else 1 + address and generation
  choice_t: 0..WORDS * GEN_MOD;
  command_t: enum { NONE, OPEN_SLOT, CLOSE_SLOT };

var
  heads: array [part_t] of pass_t;
  turn: part_t;
  s1: op_t;
  s2: op_t;
  s3: op_t;
  result: op_t;
  written1: written_t;
  written2: written_t;
  bitmap: array [address_t] of word_t;
  slot: slot_t;
  presented: array [address_t] of array [part_t] of boolean;
  duplicate_used: boolean;
  stale_used: boolean;

function popcount(w: word_t): 0..BITS;
var n: 0..BITS;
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

procedure idle_op(var op: op_t);
begin
  undefine op;
  op.valid := false;
end;

procedure idle_written(var w: written_t);
begin
  undefine w;
  w.valid := false;
end;

-- Each CQ of a generation passes once and one of them twice. One pass of the
-- generation before may still arrive while the clears of the open are issued.
function head_allowed(p: part_t; c: choice_t): boolean;
var address: address_t;
var gen: gen_t;
begin
  if c = 0 then return true; end;
  address := (c - 1) / GEN_MOD;
  gen := (c - 1) % GEN_MOD;
  if gen = slot.gen then
    return !presented[address][p] | !duplicate_used;
  else
    return !stale_used & slot.clears > 0;
  end;
end;

procedure load_head(p: part_t; c: choice_t);
begin
  undefine heads[p];
  heads[p].valid := false;
  if c > 0 then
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
end;

procedure open_slot();
begin
  slot.state := OPEN;
  slot.gen := (slot.gen + 1) % GEN_MOD;
  slot.clears := WORDS;
  slot.verified := 0;
  slot.released := false;
  for a: address_t do
    for b: bit_t do slot.shadow[a][b] := false; end;
    for p: part_t do presented[a][p] := false; end;
  end;
  duplicate_used := false;
  stale_used := false;
end;

startstate "reset"
begin
  for p: part_t do
    undefine heads[p];
    heads[p].valid := false;
  end;
  turn := 0;
  idle_op(s1);
  idle_op(s2);
  idle_op(s3);
  idle_op(result);
  idle_written(written1);
  idle_written(written2);
  for a: address_t do
    for b: bit_t do bitmap[a][b] := false; end;
  end;
  undefine slot;
  slot.state := FREE;
  slot.gen := 0;
  slot.clears := 0;
  slot.verified := 0;
  slot.released := false;
  for a: address_t do
    for p: part_t do presented[a][p] := false; end;
  end;
  duplicate_used := false;
  stale_used := true;
end;

ruleset c0: choice_t; c1: choice_t; command: command_t do
  rule "core clock edge"
    head_allowed(0, c0) & head_allowed(1, c1)
  ==>
  var before: slot_t;
  var merged: op_t;
  var read: op_t;
  var granted: op_t;
  var base: word_t;
  var base_valid: boolean;
  var taken: array [part_t] of boolean;
  var first: part_t;
  var found: boolean;
  var address: address_t;
  var released: boolean;
  begin
    before := slot;

    -- S3 merge, youngest forwarding source first
    merged := s3;
    if s3.valid then
      base_valid := false;
      if result.valid & result.address = s3.address then
        base := result.data;
        base_valid := true;
      elsif FORWARD_SOURCES >= 2 & written1.valid & written1.address = s3.address then
        base := written1.data;
        base_valid := true;
      elsif FORWARD_SOURCES >= 3 & written2.valid & written2.address = s3.address then
        base := written2.data;
        base_valid := true;
      end;
      merged.gained := 0;
      if s3.kind = CLEAR_OP then
        for b: bit_t do merged.data[b] := false; end;
      else
        if !base_valid then
          assert s3.data_valid "merge uses read data that collided with a write of its word";
          base := s3.data;
        end;
        for b: bit_t do
          merged.data[b] := base[b] | s3.mask[b];
          if s3.mask[b] & !base[b] then merged.gained := merged.gained + 1; end;
        end;
      end;
      merged.data_valid := true;
      merged.age := s3.age + 1;
    end;

    -- S1 read of port A. The macro gives undefined data when port B writes
    -- the same word at this edge.
    read := s1;
    if s1.valid then
      read.data_valid := !(result.valid & result.address = s1.address);
      if read.data_valid then
        read.data := bitmap[s1.address];
      else
        undefine read.data;
      end;
      read.age := s1.age + 1;
    end;

    -- Grant: the clears of an open first, then every head on the word of the
    -- round-robin winner
    idle_op(granted);
    for p: part_t do taken[p] := false; end;
    found := false;
    for k := 0 to PARTS-1 do
      if !found & heads[(turn + k) % PARTS].valid then
        found := true;
        first := (turn + k) % PARTS;
      end;
    end;
    if before.clears > 0 & (CLEAR_FIRST | !found) then
      slot.clears := before.clears - 1;
      granted.valid := true;
      granted.kind := CLEAR_OP;
      granted.address := WORDS - before.clears;
      granted.gen := before.gen;
      for b: bit_t do granted.mask[b] := false; end;
      granted.expect := before.shadow[WORDS - before.clears];
      granted.age := 0;
      granted.data_valid := false;
      granted.gained := 0;
    elsif found then
      address := heads[first].address;
      turn := (first + 1) % PARTS;
      for b: bit_t do granted.mask[b] := false; end;
      for p: part_t do
        if heads[p].valid & heads[p].address = address then
          taken[p] := true;
          if before.state = OPEN & before.gen = heads[p].gen then
            granted.valid := true;
            granted.mask[p % BITS] := true;
            slot.shadow[address][p % BITS] := true;
          end;
        end;
      end;
      if granted.valid then
        granted.kind := PASS_OP;
        granted.address := address;
        granted.gen := before.gen;
        granted.expect := slot.shadow[address];
        granted.age := 0;
        granted.data_valid := false;
        granted.gained := 0;
      else
        idle_op(granted);
      end;
    end;

    -- Bitmap write through port B, then the count of the written operation
    released := false;
    if result.valid then
      assert result.age + 1 <= LATENCY_LIMIT "pass reaches the bitmap later than the limit";
      for b: bit_t do
        assert result.data[b] = result.expect[b] "bitmap word differs from the OR of its granted passes";
      end;
      bitmap[result.address] := result.data;
      if result.kind = PASS_OP then
        if !RECHECK_AT_COUNT | (before.state = OPEN & before.gen = result.gen) then
          assert slot.verified + result.gained <= WORDS * BITS "verified count exceeds the data set";
          slot.verified := slot.verified + result.gained;
          assert slot.verified = bits_set() "verified count differs from the bits set";
          if result.gained > 0 & slot.verified = WORDS * BITS then
            assert before.state = OPEN "release of a slot that is not open";
            assert !slot.released "second release of one data set";
            slot.released := true;
            slot.state := FREE;
            released := true;
          end;
        end;
      end;
    end;

    -- Buffer manager commands, where a close in the cycle of the release is ignored
    switch command
      case OPEN_SLOT:
        if before.state != OPEN & before.clears = 0 & !released then open_slot(); end;
      case CLOSE_SLOT:
        if before.state = OPEN & !released then slot.state := CLOSED; end;
    end;

    -- Register moves
    written2 := written1;
    if result.valid then
      written1.valid := true;
      written1.address := result.address;
      written1.data := result.data;
    else
      idle_written(written1);
    end;
    result := merged;
    s3 := s2;
    s2 := read;
    s1 := granted;

    -- Partitions present their next heads
    for p: part_t do
      if taken[p] | !heads[p].valid then
        if p = 0 then load_head(p, c0); else load_head(p, c1); end;
      end;
    end;
  end;
end;

invariant "a full data set is released"
  slot.state = OPEN -> slot.verified < WORDS * BITS;
