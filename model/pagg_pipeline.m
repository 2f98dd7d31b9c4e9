-- =============================================================================
-- pagg_pipeline.m : slice lookup pipeline against one-at-a-time updates
-- =============================================================================
--
-- One set of two ways, three keys of value 1, one rotating pointer and a tiny
-- count threshold. Sum and count are equal with values of 1, so only the
-- count is kept. A heavy row of key 0 stands for a value that reaches the sum
-- threshold alone: its entry is sealed in the cycle it is made, so no stored
-- entry ever holds it. Every rule firing is one core_clk cycle.

const
  WAYS           : 2;
  KEYS           : 3;
  MAX_THRESHOLD  : 3;
  HISTORY_DEPTH  : 2;
  SEAL_REPAIR    : true;
  SAME_CYCLE_READ_CHECK : true;

  NO_ROW         : KEYS;
  MARKER         : KEYS + 1;
  HEAVY_ROW      : KEYS + 2;

type
  Way       : 0..WAYS-1;
  Key       : 0..KEYS-1;
  Count     : 0..MAX_THRESHOLD;
  Threshold : 1..MAX_THRESHOLD;
  Input     : 0..KEYS+2;
  Depth     : 0..HISTORY_DEPTH-1;

  Entry : record
    valid : boolean;
    key   : Key;
    count : Count;
  end;

  SetData : array [Way] of Entry;
  Flags   : array [Way] of boolean;

  -- P1 and P2
  ReadStage : record
    live   : boolean;
    key    : Key;
    heavy  : boolean;
    data   : SetData;
    poison : Flags;
  end;

  -- P3
  UpdateStage : record
    live        : boolean;
    key         : Key;
    heavy       : boolean;
    way         : Way;
    hit         : boolean;
    loop        : boolean;
    count       : Count;
    victim      : boolean;
    victimLoop  : boolean;
    victimEntry : Entry;
    valid       : Flags;
  end;

  -- P4
  WriteStage : record
    live        : boolean;
    way         : Way;
    entry       : Entry;
    heavy       : boolean;
    sealed      : boolean;
    hit         : boolean;
    victim      : boolean;
    victimEntry : Entry;
  end;

  Write : record
    live  : boolean;
    way   : Way;
    entry : Entry;
  end;

  Resolved : record
    way    : Way;
    hit    : boolean;
    victim : boolean;
    count  : Count;
  end;

  Outcome : record
    after       : SetData;
    hit         : boolean;
    victim      : boolean;
    victimEntry : Entry;
    sealed      : boolean;
    sealedEntry : Entry;
    pointer     : Way;
  end;

var
  threshold      : Threshold;
  sram           : SetData;
  pointer        : Way;
  history        : array [Depth] of Write;
  p1             : ReadStage;
  p2             : ReadStage;
  p3             : UpdateStage;
  p4             : WriteStage;
  markerPending  : boolean;
  referencePointer : Way;

-- =============================================================================
-- Helpers
-- =============================================================================

procedure ClearEntry(var entry: Entry);
begin
  undefine entry;
  entry.valid := false;
end;

function SameEntry(a: Entry; b: Entry): boolean;
begin
  if a.valid != b.valid then return false; end;
  if !a.valid then return true; end;
  return a.key = b.key & a.count = b.count;
end;

function SameSet(a: SetData; b: SetData): boolean;
begin
  for w: Way do
    if !SameEntry(a[w], b[w]) then return false; end;
  end;
  return true;
end;

function LowestInvalid(valid: Flags): Way;
begin
  for w: Way do
    if !valid[w] then return w; end;
  end;
  error "no invalid way";
  return 0;
end;

function AnyInvalid(valid: Flags): boolean;
begin
  for w: Way do
    if !valid[w] then return true; end;
  end;
  return false;
end;

function Next(way: Way): Way;
begin
  return (way + 1) % WAYS;
end;

-- =============================================================================
-- One row at a time
-- =============================================================================

procedure Reference(set: SetData; key: Key; heavy: boolean; var result: Outcome);
var
  found : boolean;
  way   : Way;
  valid : Flags;
  entry : Entry;
