-- Lookup and descriptor pipeline

const
  CONN_COUNT: 3;
  WAY_COUNT: 2;
  COUNT_MODULUS: 2;
  REPLAY_DEPTH: 4;
  MAX_BEATS: 3;

type
  ConnId: scalarset(CONN_COUNT);
  WayId: scalarset(WAY_COUNT);
  Count: 0..COUNT_MODULUS-1;
  Beats: 2..MAX_BEATS;

  -- A descriptor is abstracted to its owner and the number of updates merged into it
  Descriptor: record
    owner: ConnId;
    count: Count;
  end;

  Segment: record
    valid: boolean;
    conn: ConnId;
    seq: Count;
    beats: Beats;
    wait: 0..MAX_BEATS-2;
    tags: array[WayId] of ConnId;
    hit: boolean;
    victim_found: boolean;
    way: WayId;
    data: Descriptor;
  end;

  -- cycles after the first beat is registered: decision at 6, merge at 7, or later while a longer segment waits for its last beat
  Stage: enum {ARRIVAL, T_READ, COMPARE, DESC_READ, DESC_DATA, DESC_REG, DECISION, MERGE};

  Written: record
    valid: boolean;
    way: WayId;
    data: Descriptor;
  end;

  MissPhase: enum {MISS_IDLE, MISS_SPILL, MISS_FILL};

  Miss: record
    phase: MissPhase;
    way: WayId;
    victim_valid: boolean;
    victim: ConnId;
    conn: ConnId;
  end;

  Line: array[0..REPLAY_DEPTH-1] of Segment;

var
  -- tag lookup tables
  tag: array[WayId] of ConnId;
  valid: array[WayId] of boolean;
  lru: WayId;

  -- descriptor macro and its write-back register
  desc: array[WayId] of Descriptor;
  write_back: Written;

  -- pipeline registers, one segment at most in each, and beats still to come on the arrival
  stage: array[Stage] of Segment;
  beats_left: 0..MAX_BEATS-1;

  -- miss in progress and lookups waiting to be repeated
  miss: Miss;
  replay: Line;
  replay_count: 0..REPLAY_DEPTH;

  -- host copies and ghost counts of each connection
  host: array[ConnId] of Count;
  arrived: array[ConnId] of Count;
  merged: array[ConnId] of Count;

-- Helpers

procedure ClearSegment(var s: Segment);
begin
  undefine s;
  s.valid := false;
end;

function Next(n: Count): Count;
begin
  return (n + 1) % COUNT_MODULUS;
end;

function Resident(c: ConnId): boolean;
begin
  for w: WayId do
    if valid[w] & tag[w] = c then
      return true;
    end;
  end;
  return false;
end;

-- A way is busy while it is a victim or being filled, and while a segment of its connection is in the descriptor pipeline
function Busy(w: WayId): boolean;
begin
  if miss.phase != MISS_IDLE & miss.way = w then
    return true;
  end;
  for s: Stage do
    if s != ARRIVAL & s != T_READ & s != COMPARE & stage[s].valid then
      if stage[s].hit & stage[s].way = w then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Put a cancelled lookup in line to be repeated, keeping arrival order
procedure Cancel(var line: Line; var n: 0..REPLAY_DEPTH; s: Segment);
var r: Segment;
begin
  assert n < REPLAY_DEPTH "replay queue overflow";
  undefine r;
  r.valid := true;
  r.conn := s.conn;
  r.seq := s.seq;
  r.beats := s.beats;
  line[n] := r;
  n := n + 1;
end;

-- Cancelled lookups go ahead of those already waiting, which are younger
procedure Requeue(var line: Line; var n: 0..REPLAY_DEPTH);
begin
  for i: 0..REPLAY_DEPTH-1 do
    if i < replay_count then
      Cancel(line, n, replay[i]);
    end;
  end;
  replay := line;
  replay_count := n;
end;

function PopReplay(): Segment;
var s: Segment;
begin
  s := replay[0];
  for i: 0..REPLAY_DEPTH-1 do
    if i + 1 < replay_count then
      replay[i] := replay[i+1];
    end;
  end;
  replay_count := replay_count - 1;
  undefine replay[replay_count];
  return s;
end;

function ArrivalOpen(): boolean;
begin
  return miss.phase = MISS_IDLE & replay_count = 0 & beats_left = 0;
end;

function ReplayDue(): boolean;
begin
  return miss.phase = MISS_IDLE & replay_count > 0 & beats_left = 0;
end;

procedure DrainWriteBack();
begin
  desc[write_back.way] := write_back.data;
  undefine write_back;
  write_back.valid := false;
end;

-- One clock cycle, with the first beat of a new or repeated segment if start is set

