-- Spill and fill protocol

const
  CONN_COUNT: 3;
  WAY_COUNT: 2;
  RANGE_COUNT: 1;
  PAGE_COUNT: 2;
  PAGE_RESERVE: 1;
  CONTENT_COUNT: 2;
  SPILL_DEPTH: 1;
  FILL_DEPTH: 2;
  HOST_DEPTH: 1;
  DESC_TRIES: 3;

type
  ConnId: scalarset(CONN_COUNT);
  WayId: scalarset(WAY_COUNT);
  RangeId: 0..RANGE_COUNT-1;
  Content: scalarset(CONTENT_COUNT);
  SpillCount: 0..SPILL_DEPTH;
  FillCount: 0..FILL_DEPTH;
  HostCount: 0..HOST_DEPTH;

  -- A range holds one page, and its content stands for the bytes in it
  Range: record
    held: boolean;
    content: Content;
  end;

  Descriptor: record
    range: array[RangeId] of Range;
  end;

  HostPage: record
    valid: boolean;
    content: Content;
  end;

  -- The emptied descriptor is a DESC_WRITE whose tag sets it apart from the final one
  SpillKind: enum {EMPTIED_WRITE, PAGE_WRITE, RECORD_WRITE, DESC_WRITE, DESC_READ, RECORD_READ, PAGE_READ};
  FillKind: enum {WRITE_DONE, DESC_DATA, RECORD_DATA, PAGE_DATA};

  SpillMessage: record
    kind: SpillKind;
    conn: ConnId;
    range: RangeId;
    data: Descriptor;
    content: Content;
  end;

  FillMessage: record
    kind: FillKind;
    write: SpillKind;
    conn: ConnId;
    range: RangeId;
    okay: boolean;
    data: Descriptor;
    page: HostPage;
  end;

  HostWrite: record
    message: SpillMessage;
    beats_done: boolean;
    torn: boolean;
    forgotten: boolean;
  end;

  HostRead: record
    message: SpillMessage;
    dropped: boolean;
  end;

  Way: record
    valid: boolean;
    conn: ConnId;
    filling: boolean;
    desc: Descriptor;
  end;

  -- An answered write goes back to none, so that a finished step leaves no state behind
  PageWrite: enum {PW_NONE, PW_ONCHIP, PW_PUSHED};
  WriteState: enum {WS_NONE, WS_WAIT, WS_PUSHED};

  Holding: record
    valid: boolean;
    conn: ConnId;
    desc: Descriptor;
    emptied: WriteState;
    page: array[RangeId] of PageWrite;
    records: WriteState;
    desc_write: WriteState;
    tries: 0..DESC_TRIES;
  end;

  FillPhase: enum {FP_DESC_WAIT, FP_DESC_PUSHED, FP_RECORD_WAIT, FP_RECORD_PUSHED, FP_PAGES};
  PageRead: enum {PR_NONE, PR_HOST, PR_PUSHED, PR_BACK};

  Fill: record
    valid: boolean;
    conn: ConnId;
    way: WayId;
    phase: FillPhase;
    trusted: boolean;
    page: array[RangeId] of PageRead;
  end;

var
  -- core half
  way: array[WayId] of Way;
  hold: Holding;
  fill: Fill;
  pages_free: 0..PAGE_COUNT;

  -- crossing FIFOs, one entry per message
  spill_fifo: array[0..SPILL_DEPTH-1] of SpillMessage;
  spill_count: SpillCount;
  fill_fifo: array[0..FILL_DEPTH-1] of FillMessage;
  fill_count: FillCount;

  -- dma half and host fabric, writes (ID 0) and reads (ID 1) each in order
  host_write: array[0..HOST_DEPTH-1] of HostWrite;
  write_count: HostCount;
  host_read: array[0..HOST_DEPTH-1] of HostRead;
  read_count: HostCount;

  -- host memory
  host_desc: array[ConnId] of Descriptor;
  host_page: array[ConnId] of array[RangeId] of HostPage;
  host_records_torn: array[ConnId] of boolean;

  -- current state of each connection, unless the slice gave its host copy up
  latest: array[ConnId] of Descriptor;
  lost: array[ConnId] of boolean;

  -- error responses and a core reset are not combined in one trace, to bound the run
  core_resets_left: 0..1;
  dma_resets_left: 0..1;
  error_seen: boolean;