begin
  undefine result;
  result.after := set;
  result.pointer := referencePointer;
  result.victim := false;
  found := false;
  for w: Way do
    valid[w] := set[w].valid;
    if !found & set[w].valid then
      if set[w].key = key then
        found := true;
        way := w;
      end;
    end;
  end;

  entry.valid := true;
  entry.key := key;
  if found then
    entry.count := set[way].count + 1;
  else
    entry.count := 1;
    if AnyInvalid(valid) then
      way := LowestInvalid(valid);
    else
      way := referencePointer;
      result.pointer := Next(referencePointer);
      result.victim := true;
      result.victimEntry := set[way];
    end;
  end;
  result.hit := found;

  result.sealed := heavy | entry.count >= threshold;
  if result.sealed then
    result.sealedEntry := entry;
    ClearEntry(result.after[way]);
  else
    result.after[way] := entry;
  end;
end;

-- =============================================================================
-- P3: the row ahead is in P4 and its seal bit is registered
-- =============================================================================

procedure Resolve(var r: Resolved);
var
  aheadSealed : boolean;
  valid       : Flags;
begin
  undefine r;
  aheadSealed := p4.live & p4.sealed;
  r.way := p3.way;
  r.hit := p3.hit;
  r.victim := p3.victim;

  if p3.loop then
    if aheadSealed then
      r.hit := false;
      r.count := 0;
    else
      r.count := p4.entry.count;
    end;
  elsif p3.hit then
    r.count := p3.count;
  else
    r.count := 0;
  end;

  -- The row ahead sealed after this row chose its way in P2, so its way is
  -- free now. Take the lowest invalid way again and drop the victim, to
  -- match one-at-a-time updates.
  if SEAL_REPAIR & aheadSealed & !r.hit then
    valid := p3.valid;
    valid[p4.way] := false;
    r.way := LowestInvalid(valid);
    r.victim := false;
  end;
end;

-- =============================================================================
-- P2: forwarding, key compare, hit way or victim
-- =============================================================================

procedure Decide(var d: UpdateStage; ahead: Resolved);
var
  view    : SetData;
  poison  : Flags;
  found   : boolean;
  hitWay  : Way;
  victim  : Way;
begin
  undefine d;
  view := p2.data;
  poison := p2.poison;

  -- oldest first, so the newest write wins
  for i := HISTORY_DEPTH - 1 to 0 by -1 do
    if history[i].live then
      view[history[i].way] := history[i].entry;
      poison[history[i].way] := false;
    end;
  end;
  if p4.live then
    if p4.sealed then
      ClearEntry(view[p4.way]);
    else
      view[p4.way] := p4.entry;
    end;
    poison[p4.way] := false;
  end;
  if p3.live then
    view[ahead.way].valid := true;
    view[ahead.way].key := p3.key;
    undefine view[ahead.way].count;
    poison[ahead.way] := false;
  end;

  if SAME_CYCLE_READ_CHECK then
    for w: Way do
      assert !poison[w] "a way read in the cycle of its write was used";
    end;
  end;

  found := false;
  for w: Way do
    d.valid[w] := view[w].valid;
    if !found & view[w].valid then
      if view[w].key = p2.key then
        found := true;
        hitWay := w;
      end;
    end;
  end;

  d.live := true;
  d.key := p2.key;
  d.heavy := p2.heavy;
  d.victimLoop := false;
  if found then
    d.hit := true;
    d.way := hitWay;
    d.victim := false;
    d.loop := p3.live & hitWay = ahead.way;
    if !d.loop then
      d.count := view[hitWay].count;
    end;
  else
    d.hit := false;
    d.loop := false;
    if AnyInvalid(d.valid) then
      d.way := LowestInvalid(d.valid);
      d.victim := false;
    else
      victim := pointer;
      if p3.live & ahead.victim then
        victim := Next(pointer);
      end;
      d.way := victim;
      d.victim := true;
      d.victimLoop := p3.live & victim = ahead.way;
      if !d.victimLoop then
        d.victimEntry := view[victim];
      end;
    end;
  end;
end;

-- =============================================================================
-- P4: write back, checked against one-at-a-time updates
-- =============================================================================

procedure CheckWrite();
var
  expected : Outcome;
  after    : SetData;
begin
  Reference(sram, p4.entry.key, p4.heavy, expected);
  after := sram;
  if p4.sealed then
    ClearEntry(after[p4.way]);
  else
    after[p4.way] := p4.entry;
  end;

  assert p4.hit = expected.hit "hit or miss differs from one-at-a-time updates";
  assert p4.victim = expected.victim "victim differs from one-at-a-time updates";
  if p4.victim then
    assert SameEntry(p4.victimEntry, expected.victimEntry) "victim entry differs";
  end;
  assert p4.sealed = expected.sealed "seal differs from one-at-a-time updates";
  if p4.sealed then
    assert SameEntry(p4.entry, expected.sealedEntry) "sealed entry differs";
  end;
  assert SameSet(after, expected.after) "set differs from one-at-a-time updates";
  assert pointer = expected.pointer "pointer differs from one-at-a-time updates";
  referencePointer := expected.pointer;
