-- =============================================================================
-- pagg_messages.m : rows, markers, credits and messages of the sender
-- =============================================================================
--
-- Two slices and three keys of value 1. Keys 0 and 2 hash to slice 0 and
-- key 1 to slice 1. Keys 0 and 1 go to destination 0 and key 2 to
-- destination 1, and a destination stages two entries. A slice may evict any
-- entry on a row (a victim, its own seal or both), which covers every split
-- the cache can make.

const
  SLICES        : 2;
  KEYS          : 3;
  DESTS         : 2;
  DEST_CAP      : 2;
  IQ_DEPTH      : 2;
  EQ_DEPTH      : 2;
  EVICT_CREDITS : 1;
  CREDITS       : 1;
  QUERIES       : 2;
  ROWS          : 2;
  FLUSHES       : 1;
  PAUSES        : 0;
  WINDOW        : 2;
  STOP_AFTER_DONE : true;

type
  SliceId    : 0..SLICES-1;
  KeyId      : 0..KEYS-1;
  DestId     : 0..DESTS-1;
  QueryId    : 0..QUERIES-1;
  QueryCount : 0..QUERIES;
  RowCount   : 0..ROWS;
  Weight     : 1..ROWS;

  ItemKind : enum { ROW, EOQ, FLUSH };

  Item : record
    kind  : ItemKind;
    key   : KeyId;
    query : QueryId;
  end;

  WindowItem : record
    item  : Item;
    taken : array [SliceId] of boolean;
  end;

  Entry : record
    key   : KeyId;
    count : Weight;
    query : QueryId;
  end;

  BeatKind : enum { ENTRY, DONE };

  Beat : record
    kind  : BeatKind;
    entry : Entry;
    flush : boolean;
  end;

  Line : record
    valid : boolean;
    count : Weight;
    query : QueryId;
  end;

  Slice : record
    queue        : array [0..IQ_DEPTH-1] of Item;
    queueCount   : 0..IQ_DEPTH;
    cache        : array [KeyId] of Line;
    walking      : boolean;
    walkFlush    : boolean;
    evictions    : array [0..EQ_DEPTH-1] of Beat;
    evictCount   : 0..EQ_DEPTH;
    evictCredits : 0..EVICT_CREDITS;
  end;

  Stream : record
    laneCredits  : 0..IQ_DEPTH;
    laneReturns  : 0..IQ_DEPTH;
    buffer       : array [0..EVICT_CREDITS-1] of Beat;
    bufferCount  : 0..EVICT_CREDITS;
    evictReturns : 0..EVICT_CREDITS;
    done         : boolean;
    doneFlush    : boolean;
  end;

  Staging : record
    count  : 0..DEST_CAP;
    query  : QueryId;
    sums   : array [KeyId] of RowCount;
    queued : boolean;
  end;

  Pending : record
    headerOnly : boolean;
    dest       : DestId;
    eoq        : boolean;
  end;

  Message : record
    count : 0..DEST_CAP;
    query : QueryId;
    sums  : array [KeyId] of RowCount;
    eoq   : boolean;
  end;

var
  -- ingress and ring
  window        : array [0..WINDOW-1] of WindowItem;
  windowCount   : 0..WINDOW;
  genQuery      : QueryCount;
  rows          : RowCount;
  flushes       : 0..FLUSHES;
  flushPending  : boolean;
  totals        : array [QueryId] of array [KeyId] of RowCount;

  slices        : array [SliceId] of Slice;
  streams       : array [SliceId] of Stream;

  -- packer
  staging       : array [DestId] of Staging;
  pending       : array [0..DESTS] of Pending;
  pendingCount  : 0..DESTS+1;
  closing       : boolean;
  closingLeft   : 0..DESTS+1;
  closingFlush  : boolean;

  -- egress and transport engine
  held          : 0..CREDITS;
  limitOpen     : boolean;
  pauses        : 0..PAUSES;
  network       : array [0..CREDITS-1] of Message;
  networkCount  : 0..CREDITS;
  pool          : 0..CREDITS;
  received      : array [KeyId] of RowCount;
  rxQuery       : QueryCount;

-- =============================================================================
-- Fixed maps
-- =============================================================================