-- Helpers

procedure EmptyRange(var r: Range);
begin
  r.held := false;
  undefine r.content;
end;

function Emptied(d: Descriptor): Descriptor;
var e: Descriptor;
begin
  e := d;
  for r: RangeId do
    EmptyRange(e.range[r]);
  end;
  return e;
end;

function DescIn(): boolean;
begin
  return fill.valid & (fill.phase = FP_RECORD_WAIT | fill.phase = FP_RECORD_PUSHED | fill.phase = FP_PAGES);
end;

function OnChip(c: ConnId): boolean;
begin
  for w: WayId do
    if way[w].valid & way[w].conn = c & !way[w].filling then
      return true;
    end;
  end;
  return DescIn() & fill.conn = c;
end;

function InHold(c: ConnId): boolean;
begin
  return hold.valid & hold.conn = c;
end;

function Resident(c: ConnId): boolean;
begin
  for w: WayId do
    if way[w].valid & way[w].conn = c then
      return true;
    end;
  end;
  return false;
end;

-- Each transaction reserves its message in the fill FIFO when it is committed
function FillReserved(): 0..FILL_DEPTH+2*HOST_DEPTH;
var n: 0..FILL_DEPTH+2*HOST_DEPTH;
begin
  n := fill_count;
  for i: 0..HOST_DEPTH-1 do
    if i < write_count then
      if !host_write[i].forgotten then
        n := n + 1;
      end;
    end;
    if i < read_count then
      if !host_read[i].dropped then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function PagesHeld(): 0..PAGE_COUNT*4;
var n: 0..PAGE_COUNT*4;
begin
  n := 0;
  for w: WayId do
    for r: RangeId do
      if way[w].valid & !way[w].filling & way[w].desc.range[r].held then
        n := n + 1;
      end;
    end;
  end;
  for r: RangeId do
    if fill.valid & (fill.page[r] = PR_PUSHED | fill.page[r] = PR_BACK) then
      n := n + 1;
    end;
    if hold.valid & hold.page[r] = PW_ONCHIP then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure PushSpill(m: SpillMessage);
begin
  assert spill_count < SPILL_DEPTH "spill FIFO overflow";
  spill_fifo[spill_count] := m;
  spill_count := spill_count + 1;
end;

procedure PopSpill();
begin
  for i: 0..SPILL_DEPTH-1 do
    if i + 1 < spill_count then
      spill_fifo[i] := spill_fifo[i+1];
    end;
  end;
  spill_count := spill_count - 1;
  undefine spill_fifo[spill_count];
end;

procedure PushFill(m: FillMessage);
begin
  assert fill_count < FILL_DEPTH "fill FIFO overflow";
  fill_fifo[fill_count] := m;
  fill_count := fill_count + 1;
end;

procedure PopFill();
begin
  for i: 0..FILL_DEPTH-1 do
    if i + 1 < fill_count then
      fill_fifo[i] := fill_fifo[i+1];
    end;
  end;
  fill_count := fill_count - 1;
  undefine fill_fifo[fill_count];
end;

procedure PopWrite();
begin
  for i: 0..HOST_DEPTH-1 do
    if i + 1 < write_count then
      host_write[i] := host_write[i+1];
    end;
  end;
  write_count := write_count - 1;
  undefine host_write[write_count];
end;

procedure PopRead();
begin
  for i: 0..HOST_DEPTH-1 do
    if i + 1 < read_count then
      host_read[i] := host_read[i+1];
    end;
  end;
  read_count := read_count - 1;
  undefine host_read[read_count];
end;

procedure ClearFifos();
begin
  spill_count := 0;
  undefine spill_fifo;
  fill_count := 0;
  undefine fill_fifo;
end;

procedure ClearHold();
begin
  undefine hold;
  hold.valid := false;
end;

procedure ClearFill();
begin
  undefine fill;
  fill.valid := false;