end;

-- =============================================================================
-- Start
-- =============================================================================

ruleset t : Threshold do
  startstate "reset"
  begin
    undefine sram;
    undefine history;
    undefine p1;
    undefine p2;
    undefine p3;
    undefine p4;
    threshold := t;
    for w: Way do
      sram[w].valid := false;
    end;
    for i: Depth do
      history[i].live := false;
    end;
    p1.live := false;
    p2.live := false;
    p3.live := false;
    p4.live := false;
    pointer := 0;
    referencePointer := 0;
    markerPending := false;
  end;
end;

-- =============================================================================
-- One cycle
-- =============================================================================

ruleset input : Input do
  rule "cycle"
    input = NO_ROW | !markerPending
  ==>
  var
    ahead  : Resolved;
    next1  : ReadStage;
    next3  : UpdateStage;
    next4  : WriteStage;
    write  : Write;
    idle   : boolean;
    slot   : Depth;
  begin
    undefine ahead;
    undefine next1;
    undefine next3;
    undefine next4;
    undefine write;
    next1.live := false;
    next3.live := false;
    next4.live := false;
    write.live := false;
    idle := !p1.live & !p2.live & !p3.live & !p4.live;

    -- P3
    if p3.live then
      Resolve(ahead);
      next4.live := true;
      next4.way := ahead.way;
      next4.hit := ahead.hit;
      next4.victim := ahead.victim;
      next4.entry.valid := true;
      next4.entry.key := p3.key;
      next4.entry.count := ahead.count + 1;
      next4.heavy := p3.heavy;
      next4.sealed := p3.heavy | next4.entry.count >= threshold;
      if ahead.victim then
        if p3.victimLoop then
          next4.victimEntry := p4.entry;
        else
          next4.victimEntry := p3.victimEntry;
        end;
      end;
    end;

    -- P2
    if p2.live then
      Decide(next3, ahead);
    end;

    -- P4
    if p4.live then
      CheckWrite();
      write.live := true;
      write.way := p4.way;
      if p4.sealed then
        ClearEntry(write.entry);
      else
        write.entry := p4.entry;
      end;
    end;

    -- P0: the read takes the set as it was before this edge's write
    if (input < KEYS | input = HEAVY_ROW) & !markerPending then
      next1.live := true;
      next1.key := input = HEAVY_ROW ? 0 : input;
      next1.heavy := input = HEAVY_ROW;
      next1.data := sram;
      for w: Way do
        next1.poison[w] := write.live & write.way = w;
      end;
    end;

    -- clock edge
    if write.live then
      sram[write.way] := write.entry;
    end;
    slot := HISTORY_DEPTH - 1;
    while slot > 0 do
      history[slot] := history[slot - 1];
      slot := slot - 1;
    end;
    history[0] := write;
    if p3.live & ahead.victim then
      pointer := Next(pointer);
    end;
    p4 := next4;
    p3 := next3;
    p2 := p1;
    p1 := next1;

    -- flush walk once every earlier row has written back
    if input = MARKER then
      markerPending := true;
    elsif markerPending & idle then
      for w: Way do
        ClearEntry(sram[w]);
      end;
      markerPending := false;
    end;
  end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "stored counts are below the threshold"
  forall w: Way do
    sram[w].valid -> sram[w].count < threshold
  end;

invariant "reference pointer matches when the pipeline is empty"
  (!p1.live & !p2.live & !p3.live & !p4.live) -> pointer = referencePointer;

cover "row hits the entry the row ahead updates"
  p3.live & p3.loop;

cover "victim is the entry the row ahead updates"
  p3.live & p3.victimLoop;

cover "row ahead sealed while this row updates"
  p3.live & p4.live & p4.sealed;

cover "row with a victim and a seal"
  p4.live & p4.victim & p4.sealed;

cover "read in the cycle of a write to the same way"
  p2.live & exists w: Way do p2.poison[w] end;

cover "flush walk with a valid entry"
  markerPending & exists w: Way do sram[w].valid end;