function SliceOf(key: KeyId): SliceId;
begin
  if key = 1 then return 1; end;
  return 0;
end;

function DestOf(key: KeyId): DestId;
begin
  if key = 2 then return 1; end;
  return 0;
end;

function AddressedTo(item: Item; s: SliceId): boolean;
begin
  if item.kind = ROW then
    return SliceOf(item.key) = s;
  end;
  return true;
end;

-- =============================================================================
-- Start
-- =============================================================================

procedure Reset();
begin
  undefine window;
  undefine slices;
  undefine streams;
  undefine staging;
  undefine pending;
  undefine network;
  undefine totals;

  windowCount := 0;
  genQuery := 0;
  rows := 0;
  flushes := 0;
  flushPending := false;
  for q: QueryId do
    for k: KeyId do
      totals[q][k] := 0;
    end;
  end;

  for s: SliceId do
    slices[s].queueCount := 0;
    for k: KeyId do
      slices[s].cache[k].valid := false;
    end;
    slices[s].walking := false;
    slices[s].evictCount := 0;
    slices[s].evictCredits := EVICT_CREDITS;
    streams[s].laneCredits := IQ_DEPTH;
    streams[s].laneReturns := 0;
    streams[s].bufferCount := 0;
    streams[s].evictReturns := 0;
    streams[s].done := false;
  end;

  for d: DestId do
    staging[d].count := 0;
    staging[d].queued := false;
  end;
  pendingCount := 0;
  closing := false;
  undefine closingLeft;
  undefine closingFlush;

  held := 0;
  limitOpen := true;
  pauses := 0;
  networkCount := 0;
  pool := CREDITS;
  for k: KeyId do
    received[k] := 0;
  end;
  rxQuery := 0;
end;

startstate "reset"
begin
  Reset();
end;

-- =============================================================================
-- Query engine and ring: rows, end of query, flush request
-- =============================================================================

procedure Offer(item: Item);
begin
  window[windowCount].item := item;
  for s: SliceId do
    window[windowCount].taken[s] := !AddressedTo(item, s);
  end;
  windowCount := windowCount + 1;
end;

ruleset k : KeyId do
  rule "row"
    genQuery < QUERIES & rows < ROWS & windowCount < WINDOW
  ==>
  var item : Item;
  begin
    undefine item;
    item.kind := ROW;
    item.key := k;
    item.query := genQuery;
    Offer(item);
    rows := rows + 1;
    totals[genQuery][k] := totals[genQuery][k] + 1;
  end;
end;

rule "end of query"
  genQuery < QUERIES & windowCount < WINDOW
==>
var item : Item;
begin
  undefine item;
  item.kind := EOQ;
  Offer(item);
  genQuery := genQuery + 1;
end;

-- Writing FLUSH while a flush is pending has no effect, so at most one is
-- outstanding.
rule "ring flush"
  genQuery < QUERIES & flushes < FLUSHES & !flushPending & windowCount < WINDOW
==>
var item : Item;
begin
  undefine item;
  item.kind := FLUSH;
  Offer(item);
  flushes := flushes + 1;
  flushPending := true;
end;

-- =============================================================================
-- Dispatch under lane credits
-- =============================================================================

ruleset s : SliceId do
  rule "dispatch"
    streams[s].laneCredits > 0 &
    exists i: 0..WINDOW-1 do i < windowCount & !window[i].taken[s] end
  ==>
  var
    index : 0..WINDOW-1;
    found : boolean;
    done  : boolean;
  begin
    found := false;
    for i := 0 to WINDOW - 1 do
      if !found & i < windowCount then
        if !window[i].taken[s] then
          found := true;
          index := i;
        end;
      end;
    end;

    assert slices[s].queueCount < IQ_DEPTH "lane arrived at a full input queue";
    slices[s].queue[slices[s].queueCount] := window[index].item;
    slices[s].queueCount := slices[s].queueCount + 1;
    streams[s].laneCredits := streams[s].laneCredits - 1;
    window[index].taken[s] := true;

    done := true;
    for t: SliceId do
      done := done & window[index].taken[t];
    end;
    if done then
      for i := 0 to WINDOW - 2 do
        if i >= index & i + 1 < windowCount then
          window[i] := window[i + 1];
        end;
      end;
      windowCount := windowCount - 1;
      undefine window[windowCount];
    end;
  end;

  rule "lane credit"
    streams[s].laneReturns > 0
  ==>
  begin
    assert streams[s].laneCredits < IQ_DEPTH "lane credit the ingress did not expect";
    streams[s].laneCredits := streams[s].laneCredits + 1;
    streams[s].laneReturns := streams[s].laneReturns - 1;
  end;