end;

procedure ClearWay(w: WayId);
begin
  undefine way[w];
  way[w].valid := false;
end;

-- Record a connection's current state
procedure Track(c: ConnId; d: Descriptor);
begin
  if !lost[c] then
    latest[c] := d;
  end;
end;

procedure GiveUp(c: ConnId);
begin
  lost[c] := true;
  undefine latest[c];
end;

-- Take every range out of the spill and free the pages still on chip unwritten
procedure DropSpillRanges();
begin
  for r: RangeId do
    if hold.page[r] = PW_ONCHIP then
      pages_free := pages_free + 1;
    end;
    hold.page[r] := PW_NONE;
    EmptyRange(hold.desc.range[r]);
  end;
  hold.records := WS_NONE;
  Track(hold.conn, hold.desc);
end;

-- End a fill as a descriptor read error does: the tag is left invalid and its pages are freed
procedure AbandonFill();
begin
  for r: RangeId do
    if fill.page[r] = PR_PUSHED | fill.page[r] = PR_BACK then
      pages_free := pages_free + 1;
    end;
  end;
  ClearWay(fill.way);
  ClearFill();
end;

procedure FinishFillIfDone();
var busy: boolean;
begin
  if fill.phase = FP_PAGES then
    busy := false;
    for r: RangeId do
      if fill.page[r] = PR_HOST | fill.page[r] = PR_PUSHED then
        busy := true;
      end;
    end;
    if !busy then
      Track(fill.conn, way[fill.way].desc);
      way[fill.way].filling := false;
      ClearFill();
    end;
  end;
end;

procedure DiscardFillRange(r: RangeId);
begin
  EmptyRange(way[fill.way].desc.range[r]);
  fill.page[r] := PR_NONE;
end;

startstate
begin
  for w: WayId do
    ClearWay(w);
  end;
  ClearHold();
  ClearFill();
  pages_free := PAGE_COUNT;
  ClearFifos();
  write_count := 0;
  undefine host_write;
  read_count := 0;
  undefine host_read;
  for c: ConnId do
    for r: RangeId do
      EmptyRange(host_desc[c].range[r]);
      host_page[c][r].valid := false;
      undefine host_page[c][r].content;
    end;
    host_records_torn[c] := false;
    latest[c] := host_desc[c];
    lost[c] := false;
  end;
  core_resets_left := 1;
  dma_resets_left := 1;
  error_seen := false;
end;

-- Segments of resident connections, while the arrival is not stalled

ruleset w: WayId do
  ruleset r: RangeId do
    rule "segment in order drains range"
      way[w].valid & !way[w].filling & !fill.valid & way[w].desc.range[r].held
    ==>
    begin
      EmptyRange(way[w].desc.range[r]);
      pages_free := pages_free + 1;
      Track(way[w].conn, way[w].desc);
    end;

    ruleset v: Content do
      rule "segment out of order stored"
        way[w].valid & !way[w].filling & !fill.valid
        & !way[w].desc.range[r].held & pages_free > PAGE_RESERVE
      ==>
      begin
        way[w].desc.range[r].held := true;
        way[w].desc.range[r].content := v;
        pages_free := pages_free - 1;
        Track(way[w].conn, way[w].desc);
      end;
    end;
  end;
end;

-- Miss: the victim moves to the spill register, which must be free, and the way is filled

ruleset c: ConnId; w: WayId do
  rule "miss"
    !fill.valid & !Resident(c) & (!way[w].valid | !hold.valid)
  ==>
  begin
    if way[w].valid then
      hold.valid := true;
      hold.conn := way[w].conn;
      hold.desc := way[w].desc;
      hold.emptied := WS_NONE;
      hold.records := WS_NONE;
      for r: RangeId do
        if way[w].desc.range[r].held then
          hold.page[r] := PW_ONCHIP;
          hold.emptied := WS_WAIT;
          hold.records := WS_WAIT;
        else
          hold.page[r] := PW_NONE;
        end;
      end;
      hold.desc_write := WS_WAIT;
      hold.tries := 0;
    end;
    ClearWay(w);
    way[w].valid := true;
    way[w].conn := c;
    way[w].filling := true;
    fill.valid := true;
    fill.conn := c;
    fill.way := w;
    fill.phase := FP_DESC_WAIT;
    for r: RangeId do
      fill.page[r] := PR_NONE;
    end;
  end;