procedure Clock(start: boolean; first: Segment; fill_done: boolean);
var
  next: array[Stage] of Segment;
  s: Segment;
  port_busy: boolean;
  held: Written;
  result: Written;
  source: Descriptor;
  cancelled: boolean;
  line: Line;
  line_count: 0..REPLAY_DEPTH;
begin
  for st: Stage do
    ClearSegment(next[st]);
  end;
  held := write_back;
  undefine result;
  result.valid := false;
  port_busy := false;
  cancelled := false;
  undefine line;
  line_count := 0;

  -- merge at the last beat
  if stage[MERGE].valid then
    s := stage[MERGE];
    assert s.data.owner = s.conn "update lands in another connection's entry";
    assert s.data.count = s.seq "update lost or out of order";
    merged[s.conn] := Next(s.seq);
    result.valid := true;
    result.way := s.way;
    result.data.owner := s.conn;
    result.data.count := Next(s.seq);
  end;

  -- the decision waits for the last beat of a longer segment
  if stage[DECISION].valid then
    s := stage[DECISION];
    if s.wait > 0 then
      s.wait := s.wait - 1;
      next[DECISION] := s;
    else
      next[MERGE] := s;
    end;
  end;

  if stage[DESC_REG].valid then
    assert !next[DECISION].valid "decision stage taken";
    next[DECISION] := stage[DESC_REG];
  end;

  if stage[DESC_DATA].valid then
    next[DESC_REG] := stage[DESC_DATA];
  end;

  -- descriptor read of a hit, taken from the write-back register when it holds the entry
  if stage[DESC_READ].valid then
    s := stage[DESC_READ];
    if s.hit then
      port_busy := true;
      if held.valid & held.way = s.way then
        s.data := held.data;
      else
        s.data := desc[s.way];
      end;
      s.wait := s.beats - 2;
      for w: WayId do
        if w != s.way then
          lru := w;
        end;
      end;
      next[DESC_DATA] := s;
    else
      -- a miss cancels itself and every younger lookup, which are repeated after the tag write
      cancelled := true;
      Cancel(line, line_count, s);
      for st: Stage do
        if (st = ARRIVAL | st = T_READ | st = COMPARE) & stage[st].valid then
          Cancel(line, line_count, stage[st]);
        end;
      end;
      -- with every way busy the lookups are repeated without starting a miss
      if s.victim_found then
        miss.way := s.way;
        miss.conn := s.conn;
        miss.victim_valid := valid[s.way];
        if valid[s.way] then
          miss.victim := tag[s.way];
          miss.phase := MISS_SPILL;
        else
          miss.phase := MISS_FILL;
        end;
        valid[s.way] := false;
      end;
    end;
  end;

  -- compare, busy mask and victim choice: a free way first, then the LRU way, then any way that is not busy
  if stage[COMPARE].valid & !cancelled then
    s := stage[COMPARE];
    s.hit := false;
    for w: WayId do
      if valid[w] & !isundefined(s.tags[w]) then
        if s.tags[w] = s.conn then
          s.hit := true;
          s.way := w;
        end;
      end;
    end;
    if !s.hit then
      s.victim_found := false;
      for w: WayId do
        if !s.victim_found & !valid[w] & !Busy(w) then
          s.victim_found := true;
          s.way := w;
        end;
      end;
      if !s.victim_found & !Busy(lru) then
        s.victim_found := true;
        s.way := lru;
      end;
      for w: WayId do
        if !s.victim_found & !Busy(w) then
          s.victim_found := true;
          s.way := w;
        end;
      end;
    end;
    next[DESC_READ] := s;
  end;

  -- tag read
  if stage[T_READ].valid & !cancelled then
    s := stage[T_READ];
    s.tags := tag;
    next[COMPARE] := s;
  end;

  if stage[ARRIVAL].valid & !cancelled then
    next[T_READ] := stage[ARRIVAL];
  end;

  -- first beat
  if start & cancelled then
    Cancel(line, line_count, first);
  elsif start then
    next[ARRIVAL] := first;
  end;
  if start then
    beats_left := first.beats - 1;
  elsif beats_left > 0 then
    beats_left := beats_left - 1;
  end;
  if cancelled then
    Requeue(line, line_count);
  end;

  -- forward the merged descriptor to every later segment of the entry that has already read it
  if result.valid then
    for st: Stage do
      if (st = DESC_DATA | st = DESC_REG | st = DECISION | st = MERGE) & next[st].valid then
        if next[st].way = result.way then
          next[st].data := result.data;
        end;
      end;
    end;
  end;

  -- the write-back register drains into the macro in a free cycle and takes the merge result
  if held.valid & !port_busy then
    port_busy := true;
    DrainWriteBack();
  end;
  if result.valid then
    assert !write_back.valid "write-back register overrun";
    write_back := result;
  end;

  -- spill read of the victim's descriptor from the cycle the miss is registered, then the fill write with the tag write
  if miss.phase = MISS_SPILL & !port_busy then
    port_busy := true;
    if held.valid & held.way = miss.way then
      source := held.data;
    else
      source := desc[miss.way];
    end;
    assert source.owner = miss.victim "spill reads another connection's entry";
    assert source.count = merged[miss.victim] "spill misses an update";
    host[miss.victim] := source.count;
    miss.phase := MISS_FILL;
  elsif miss.phase = MISS_FILL & fill_done & !port_busy then
    port_busy := true;
    assert host[miss.conn] = merged[miss.conn] "fill is not the last descriptor written";
    desc[miss.way].owner := miss.conn;
    desc[miss.way].count := host[miss.conn];
    tag[miss.way] := miss.conn;
    valid[miss.way] := true;
    for w: WayId do
      if w != miss.way then
        lru := w;
      end;
    end;
    undefine miss;
    miss.phase := MISS_IDLE;
  end;

  stage := next;