end;

-- =============================================================================
-- Slices
-- =============================================================================

procedure PopQueue(s: SliceId);
begin
  for i := 0 to IQ_DEPTH - 2 do
    slices[s].queue[i] := slices[s].queue[i + 1];
  end;
  slices[s].queueCount := slices[s].queueCount - 1;
  undefine slices[s].queue[slices[s].queueCount];
  streams[s].laneReturns := streams[s].laneReturns + 1;
end;

procedure PushEviction(s: SliceId; beat: Beat);
begin
  assert slices[s].evictCount < EQ_DEPTH "eviction queue overflow";
  slices[s].evictions[slices[s].evictCount] := beat;
  slices[s].evictCount := slices[s].evictCount + 1;
end;

procedure EvictLine(s: SliceId; k: KeyId);
var beat : Beat;
begin
  undefine beat;
  beat.kind := ENTRY;
  beat.entry.key := k;
  beat.entry.count := slices[s].cache[k].count;
  beat.entry.query := slices[s].cache[k].query;
  PushEviction(s, beat);
  undefine slices[s].cache[k];
  slices[s].cache[k].valid := false;
end;

-- Issue needs room for a victim and a sealed entry.
ruleset s : SliceId; victim : boolean; seal : boolean do
  rule "issue row"
    !slices[s].walking & slices[s].queueCount > 0 &
    slices[s].queue[0].kind = ROW & slices[s].evictCount = 0
  ==>
  var
    key   : KeyId;
    query : QueryId;
    other : boolean;
    spare : KeyId;
  begin
    key := slices[s].queue[0].key;
    query := slices[s].queue[0].query;

    other := false;
    for k: KeyId do
      if k != key & slices[s].cache[k].valid then
        other := true;
        spare := k;
      end;
    end;

    if victim & other & !slices[s].cache[key].valid then
      EvictLine(s, spare);
    end;

    if slices[s].cache[key].valid then
      assert slices[s].cache[key].query = query "row of one query summed into an entry of another";
      slices[s].cache[key].count := slices[s].cache[key].count + 1;
    else
      slices[s].cache[key].valid := true;
      slices[s].cache[key].count := 1;
      slices[s].cache[key].query := query;
    end;

    if seal then
      EvictLine(s, key);
    end;
    PopQueue(s);
  end;
end;

ruleset s : SliceId do
  rule "issue marker"
    !slices[s].walking & slices[s].queueCount > 0 & slices[s].queue[0].kind != ROW
  ==>
  begin
    slices[s].walking := true;
    slices[s].walkFlush := slices[s].queue[0].kind = FLUSH;
    PopQueue(s);
  end;

  rule "walk"
    slices[s].walking & slices[s].evictCount < EQ_DEPTH
  ==>
  var
    found : boolean;
    beat  : Beat;
  begin
    found := false;
    for k: KeyId do
      if !found & slices[s].cache[k].valid then
        found := true;
        EvictLine(s, k);
      end;
    end;
    if !found then
      undefine beat;
      beat.kind := DONE;
      beat.flush := slices[s].walkFlush;
      PushEviction(s, beat);
      slices[s].walking := false;
      undefine slices[s].walkFlush;
    end;
  end;

  rule "send eviction"
    slices[s].evictCount > 0 & slices[s].evictCredits > 0
  ==>
  begin
    assert streams[s].bufferCount < EVICT_CREDITS "eviction beat arrived at a full buffer";
    streams[s].buffer[streams[s].bufferCount] := slices[s].evictions[0];
    streams[s].bufferCount := streams[s].bufferCount + 1;
    for i := 0 to EQ_DEPTH - 2 do
      slices[s].evictions[i] := slices[s].evictions[i + 1];
    end;
    slices[s].evictCount := slices[s].evictCount - 1;
    undefine slices[s].evictions[slices[s].evictCount];
    slices[s].evictCredits := slices[s].evictCredits - 1;
  end;

  rule "eviction credit"
    streams[s].evictReturns > 0
  ==>
  begin
    assert slices[s].evictCredits < EVICT_CREDITS "eviction credit the slice did not expect";
    slices[s].evictCredits := slices[s].evictCredits + 1;
    streams[s].evictReturns := streams[s].evictReturns - 1;
  end;
