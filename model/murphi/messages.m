-- Ordering protocol of the assembler at message level

const
  MESHLETS: 3;
  CREDITS: 2;           -- link credits, also the input FIFO depth
  TABLE_ENTRIES: 1;     -- meshlet table entries in a partition
  FULL_PAIRS: 2;        -- pairs with triangles in one meshlet, at most
  SPINE_SLOTS: 1;       -- pairs between the issue point and the FIFO
  STOP_SLIP: 1;         -- pairs issued after pair_stop rises, before it is seen
  OUT_DEPTH: 3;
  STOP_FREE: 2;         -- pair_stop while fewer entries than this are free
  RELEASE_DEPTH: 1;

type
  part_t: scalarset(2);
  seq_t: 0..MESHLETS-1;
  seq_count_t: 0..MESHLETS;
  credit_t: 0..CREDITS;
  index_t: 0..FULL_PAIRS;
  kind_t: enum { HEADER, DATA, LAST };
  shape_t: enum { MIDDLE, LAST_FULL, LAST_EMPTY };

  beat_t: record
    kind: kind_t;
    seq: seq_t;
  end;

  pair_t: record
    seq: seq_t;
    index: index_t;
    full: boolean;
    last: boolean;
  end;

  entry_t: record
    seq: seq_t;
    state: enum { RECEIVING, RECEIVED, ISSUED };
  end;

  release_t: record
    seq: seq_t;
    filled: boolean;
  end;

var
  -- dispatcher
  dispatched: seq_count_t;
  owner: array [seq_t] of part_t;
  culled: array [seq_t] of boolean;
  released: seq_count_t;

  -- link senders in the cores
  core: array [part_t] of record
    credits: credit_t;
    sending: boolean;
    seq: seq_t;
    next: kind_t;
  end;

  -- credits on their way back to the cores
  credit_wire: array [part_t] of credit_t;

  -- partitions
  part: array [part_t] of record
    fifo_count: 0..CREDITS;
    fifo: array [0..CREDITS-1] of beat_t;
    table_count: 0..TABLE_ENTRIES;
    table: array [0..TABLE_ENTRIES-1] of entry_t;
    expect: kind_t;
    turn: boolean;
    next_index: index_t;
  end;

  -- Every partition gets pair_stop through the same registers, so one copy
  -- stands for all of them.
  stop_seen: boolean;

  -- pair_turn pulses and the spine
  pulse: array [part_t] of boolean;
  spine_count: 0..SPINE_SLOTS;
  spine: array [0..SPINE_SLOTS-1] of record
    pair: pair_t;
    source: part_t;
  end;

  -- top
  head_copy: array [part_t] of record
    valid: boolean;
    seq: seq_t;
  end;
  expected: seq_count_t;
  turn_held: boolean;
  turn_owner: part_t;
  turn_wrote: boolean;
  top_index: index_t;
  out_count: 0..OUT_DEPTH;
  out: array [0..OUT_DEPTH-1] of pair_t;
  stop_level: boolean;
  slip: 0..STOP_SLIP;
  release_count: 0..RELEASE_DEPTH;
  release: array [0..RELEASE_DEPTH-1] of release_t;

  -- setup unit
  sink_seq: seq_count_t;
  sink_index: index_t;

-- Head meshlet: the oldest table entry that is received and not yet issued.
-- It is valid only when no older entry is still being received.
function head_valid(k: part_t): boolean;
begin
  for i: 0..TABLE_ENTRIES-1 do
    if i < part[k].table_count then
      if part[k].table[i].state = RECEIVED then
        return true;
      end;
      if part[k].table[i].state = RECEIVING then
        return false;
      end;
    end;
  end;
  return false;
end;

function head_position(k: part_t): 0..TABLE_ENTRIES-1;
begin
  for i: 0..TABLE_ENTRIES-1 do
    if i < part[k].table_count & part[k].table[i].state = RECEIVED then
      return i;
    end;
  end;
  error "no head meshlet";
end;

-- Meshlets whose triangles are all culled never reach the setup unit.
function sink_next(): seq_count_t;
var
  m: seq_count_t;
begin
  m := sink_seq;
  while m < MESHLETS & !isundefined(culled[m]) & culled[m] do
    m := m + 1;
  end;
  return m;