end;

startstate
begin
  undefine tag;
  for w: WayId do
    valid[w] := false;
    desc[w].count := 0;
    undefine desc[w].owner;
  end;
  undefine lru;
  for w: WayId do
    lru := w;
  end;
  undefine write_back;
  write_back.valid := false;
  for st: Stage do
    ClearSegment(stage[st]);
  end;
  beats_left := 0;
  undefine miss;
  miss.phase := MISS_IDLE;
  undefine replay;
  replay_count := 0;
  for c: ConnId do
    host[c] := 0;
    arrived[c] := 0;
    merged[c] := 0;
  end;
end;

-- The fill may take any number of cycles, and repeated lookups go first

ruleset fill_done: boolean do
  rule "cycle without a first beat"
    (fill_done -> miss.phase = MISS_FILL) & !ReplayDue()
  ==>
  var none: Segment;
  begin
    ClearSegment(none);
    Clock(false, none, fill_done);
  end;

  rule "cycle with a repeated lookup"
    (fill_done -> miss.phase = MISS_FILL) & ReplayDue()
  ==>
  var s: Segment;
  begin
    s := PopReplay();
    Clock(true, s, fill_done);
  end;

  ruleset c: ConnId; beats: Beats do
    rule "cycle with a first beat"
      (fill_done -> miss.phase = MISS_FILL) & ArrivalOpen()
    ==>
    var s: Segment;
    begin
      undefine s;
      s.valid := true;
      s.conn := c;
      s.seq := arrived[c];
      s.beats := beats;
      arrived[c] := Next(arrived[c]);
      Clock(true, s, fill_done);
    end;
  end;
end;

-- A back hold (skid buffer full, no free page, drain command queue full) stops the whole delay line.
-- Only the write-back register moves then, so a later read finds the entry in the macro instead.
rule "cycle with the delay line held"
  write_back.valid
==>
begin
  DrainWriteBack();
end;

-- Checks

invariant "a connection is resident in at most one way"
  forall w1: WayId do forall w2: WayId do
    (w1 != w2 & valid[w1] & valid[w2]) -> tag[w1] != tag[w2]
  end end;

invariant "a resident connection owns its entry"
  forall w: WayId do
    valid[w] -> (desc[w].owner = tag[w]
                 | (write_back.valid & write_back.way = w & write_back.data.owner = tag[w]))
  end;

invariant "a connection being filled is not resident"
  miss.phase != MISS_IDLE -> !Resident(miss.conn);

liveness "every miss ends" miss.phase = MISS_IDLE & replay_count = 0;

cover "merge forwarded to the next segment of the entry"
  stage[MERGE].valid & stage[DESC_REG].valid & stage[DESC_REG].way = stage[MERGE].way;
cover "merge forwarded to a three-beat segment that merges three cycles later"
  stage[MERGE].valid & stage[DESC_REG].valid & stage[DESC_REG].way = stage[MERGE].way
  & stage[DESC_REG].beats = 3;
cover "read bypasses the write-back register"
  stage[DESC_READ].valid & stage[DESC_READ].hit & write_back.valid & write_back.way = stage[DESC_READ].way;
cover "every way busy at a miss" stage[DESC_READ].valid & !stage[DESC_READ].hit & !stage[DESC_READ].victim_found;
cover "miss cancels a younger lookup" miss.phase != MISS_IDLE & replay_count > 1;
cover "segment of the victim waits to be repeated"
  miss.phase != MISS_IDLE & miss.victim_valid
  & exists i: 0..REPLAY_DEPTH-1 do i < replay_count & replay[i].conn = miss.victim end;