end;

-- =============================================================================
-- Packer
-- =============================================================================

procedure PopBuffer(s: SliceId);
begin
  for i := 0 to EVICT_CREDITS - 1 do
    if i + 1 < streams[s].bufferCount then
      streams[s].buffer[i] := streams[s].buffer[i + 1];
    end;
  end;
  streams[s].bufferCount := streams[s].bufferCount - 1;
  undefine streams[s].buffer[streams[s].bufferCount];
  streams[s].evictReturns := streams[s].evictReturns + 1;
end;

procedure Queue(d: DestId; headerOnly: boolean; eoq: boolean);
begin
  assert pendingCount <= DESTS "message queue overflow";
  pending[pendingCount].headerOnly := headerOnly;
  pending[pendingCount].dest := d;
  pending[pendingCount].eoq := eoq;
  pendingCount := pendingCount + 1;
  if !headerOnly then
    staging[d].queued := true;
  end;
end;

procedure Resume();
begin
  for s: SliceId do
    streams[s].done := false;
    undefine streams[s].doneFlush;
  end;
  if closingFlush then
    flushPending := false;
  end;
  closing := false;
  undefine closingLeft;
  undefine closingFlush;
end;

-- Every stream has given its flush-done: queue the destinations not queued
-- yet in ascending order, and close the query on the last of them.
procedure Close(flush: boolean);
var fresh : boolean;
begin
  fresh := false;
  for d: DestId do
    if staging[d].count > 0 & !staging[d].queued then
      Queue(d, false, false);
      fresh := true;
    end;
  end;
  if !flush then
    if fresh then
      pending[pendingCount - 1].eoq := true;
    else
      Queue(0, true, true);
    end;
  end;
  closing := true;
  closingFlush := flush;
  closingLeft := pendingCount;
  if pendingCount = 0 then
    Resume();
  end;
end;

ruleset s : SliceId do
  rule "stage entry"
    !(STOP_AFTER_DONE & streams[s].done) & streams[s].bufferCount > 0 &
    streams[s].buffer[0].kind = ENTRY &
    !staging[DestOf(streams[s].buffer[0].entry.key)].queued
  ==>
  var
    d     : DestId;
    entry : Entry;
  begin
    entry := streams[s].buffer[0].entry;
    d := DestOf(entry.key);
    assert staging[d].count < DEST_CAP "entry staged into a full destination";
    if staging[d].count = 0 then
      staging[d].query := entry.query;
      for k: KeyId do
        staging[d].sums[k] := 0;
      end;
    end;
    assert staging[d].query = entry.query "entries of two queries staged for one message";
    staging[d].sums[entry.key] := staging[d].sums[entry.key] + entry.count;
    staging[d].count := staging[d].count + 1;
    PopBuffer(s);
    if staging[d].count = DEST_CAP then
      Queue(d, false, false);
    end;
  end;

  rule "take flush-done"
    !streams[s].done & streams[s].bufferCount > 0 & streams[s].buffer[0].kind = DONE
  ==>
  var
    flush : boolean;
    all   : boolean;
  begin
    flush := streams[s].buffer[0].flush;
    streams[s].done := true;
    streams[s].doneFlush := flush;
    PopBuffer(s);

    all := true;
    for t: SliceId do
      if streams[t].done then
        assert streams[t].doneFlush = flush "flush-done markers of different types met";
      else
        all := false;
      end;
    end;
    if all then
      Close(flush);
    end;
  end;
end;

-- =============================================================================
-- Egress and transport engine
-- =============================================================================

rule "start message"
  pendingCount > 0 & held > 0 & limitOpen