end;

procedure update_stop();
var
  level: boolean;
begin
  level := OUT_DEPTH - out_count < STOP_FREE;
  if level & !stop_level then
    slip := 0;
  end;
  if !level then
    undefine slip;
  end;
  stop_level := level;
end;

function all_done(): boolean;
begin
  return released = MESHLETS & out_count = 0;
end;

startstate
begin
  undefine owner;
  undefine culled;
  dispatched := 0;
  released := 0;

  for k: part_t do
    core[k].credits := 0;
    core[k].sending := false;
    undefine core[k].seq;
    undefine core[k].next;

    -- after a core reset the partition returns its whole credit count
    credit_wire[k] := CREDITS;

    part[k].fifo_count := 0;
    undefine part[k].fifo;
    part[k].table_count := 0;
    undefine part[k].table;
    undefine part[k].expect;
    part[k].turn := false;
    undefine part[k].next_index;

    pulse[k] := false;
    head_copy[k].valid := false;
    undefine head_copy[k].seq;
  end;

  spine_count := 0;
  undefine spine;

  expected := 0;
  turn_held := false;
  undefine turn_owner;
  undefine turn_wrote;
  undefine top_index;
  out_count := 0;
  undefine out;
  stop_level := false;
  stop_seen := false;
  undefine slip;
  release_count := 0;
  undefine release;

  sink_seq := 0;
  sink_index := 0;
end;

-- Dispatcher

ruleset k: part_t do
  rule "dispatcher hands a meshlet to a core"
    dispatched < MESHLETS & !core[k].sending
  ==>
  begin
    owner[dispatched] := k;
    core[k].sending := true;
    core[k].seq := dispatched;
    core[k].next := HEADER;
    dispatched := dispatched + 1;
  end;
end;

rule "dispatcher accepts a release"
  release_count > 0 & release[0].filled
==>
begin
  if release[0].seq != released then
    error "release out of submission order";
  end;
  released := released + 1;
  for i: 0..RELEASE_DEPTH-1 do
    if i + 1 < release_count then
      release[i] := release[i+1];
    end;
  end;
  release_count := release_count - 1;
  undefine release[release_count];
end;

-- Mesh-shader links

ruleset k: part_t do
  rule "core sends a beat"
    core[k].sending & core[k].credits > 0
  ==>
  begin
    if part[k].fifo_count = CREDITS then
      error "input FIFO overflow";
    end;
    part[k].fifo[part[k].fifo_count].kind := core[k].next;
    part[k].fifo[part[k].fifo_count].seq := core[k].seq;
    part[k].fifo_count := part[k].fifo_count + 1;
    core[k].credits := core[k].credits - 1;

    switch core[k].next
      case HEADER:
        core[k].next := DATA;
      case DATA:
        core[k].next := LAST;
      case LAST:
        core[k].sending := false;
        undefine core[k].seq;
        undefine core[k].next;
    end;
  end;

  rule "credit reaches the core"
    credit_wire[k] > 0
  ==>
  begin
    if core[k].credits = CREDITS then
      error "credit to a core that holds them all";
    end;
    core[k].credits := core[k].credits + 1;
    credit_wire[k] := credit_wire[k] - 1;
  end;
end;

-- Partition receiver