end;

-- Spill pushes in order: emptied descriptor, then after its response pages, page records and descriptor

rule "spill emptied descriptor write"
  hold.valid & hold.emptied = WS_WAIT & spill_count < SPILL_DEPTH
==>
var m: SpillMessage;
begin
  undefine m;
  m.kind := EMPTIED_WRITE;
  m.conn := hold.conn;
  m.data := Emptied(hold.desc);
  PushSpill(m);
  hold.emptied := WS_PUSHED;
  hold.tries := hold.tries + 1;
end;

ruleset r: RangeId do
  rule "spill page write"
    hold.valid & hold.emptied = WS_NONE & hold.page[r] = PW_ONCHIP & spill_count < SPILL_DEPTH
    & forall q: RangeId do q < r -> hold.page[q] != PW_ONCHIP end
  ==>
  var m: SpillMessage;
  begin
    undefine m;
    m.kind := PAGE_WRITE;
    m.conn := hold.conn;
    m.range := r;
    m.content := hold.desc.range[r].content;
    PushSpill(m);
    hold.page[r] := PW_PUSHED;
    pages_free := pages_free + 1;
  end;
end;

rule "spill record write"
  hold.valid & hold.emptied = WS_NONE & hold.records = WS_WAIT & spill_count < SPILL_DEPTH
  & forall q: RangeId do hold.page[q] != PW_ONCHIP end
==>
var m: SpillMessage;
begin
  undefine m;
  m.kind := RECORD_WRITE;
  m.conn := hold.conn;
  PushSpill(m);
  hold.records := WS_PUSHED;
end;

rule "spill descriptor write"
  hold.valid & hold.emptied = WS_NONE & hold.desc_write = WS_WAIT & spill_count < SPILL_DEPTH
  & (forall q: RangeId do hold.page[q] = PW_NONE end)
  & hold.records = WS_NONE
==>
var m: SpillMessage;
begin
  undefine m;
  m.kind := DESC_WRITE;
  m.conn := hold.conn;
  m.data := hold.desc;
  PushSpill(m);
  hold.desc_write := WS_PUSHED;
  hold.tries := hold.tries + 1;
end;

-- Fill pushes

rule "fill descriptor read"
  fill.valid & fill.phase = FP_DESC_WAIT & spill_count < SPILL_DEPTH & !InHold(fill.conn)
==>
var m: SpillMessage;
begin
  undefine m;
  m.kind := DESC_READ;
  m.conn := fill.conn;
  PushSpill(m);
  fill.phase := FP_DESC_PUSHED;
end;

rule "fill record read"
  fill.valid & fill.phase = FP_RECORD_WAIT & spill_count < SPILL_DEPTH
==>
var m: SpillMessage;
begin
  undefine m;
  m.kind := RECORD_READ;
  m.conn := fill.conn;
  PushSpill(m);
  fill.phase := FP_RECORD_PUSHED;
end;

ruleset r: RangeId do
  rule "fill page read"
    fill.valid & fill.phase = FP_PAGES & fill.page[r] = PR_HOST
    & pages_free > PAGE_RESERVE & spill_count < SPILL_DEPTH
    & forall q: RangeId do q < r -> fill.page[q] != PR_HOST end
  ==>
  var m: SpillMessage;
  begin
    undefine m;
    m.kind := PAGE_READ;
    m.conn := fill.conn;
    m.range := r;
    PushSpill(m);
    fill.page[r] := PR_PUSHED;
    pages_free := pages_free - 1;
  end;

  rule "fill range discarded for want of pages"
    fill.valid & fill.phase = FP_PAGES & fill.page[r] = PR_HOST
    & pages_free <= PAGE_RESERVE
    & forall q: RangeId do q < r -> fill.page[q] != PR_HOST end
  ==>
  begin
    DiscardFillRange(r);
    FinishFillIfDone();
  end;