==>
var message : Message;
begin
  undefine message;
  message.eoq := pending[0].eoq;
  if pending[0].headerOnly then
    message.count := 0;
  else
    message.count := staging[pending[0].dest].count;
    message.query := staging[pending[0].dest].query;
    message.sums := staging[pending[0].dest].sums;
    undefine staging[pending[0].dest];
    staging[pending[0].dest].count := 0;
    staging[pending[0].dest].queued := false;
  end;
  held := held - 1;

  for i := 0 to DESTS - 1 do
    pending[i] := pending[i + 1];
  end;
  pendingCount := pendingCount - 1;
  undefine pending[pendingCount];

  assert networkCount < CREDITS "more messages in flight than credits";
  network[networkCount] := message;
  networkCount := networkCount + 1;

  if closing then
    closingLeft := closingLeft - 1;
    if closingLeft = 0 then
      Resume();
    end;
  end;
end;

rule "receive message"
  networkCount > 0
==>
var message : Message;
begin
  message := network[0];
  for i := 0 to CREDITS - 1 do
    if i + 1 < networkCount then
      network[i] := network[i + 1];
    end;
  end;
  networkCount := networkCount - 1;
  undefine network[networkCount];

  assert message.count > 0 | message.eoq "empty message without end of query";
  if message.count > 0 then
    assert rxQuery < QUERIES "entry after the last query";
    assert message.query = rxQuery "entry of another query in this message";
    for k: KeyId do
      received[k] := received[k] + message.sums[k];
    end;
  end;

  if message.eoq then
    assert rxQuery < genQuery "query closed before its end-of-query marker";
    for k: KeyId do
      assert received[k] = totals[rxQuery][k] "sums and counts of the query differ from its rows";
      received[k] := 0;
    end;
    rxQuery := rxQuery + 1;
  end;
  pool := pool + 1;
end;

rule "grant credits"
  pool > 0
==>
begin
  held := held + pool;
  pool := 0;
end;

rule "pause egress"
  limitOpen & pauses < PAUSES
==>
begin
  limitOpen := false;
  pauses := pauses + 1;
end;

rule "resume egress"
  !limitOpen
==>
begin
  limitOpen := true;
end;

-- =============================================================================
-- Completion
-- =============================================================================

function Quiet(): boolean;
begin
  if windowCount > 0 | pendingCount > 0 | networkCount > 0 | closing then
    return false;
  end;
  for s: SliceId do
    if slices[s].queueCount > 0 | slices[s].walking | slices[s].evictCount > 0 |
       streams[s].bufferCount > 0 | streams[s].done then
      return false;
    end;
  end;
  return true;
end;

rule "finish"
  genQuery = QUERIES & rxQuery = QUERIES & Quiet() & !flushPending
==>
begin
  for s: SliceId do
    for k: KeyId do
      assert !slices[s].cache[k].valid "entry left in a cache after the last query";
    end;
  end;
  for d: DestId do
    assert staging[d].count = 0 "entry left in staging after the last query";
  end;
  Reset();
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "lane credits are conserved"
  forall s: SliceId do
    streams[s].laneCredits + streams[s].laneReturns + slices[s].queueCount = IQ_DEPTH
  end;

invariant "eviction credits are conserved"
  forall s: SliceId do
    slices[s].evictCredits + streams[s].bufferCount + streams[s].evictReturns = EVICT_CREDITS
  end;

invariant "message credits are conserved"
  held + networkCount + pool = CREDITS;

invariant "staged entries are of the query being received"
  forall d: DestId do
    staging[d].count > 0 -> staging[d].query >= rxQuery
  end;

cover "entry of the next query waits behind a flush-done"
  exists s: SliceId do
    streams[s].done & streams[s].bufferCount > 0 & streams[s].buffer[0].kind = ENTRY
  end;

cover "slice issues the next query while the other has not flushed"
  exists s: SliceId do
    exists t: SliceId do
      streams[s].done & !streams[t].done & slices[s].queueCount > 0 & slices[s].queue[0].kind = ROW
    end
  end;

cover "full destination queued before its flush"
  ROWS < 2 | exists d: DestId do staging[d].count = DEST_CAP & !closing end;

cover "header-only message"
  pendingCount > 0 & pending[0].headerOnly;

cover "message of a ring flush"
  FLUSHES = 0 | (closing & closingFlush & pendingCount > 0);

cover "egress paused with a message waiting"
  PAUSES = 0 | (!limitOpen & pendingCount > 0);