ruleset k: part_t do
  -- A header waits in the input FIFO while the meshlet table is full.
  rule "partition drains a beat"
    part[k].fifo_count > 0
    & !(isundefined(part[k].expect) & part[k].fifo[0].kind = HEADER
        & part[k].table_count = TABLE_ENTRIES)
  ==>
  var
    b: beat_t;
    last: 0..TABLE_ENTRIES-1;
  begin
    b := part[k].fifo[0];
    for i: 0..CREDITS-1 do
      if i + 1 < part[k].fifo_count then
        part[k].fifo[i] := part[k].fifo[i+1];
      end;
    end;
    part[k].fifo_count := part[k].fifo_count - 1;
    undefine part[k].fifo[part[k].fifo_count];
    credit_wire[k] := credit_wire[k] + 1;

    if isundefined(part[k].expect) then
      if b.kind != HEADER then
        error "beat other than a header between meshlets";
      end;
      part[k].table[part[k].table_count].seq := b.seq;
      part[k].table[part[k].table_count].state := RECEIVING;
      part[k].table_count := part[k].table_count + 1;
      part[k].expect := DATA;
    else
      last := part[k].table_count - 1;
      if b.kind != part[k].expect then
        error "beat of the wrong kind within a meshlet";
      end;
      if b.seq != part[k].table[last].seq then
        error "beat of another meshlet within a meshlet";
      end;
      if b.kind = DATA then
        part[k].expect := LAST;
      else
        part[k].table[last].state := RECEIVED;
        undefine part[k].expect;
      end;
    end;
  end;

  -- Table space is freed when the last pair has read its vertices.
  rule "partition frees a table entry"
    part[k].table_count > 0 & part[k].table[0].state = ISSUED
  ==>
  begin
    for i: 0..TABLE_ENTRIES-1 do
      if i + 1 < part[k].table_count then
        part[k].table[i] := part[k].table[i+1];
      end;
    end;
    part[k].table_count := part[k].table_count - 1;
    undefine part[k].table[part[k].table_count];
  end;
end;

-- Head reports and the turn

ruleset k: part_t do
  rule "head report reaches the top"
    head_copy[k].valid != head_valid(k)
    | (head_valid(k) & head_copy[k].seq != part[k].table[head_position(k)].seq)
  ==>
  begin
    head_copy[k].valid := head_valid(k);
    if head_valid(k) then
      head_copy[k].seq := part[k].table[head_position(k)].seq;
    else
      undefine head_copy[k].seq;
    end;
  end;

  rule "top sends pair_turn"
    !turn_held & expected < MESHLETS & release_count < RELEASE_DEPTH
    & head_copy[k].valid & head_copy[k].seq = expected
  ==>
  begin
    if pulse[k] then
      error "second pair_turn in flight";
    end;
    pulse[k] := true;
    turn_held := true;
    turn_owner := k;
    turn_wrote := false;
    top_index := 0;
    release[release_count].seq := expected;
    release[release_count].filled := false;
    release_count := release_count + 1;
  end;

  rule "pair_turn reaches the partition"
    pulse[k]
  ==>
  begin
    pulse[k] := false;
    if part[k].turn then
      error "pair_turn while the partition holds the turn";
    end;
    if !head_valid(k) then
      error "pair_turn with no head meshlet";
    end;
    if part[k].table[head_position(k)].seq != expected then
      error "pair_turn for a meshlet that is not the expected one";
    end;
    part[k].turn := true;
    part[k].next_index := 0;
  end;
end;

-- The shape of a meshlet is chosen pair by pair as it is issued: pairs with
-- triangles, then the last flag on a full pair or on an empty one. An empty
-- last pair at index 0 is an all-culled meshlet. STOP_SLIP bounds the pairs
-- issued between the rise of the stop and its arrival at the partitions,
-- which stands for the stop latency in cycles.
ruleset k: part_t; shape: shape_t do
  rule "partition issues a pair"
    part[k].turn & spine_count < SPINE_SLOTS & !stop_seen
    & (!stop_level | slip < STOP_SLIP)
    & (shape = LAST_EMPTY | part[k].next_index < FULL_PAIRS)
  ==>
  var
    h: 0..TABLE_ENTRIES-1;
    p: pair_t;
  begin
    h := head_position(k);
    if part[k].table[h].seq != expected then
      error "issue for a meshlet that is not the expected one";
    end;
    p.seq := part[k].table[h].seq;
    p.index := part[k].next_index;
    p.full := shape != LAST_EMPTY;
    p.last := shape != MIDDLE;
    spine[spine_count].pair := p;
    spine[spine_count].source := k;
    spine_count := spine_count + 1;
    if stop_level then
      slip := slip + 1;
    end;

    if p.last then
      part[k].turn := false;
      undefine part[k].next_index;
      part[k].table[h].state := ISSUED;
      culled[p.seq] := p.index = 0 & !p.full;
    else
      part[k].next_index := part[k].next_index + 1;
    end;
  end;
end;

rule "pair_stop reaches the partitions"
  stop_seen != stop_level
==>
begin
  stop_seen := stop_level;
end;

-- Spine into the output FIFO