end;

-- Core half takes one message from the fill FIFO

rule "core takes message"
  fill_count > 0
==>
var m: FillMessage;
    c: ConnId;
    found: boolean;
    d: Descriptor;
begin
  m := fill_fifo[0];
  PopFill();
  c := m.conn;

  switch m.kind
  case WRITE_DONE:
    assert hold.valid & hold.conn = c "WRITE_DONE without a spill";

    -- check that the oldest pushed write answers first
    found := false;
    if hold.emptied = WS_PUSHED then
      found := true;
      assert m.write = EMPTIED_WRITE "WRITE_DONE out of order";
    end;
    for r: RangeId do
      if !found & hold.page[r] = PW_PUSHED then
        found := true;
        assert m.write = PAGE_WRITE "WRITE_DONE out of order";
        assert m.range = r "WRITE_DONE out of order";
      end;
    end;
    if !found & hold.records = WS_PUSHED then
      found := true;
      assert m.write = RECORD_WRITE "WRITE_DONE out of order";
    end;
    if !found then
      assert hold.desc_write = WS_PUSHED & m.write = DESC_WRITE "unexpected WRITE_DONE";
    end;

    switch m.write
    case EMPTIED_WRITE:
      -- after the third error no page is written and the final descriptor goes out without ranges
      if m.okay then
        hold.emptied := WS_NONE;
        hold.tries := 0;
      elsif hold.tries < DESC_TRIES then
        hold.emptied := WS_WAIT;
      else
        hold.emptied := WS_NONE;
        hold.tries := 0;
        DropSpillRanges();
      end;
    case PAGE_WRITE:
      hold.page[m.range] := PW_NONE;
      if !m.okay then
        EmptyRange(hold.desc.range[m.range]);
        Track(c, hold.desc);
      end;
    case RECORD_WRITE:
      hold.records := WS_NONE;
      if !m.okay then
        for r: RangeId do
          EmptyRange(hold.desc.range[r]);
        end;
        Track(c, hold.desc);
      end;
    case DESC_WRITE:
      if m.okay then
        lost[c] := false;
        latest[c] := hold.desc;
        ClearHold();
      elsif hold.tries < DESC_TRIES then
        hold.desc_write := WS_WAIT;
      else
        GiveUp(c);
        ClearHold();
      end;
    end;

  case DESC_DATA:
    assert fill.valid & fill.conn = c & fill.phase = FP_DESC_PUSHED "unexpected DESC_DATA";
    if m.okay then
      fill.trusted := !lost[c];
      if fill.trusted then
        assert m.data = latest[c] "filled descriptor is not the last one written";
      end;
      d := m.data;
      way[fill.way].desc := d;
      found := false;
      for r: RangeId do
        if d.range[r].held then
          found := true;
        end;
      end;
      if found then
        fill.phase := FP_RECORD_WAIT;
      else
        way[fill.way].filling := false;
        ClearFill();
      end;
    else
      AbandonFill();
    end;

  case RECORD_DATA:
    assert fill.valid & fill.conn = c & fill.phase = FP_RECORD_PUSHED "unexpected RECORD_DATA";
    fill.phase := FP_PAGES;
    for r: RangeId do
      if way[fill.way].desc.range[r].held then
        if !m.okay then
          DiscardFillRange(r);
        else
          fill.page[r] := PR_HOST;
        end;
      end;
    end;
    FinishFillIfDone();

  -- every fill, trusted or not, must find the pages that its descriptor names
  case PAGE_DATA:
    assert fill.valid & fill.conn = c & fill.phase = FP_PAGES & fill.page[m.range] = PR_PUSHED "unexpected PAGE_DATA";
    for q: RangeId do
      if q < m.range then
        assert fill.page[q] != PR_PUSHED "PAGE_DATA out of order";
      end;
    end;
    if m.okay then
      assert m.page.valid "page read is not the page written";
      assert m.page.content = way[fill.way].desc.range[m.range].content "page read is not the page written";
      fill.page[m.range] := PR_BACK;
    else
      pages_free := pages_free + 1;
      DiscardFillRange(m.range);
    end;
    FinishFillIfDone();
  end;