rule "pair reaches the top"
  spine_count > 0
==>
var
  p: pair_t;
  newest: 0..RELEASE_DEPTH-1;
begin
  p := spine[0].pair;
  if !turn_held then
    error "pair on the spine with no turn held";
  end;
  if spine[0].source != turn_owner then
    error "pair on the spine from a partition without the turn";
  end;
  if p.seq != expected | p.index != top_index then
    error "pair on the spine out of order";
  end;
  for i: 0..SPINE_SLOTS-1 do
    if i + 1 < spine_count then
      spine[i] := spine[i+1];
    end;
  end;
  spine_count := spine_count - 1;
  undefine spine[spine_count];

  -- an empty last pair is written only after a triangle of its meshlet
  if p.full | (p.last & turn_wrote) then
    if out_count = OUT_DEPTH then
      error "output FIFO overflow";
    end;
    out[out_count] := p;
    out_count := out_count + 1;
    update_stop();
  end;
  if p.full then
    turn_wrote := true;
  end;

  if p.last then
    if release_count = 0 then
      error "last pair with no release entry reserved";
    end;
    newest := release_count - 1;
    if release[newest].filled | release[newest].seq != p.seq then
      error "last pair fills the wrong release entry";
    end;
    release[newest].filled := true;
    expected := expected + 1;
    turn_held := false;
    undefine turn_owner;
    undefine turn_wrote;
    undefine top_index;
  else
    top_index := top_index + 1;
  end;
end;

-- Setup unit

rule "setup unit takes a beat"
  out_count > 0
==>
var
  p: pair_t;
begin
  p := out[0];
  for i: 0..OUT_DEPTH-1 do
    if i + 1 < out_count then
      out[i] := out[i+1];
    end;
  end;
  out_count := out_count - 1;
  undefine out[out_count];
  update_stop();

  -- A meshlet starts with a triangle, and only its last beat can be empty.
  if sink_index = 0 then
    sink_seq := sink_next();
    if p.seq != sink_seq | p.index != 0 | !p.full then
      error "setup beat out of submission order or a meshlet lost";
    end;
  elsif p.seq != sink_seq | p.index != sink_index then
    error "setup beat lost or repeated within a meshlet";
  end;
  if !p.full & !p.last then
    error "empty setup beat without the last flag";
  end;

  if p.last then
    sink_seq := sink_seq + 1;
    sink_index := 0;
  else
    sink_index := sink_index + 1;
  end;
end;

rule "everything released and delivered"
  all_done()
==>
begin
end;

-- Properties

invariant "credits are conserved on every link"
  forall k: part_t do
    core[k].credits + part[k].fifo_count + credit_wire[k] = CREDITS
  end;

invariant "one turn at a time"
  forall k: part_t do
    (part[k].turn | pulse[k]) -> (turn_held & turn_owner = k)
  end
  & forall j: part_t do
      forall k: part_t do
        (j != k) -> !((part[j].turn | pulse[j]) & (part[k].turn | pulse[k]))
      end
    end;

invariant "stop covers every pair still to arrive"
  stop_level -> OUT_DEPTH - out_count >= spine_count + STOP_SLIP - slip;

invariant "nothing lost at the end"
  all_done() -> (sink_next() = MESHLETS & expected = MESHLETS);

liveness "every meshlet is released and delivered"
  all_done();

cover "all-culled meshlet released"
  exists m: seq_t do
    m < released & culled[m]
  end;

cover "empty last pair written"
  exists i: 0..OUT_DEPTH-1 do
    i < out_count & !out[i].full
  end;

cover "consecutive meshlets in one partition"
  dispatched = MESHLETS & owner[1] = owner[2] & turn_held & expected = 2
  & part[owner[2]].turn;

cover "stop seen by the turn holder"
  turn_held & part[turn_owner].turn & stop_seen;

cover "release queue full holds the turn back"
  !turn_held & release_count = RELEASE_DEPTH
  & exists k: part_t do
      head_copy[k].valid & head_copy[k].seq = expected
    end;

cover "header waits for a table entry"
  exists k: part_t do
    part[k].fifo_count > 0 & part[k].fifo[0].kind = HEADER
    & part[k].table_count = TABLE_ENTRIES
  end;