end;

-- Dma half commits a transaction only when its whole message is in the FIFO and its answer has room

rule "dma issues write"
  spill_count > 0 & write_count < HOST_DEPTH & FillReserved() < FILL_DEPTH
  & (spill_fifo[0].kind = EMPTIED_WRITE | spill_fifo[0].kind = DESC_WRITE
     | spill_fifo[0].kind = PAGE_WRITE | spill_fifo[0].kind = RECORD_WRITE)
==>
var descriptor: boolean;
begin
  descriptor := spill_fifo[0].kind = EMPTIED_WRITE | spill_fifo[0].kind = DESC_WRITE;
  host_write[write_count].message := spill_fifo[0];
  host_write[write_count].beats_done := descriptor;
  host_write[write_count].torn := false;
  host_write[write_count].forgotten := false;
  write_count := write_count + 1;
  PopSpill();
end;

-- Page and record beats leave the FIFO after AW, so a core reset can cut them. A descriptor is held whole.
rule "dma sends write beats"
  exists i: 0..HOST_DEPTH-1 do i < write_count & !host_write[i].beats_done end
==>
var sent: boolean;
begin
  sent := false;
  for i: 0..HOST_DEPTH-1 do
    if !sent & i < write_count then
      if !host_write[i].beats_done then
        host_write[i].beats_done := true;
        sent := true;
      end;
    end;
  end;
end;

rule "dma issues read"
  spill_count > 0 & read_count < HOST_DEPTH & FillReserved() < FILL_DEPTH
  & (spill_fifo[0].kind = DESC_READ | spill_fifo[0].kind = RECORD_READ | spill_fifo[0].kind = PAGE_READ)
==>
begin
  host_read[read_count].message := spill_fifo[0];
  host_read[read_count].dropped := false;
  read_count := read_count + 1;
  PopSpill();
end;

-- Host completes the oldest write and the oldest read, and an error response writes nothing

function ErrorAllowed(): boolean;
begin
  return core_resets_left = 1;
end;

ruleset okay: boolean do
  rule "host write response"
    (okay | ErrorAllowed()) & write_count > 0 & host_write[0].beats_done
  ==>
  var h: HostWrite;
      m: FillMessage;
      c: ConnId;
  begin
    error_seen := error_seen | !okay;
    h := host_write[0];
    PopWrite();
    c := h.message.conn;
    if okay then
      switch h.message.kind
      case EMPTIED_WRITE, DESC_WRITE:
        host_desc[c] := h.message.data;
      case PAGE_WRITE:
        host_page[c][h.message.range].valid := !h.torn;
        if h.torn then
          undefine host_page[c][h.message.range].content;
        else
          host_page[c][h.message.range].content := h.message.content;
        end;
      case RECORD_WRITE:
        host_records_torn[c] := h.torn;
      end;
    end;

    -- the B response of a burst started before a core reset is consumed here
    if !h.forgotten then
      undefine m;
      m.kind := WRITE_DONE;
      m.write := h.message.kind;
      m.conn := c;
      if h.message.kind = PAGE_WRITE then
        m.range := h.message.range;
      end;
      m.okay := okay;
      PushFill(m);
    end;
  end;

  rule "host read response"
    (okay | ErrorAllowed()) & read_count > 0
  ==>
  var h: HostRead;
      m: FillMessage;
      c: ConnId;
  begin
    error_seen := error_seen | !okay;
    h := host_read[0];
    PopRead();
    c := h.message.conn;

    -- the data of a read issued before a core reset is consumed here
    if !h.dropped then
      undefine m;
      m.conn := c;
      m.okay := okay;
      switch h.message.kind
      case DESC_READ:
        m.kind := DESC_DATA;
        if okay then
          m.data := host_desc[c];
        end;
      case RECORD_READ:
        m.kind := RECORD_DATA;
      case PAGE_READ:
        m.kind := PAGE_DATA;
        m.range := h.message.range;
        if okay then
          m.page := host_page[c][h.message.range];
        end;
      end;
      PushFill(m);
    end;
  end;
end;

-- Core reset: the core and both FIFOs are cleared, host copies stay, started page bursts finish with WSTRB zero

rule "core reset"
  core_resets_left > 0 & !error_seen
==>
begin
  core_resets_left := 0;
  for c: ConnId do
    if OnChip(c) & !lost[c] then
      latest[c] := host_desc[c];
    end;
  end;
  if hold.valid then
    GiveUp(hold.conn);
  end;
  for w: WayId do
    ClearWay(w);
  end;
  ClearHold();
  ClearFill();
  pages_free := PAGE_COUNT;
  ClearFifos();
  for i: 0..HOST_DEPTH-1 do
    if i < write_count then
      if !host_write[i].beats_done then
        host_write[i].torn := true;
        host_write[i].beats_done := true;
      end;
      host_write[i].forgotten := true;
    end;
    if i < read_count then
      host_read[i].dropped := true;
    end;
  end;
end;

-- Dma reset: the host master, the host fabric and both FIFOs are cleared, and the bases keep their values

rule "dma reset"
  dma_resets_left > 0
==>
begin
  dma_resets_left := 0;
  write_count := 0;
  undefine host_write;
  read_count := 0;
  undefine host_read;
  ClearFifos();

  -- a fill whose descriptor read was not sent waits out the reset
  if fill.valid & fill.phase != FP_DESC_WAIT then
    AbandonFill();
  end;

  -- send an unanswered emptied write again with the ranges kept. After it, an unanswered page or record write loses every range.
  if hold.valid then
    if hold.emptied != WS_NONE then
      hold.emptied := WS_WAIT;
    elsif hold.records != WS_NONE
          | exists r: RangeId do hold.page[r] != PW_NONE end then
      DropSpillRanges();
    end;
    if hold.desc_write = WS_PUSHED then
      hold.desc_write := WS_WAIT;
    end;
    hold.tries := 0;
  end;
end;

-- Checks

invariant "a connection is resident in at most one way"
  forall w1: WayId do forall w2: WayId do
    (w1 != w2 & way[w1].valid & way[w2].valid) -> way[w1].conn != way[w2].conn
  end end;

invariant "current state in exactly one place"
  forall c: ConnId do
    !(OnChip(c) & InHold(c))
    & ((!OnChip(c) & !InHold(c) & !lost[c]) -> host_desc[c] = latest[c])
  end;

invariant "host descriptor names only pages held in host memory"
  forall c: ConnId do forall r: RangeId do
    host_desc[c].range[r].held ->
      (host_page[c][r].valid & !host_records_torn[c]
       & host_page[c][r].content = host_desc[c].range[r].content)
  end end;

invariant "pages conserved" pages_free + PagesHeld() = PAGE_COUNT;

liveness "every fill ends" !fill.valid;
liveness "every spill ends" !hold.valid;

cover "page write waits for the emptied descriptor's response"
  hold.valid & hold.emptied = WS_PUSHED & exists r: RangeId do hold.page[r] = PW_ONCHIP end;
cover "emptied descriptor tried three times" hold.valid & hold.emptied = WS_PUSHED & hold.tries = DESC_TRIES;
cover "descriptor write tried three times" hold.valid & hold.desc_write = WS_PUSHED & hold.tries = DESC_TRIES;
cover "emptied descriptor sent again after a dma reset"
  dma_resets_left = 0 & hold.valid & hold.emptied = WS_PUSHED;
cover "page write cut by a core reset"
  exists i: 0..HOST_DEPTH-1 do i < write_count & host_write[i].torn end;
cover "read committed while a write is open"
  write_count > 0 & !host_write[0].forgotten & read_count > 0 & !host_read[0].dropped;
cover "fill waits for the victim's descriptor write" fill.valid & fill.phase = FP_DESC_WAIT & InHold(fill.conn);
cover "fill discards a range for want of pages" fill.valid & fill.phase = FP_PAGES & pages_free <= PAGE_RESERVE & exists r: RangeId do fill.page[r] = PR_HOST end;
