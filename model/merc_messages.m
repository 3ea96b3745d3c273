-- Dunagiri-MERC message model: host, top, one slice and its channel at two lines

const
  LINES: 2;
  READS: 2;
  WRITES: 2;
  FLUSHES: 2;
  SNOOPS: 2;
  ORDINALS: 4;
  REQUESTS: 4;
  RD_ENTRIES: 2;
  WR_ENTRIES: 2;
  ENTRIES: 4;
  BUFFER_LINES: 2;
  TOP_QUEUE: 1;
  CHANNEL_QUEUE: 1;
  RESET_EVENT: 0;
  BIST_EVENT: 1;

  -- fault injected on purpose to see a check fail: 0 none, 1 BIRsp needs a read credit,
  -- 2 a line is freed with its write-back pending, 3 no channel flush handshake after reset,
  -- 4 BIST start closes RwD and BIRsp at once, 5 writes take a bit on an outstanding snoop,
  -- 6 BIRsp overtakes an earlier RwD in the top, 7 a snoop row does not gain later writes
  FAULT: 0;

type
  Addr: scalarset(LINES);
  Ordinal: 0..ORDINALS;
  WriteId: 1..ORDINALS;
  ByteId: 0..1;
  Mask: 1..3;
  Line: array [ByteId] of Ordinal;
  ReadId: 1..READS;
  FlushId: 1..FLUSHES;
  SnoopId: 1..SNOOPS;
  EntryId: 0..ENTRIES-1;
  BufferId: 0..BUFFER_LINES-1;
  TopSlot: 0..TOP_QUEUE-1;
  TopCount: 0..TOP_QUEUE;
  ChannelSlot: 0..CHANNEL_QUEUE-1;
  ChannelCount: 0..CHANNEL_QUEUE;
  RequestId: 0..ORDINALS;

  HostState: enum { H_IDLE, H_QUEUED, H_SLICE, H_DONE, H_LOST };
  SnoopState: enum { S_IDLE, S_POSTED, S_HOST, S_WRITEBACK, S_BIRSP, S_FORWARDED, S_DONE, S_LOST };
  Kind: enum { K_READ, K_FLUSH, K_SNOOP, K_WRITE };
  EntryState: enum { E_ROW, E_LINE, E_DIRTY, E_WAIT_WB, E_CPL };
  FillState: enum { F_NONE, F_CMD, F_ISSUED };
  HandshakeState: enum { FH_DONE, FH_REQ };

  HostRequest: record
    state: HostState;
    addr: Addr;
    low: Ordinal;
  end;

  HostWrite: record
    addr: Addr;
    mask: Mask;
    merged: boolean;
    ndr: boolean;
  end;

  Snoop: record
    state: SnoopState;
    addr: Addr;
    flush: boolean;
    writeback: Ordinal;
    low: Ordinal;
    birsp_after: Ordinal;
  end;

  TopRequest: record
    kind: Kind;
    id: RequestId;
  end;

  Entry: record
    valid: boolean;
    kind: Kind;
    addr: Addr;
    id: RequestId;
    row: array [EntryId] of boolean;
    state: EntryState;
    buffer: BufferId;
    birsp: boolean;
    flush: boolean;
  end;

  BufferLine: record
    valid: boolean;
    addr: Addr;
    bytes_valid: array [ByteId] of boolean;
    data: Line;
    dirty: boolean;
    fill: FillState;
    wb_pending: boolean;
    wb_addr: Addr;
    wb_data: Line;
  end;

  ReadReturn: record
    addr: Addr;
    data: Line;
  end;

var
  -- host and the checker's record of every request
  reads: array [ReadId] of HostRequest;
  flushes: array [FlushId] of HostRequest;
  writes: array [WriteId] of HostWrite;
  snoops: array [SnoopId] of Snoop;
  host_writes_left: 0..WRITES;
  requests_left: 0..REQUESTS;
  accepted_writes: Ordinal;
  epoch: Ordinal;
  base: array [Addr] of Line;

  -- top
  req_queue: array [TopSlot] of TopRequest;
  req_count: TopCount;
  rwd_queue: array [TopSlot] of WriteId;
  rwd_count: TopCount;
  rwd_sent: Ordinal;
  credit_rd: 0..RD_ENTRIES;
  credit_wr: 0..WR_ENTRIES;
  bist_request: boolean;
  bist_running: boolean;
  reset_used: boolean;

  -- slice
  entries: array [EntryId] of Entry;
  buffers: array [BufferId] of BufferLine;
  fill_queue: array [BufferId] of BufferId;
  fill_count: 0..BUFFER_LINES;
  handshake: HandshakeState;

  -- channel controller
  return_queue: array [ChannelSlot] of ReadReturn;
  return_count: ChannelCount;
  memory: array [Addr] of Line;

-- checker

function MaskHas(m: Mask; b: ByteId): boolean;
begin
  if b = 0 then
    return m = 1 | m = 3;
  else
    return m >= 2;
  end;
end;

-- The line after the writes to a with ordinals epoch+1 .. t, applied in order.
function LineAfter(a: Addr; t: Ordinal): Line;
var
  l: Line;
begin
  l := base[a];
  for w: WriteId do
    if w > epoch & w <= t & w <= accepted_writes then
      if writes[w].addr = a then
        for b: ByteId do
          if MaskHas(writes[w].mask, b) then
            l[b] := w;
          end;
        end;
      end;
    end;
  end;
  return l;
end;

-- True when l is the line after some prefix of its writes that holds every write up to low.
function IsPrefix(l: Line; a: Addr; low: Ordinal): boolean;
begin
  for t: Ordinal do
    if t >= low & t >= epoch & t <= accepted_writes then
      if LineAfter(a, t) = l then
        return true;
      end;
    end;
  end;
  return false;
end;

function LastNdr(a: Addr): Ordinal;
var
  last: Ordinal;
begin
  last := 0;
  for w: WriteId do
    if w > epoch & w <= accepted_writes then
      if writes[w].addr = a & writes[w].ndr then
        last := w;
      end;
    end;
  end;
  return last;
end;

function ChannelHolds(a: Addr; low: Ordinal): boolean;
var
  l: Line;
begin
  l := memory[a];
  return IsPrefix(l, a, low);
end;

-- top

function TrackerEmpty(): boolean;
begin
  for s: SnoopId do
    if snoops[s].state != S_IDLE & snoops[s].state != S_DONE & snoops[s].state != S_LOST then
      return false;
    end;
  end;
  return true;
end;

function ReqOpen(): boolean;
begin
  return handshake = FH_DONE & !bist_request;
end;

-- On a BIST start RwD and BIRsp stay open until the snoop tracker is empty, so that the host can finish
-- every snoop; closing them at once leaves the drain waiting for a BIRsp that can't arrive.
function RwdOpen(): boolean;
begin
  if handshake != FH_DONE then
    return false;
  end;
  if bist_request then
    return FAULT != 4 & !TrackerEmpty();
  end;
  return true;
end;

-- slice

function LaneFirst(k: Kind): EntryId;
begin
  if k = K_WRITE then
    return RD_ENTRIES;
  else
    return 0;
  end;
end;

function LaneLast(k: Kind): EntryId;
begin
  if k = K_WRITE then
    return ENTRIES - 1;
  else
    return RD_ENTRIES - 1;
  end;
end;

function RowClear(e: EntryId): boolean;
begin
  for f: EntryId do
    if entries[e].row[f] then
      return false;
    end;
  end;
  return true;
end;

function Refers(b: BufferId): boolean;
begin
  for e: EntryId do
    if entries[e].valid then
      if (entries[e].state = E_LINE | entries[e].state = E_DIRTY | entries[e].state = E_WAIT_WB)
         & entries[e].buffer = b then
        return true;
      end;
    end;
  end;
  return false;
end;

function Whole(b: BufferId): boolean;
begin
  return buffers[b].bytes_valid[0] & buffers[b].bytes_valid[1];
end;

-- A line is freed only when it is clean, no entry refers to it, and no fill or write-back is in flight.
function Freeable(b: BufferId): boolean;
begin
  return buffers[b].valid & !buffers[b].dirty & buffers[b].fill = F_NONE
         & (!buffers[b].wb_pending | FAULT = 2) & !Refers(b);
end;

function Lookup(a: Addr): 0..BUFFER_LINES;
begin
  for b: BufferId do
    if buffers[b].valid then
      if buffers[b].addr = a then
        return b;
      end;
    end;
  end;
  return BUFFER_LINES;
end;

function Victim(): 0..BUFFER_LINES;
begin
  for b: BufferId do
    if !buffers[b].valid & !buffers[b].wb_pending then
      return b;
    end;
  end;
  for b: BufferId do
    if Freeable(b) then
      return b;
    end;
  end;
  return BUFFER_LINES;
end;

function CanGetLine(a: Addr): boolean;
begin
  return Lookup(a) < BUFFER_LINES | Victim() < BUFFER_LINES;
end;

procedure ClearEntry(e: EntryId);
begin
  undefine entries[e];
  entries[e].valid := false;
end;

procedure ClearBuffer(b: BufferId);
begin
  undefine buffers[b];
  buffers[b].valid := false;
  buffers[b].wb_pending := false;
end;

-- The first write to a newly allocated line writes the whole byte-valid word.
function GetLine(a: Addr): BufferId;
var
  b: 0..BUFFER_LINES;
begin
  b := Lookup(a);
  if b = BUFFER_LINES then
    b := Victim();
    assert b < BUFFER_LINES "no buffer line to allocate";
    buffers[b].valid := true;
    buffers[b].addr := a;
    for i: ByteId do
      buffers[b].bytes_valid[i] := false;
      buffers[b].data[i] := 0;
    end;
    buffers[b].dirty := false;
    buffers[b].fill := F_NONE;
    if !buffers[b].wb_pending then
      undefine buffers[b].wb_addr;
      undefine buffers[b].wb_data;
    end;
  end;
  return b;
end;

procedure NeedFill(b: BufferId);
begin
  if !Whole(b) & buffers[b].fill = F_NONE then
    buffers[b].fill := F_CMD;
  end;
end;

procedure ReturnCredit(e: EntryId);
begin
  if entries[e].kind = K_WRITE then
    credit_wr := credit_wr + 1;
  else
    credit_rd := credit_rd + 1;
  end;
end;

procedure SnoopDone(e: EntryId);
var
  s: SnoopId;
  w: Ordinal;
  low: Ordinal;
begin
  s := entries[e].id;
  assert snoops[s].state = S_FORWARDED "snoop done without its BIRsp";
  w := snoops[s].writeback;
  if w != 0 then
    assert writes[w].merged "snoop done before the host's write-back was merged";
  end;
  if snoops[s].flush then
    low := snoops[s].low;
    if w > low then
      low := w;
    end;
    assert ChannelHolds(snoops[s].addr, low) "snoop with flush done before the line reached the channel";
  end;
  snoops[s].state := S_DONE;
  ReturnCredit(e);
  ClearEntry(e);
end;

-- Flush or snoop flush: wait for a write-back taken after this point when the line is dirty, or for the
-- write-back already taken when it is still queued for the command port.
procedure StartFlush(e: EntryId);
var
  b: 0..BUFFER_LINES;
begin
  b := Lookup(entries[e].addr);
  if b < BUFFER_LINES & buffers[b].dirty then
    entries[e].state := E_DIRTY;
    entries[e].buffer := b;
  elsif b < BUFFER_LINES & buffers[b].wb_pending then
    entries[e].state := E_WAIT_WB;
    entries[e].buffer := b;
  elsif entries[e].kind = K_SNOOP then
    SnoopDone(e);
  else
    entries[e].state := E_CPL;
  end;
end;

procedure Arrive(k: Kind; a: Addr; id: RequestId; flush: boolean);
var
  n: 0..ENTRIES;
begin
  n := ENTRIES;
  for e: EntryId do
    if n = ENTRIES & e >= LaneFirst(k) & e <= LaneLast(k) & !entries[e].valid then
      n := e;
    end;
  end;
  assert n < ENTRIES "request arrived with no free entry in its lane";
  entries[n].valid := true;
  entries[n].kind := k;
  entries[n].addr := a;
  entries[n].id := id;
  entries[n].state := E_ROW;
  entries[n].birsp := false;
  entries[n].flush := flush;
  undefine entries[n].buffer;
  for f: EntryId do
    entries[n].row[f] := false;
    if f != n & entries[f].valid then
      if entries[f].addr = a then
        if entries[f].kind = K_WRITE & entries[f].state = E_ROW then
          entries[n].row[f] := true;
        end;
        if entries[f].kind = K_SNOOP & k = K_WRITE then
          if FAULT = 5 then
            entries[n].row[f] := true;
          elsif FAULT != 7 then
            entries[f].row[n] := true;
          end;
        end;
      end;
    end;
  end;
end;

-- channel

-- The controller keeps commands in order and a read behind an earlier write of its line, so executing
-- each command when it is accepted gives the same data, and only the read beats stay in flight.
procedure Command(w: boolean; a: Addr; l: Line);
begin
  assert handshake = FH_DONE "channel command before the flush handshake finished";
  if w then
    memory[a] := l;
  else
    return_queue[return_count].addr := a;
    return_queue[return_count].data := memory[a];
    return_count := return_count + 1;
  end;
end;

procedure PopReturn();
begin
  for i: ChannelSlot do
    if i + 1 < return_count then
      return_queue[i] := return_queue[i + 1];
    end;
  end;
  return_count := return_count - 1;
  undefine return_queue[return_count];
end;

function CountLane(k: Kind): 0..ENTRIES;
var
  n: 0..ENTRIES;
begin
  n := 0;
  for e: EntryId do
    if e >= LaneFirst(k) & e <= LaneLast(k) & entries[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function Quiet(): boolean;
begin
  if req_count != 0 | rwd_count != 0 | return_count != 0 then
    return false;
  end;
  for e: EntryId do
    if entries[e].valid then
      return false;
    end;
  end;
  for b: BufferId do
    if buffers[b].valid then
      if buffers[b].dirty | buffers[b].fill != F_NONE then
        return false;
      end;
    end;
    if buffers[b].wb_pending then
      return false;
    end;
  end;
  for r: ReadId do
    if reads[r].state = H_QUEUED | reads[r].state = H_SLICE then
      return false;
    end;
  end;
  for f: FlushId do
    if flushes[f].state = H_QUEUED | flushes[f].state = H_SLICE then
      return false;
    end;
  end;
  return TrackerEmpty() & handshake = FH_DONE;
end;

function HostFinished(): boolean;
begin
  if bist_running then
    return true;
  end;
  return requests_left = 0 | (host_writes_left = 0 & reads[READS].state != H_IDLE
         & flushes[FLUSHES].state != H_IDLE & snoops[SNOOPS].state != S_IDLE);
end;

startstate
begin
  for r: ReadId do
    undefine reads[r];
    reads[r].state := H_IDLE;
  end;
  for f: FlushId do
    undefine flushes[f];
    flushes[f].state := H_IDLE;
  end;
  undefine writes;
  for s: SnoopId do
    undefine snoops[s];
    snoops[s].state := S_IDLE;
  end;
  host_writes_left := WRITES;
  requests_left := REQUESTS;
  accepted_writes := 0;
  epoch := 0;
  for a: Addr do
    for b: ByteId do
      base[a][b] := 0;
      memory[a][b] := 0;
    end;
  end;
  undefine req_queue;
  req_count := 0;
  undefine rwd_queue;
  rwd_count := 0;
  rwd_sent := 0;
  credit_rd := RD_ENTRIES;
  credit_wr := WR_ENTRIES;
  bist_request := false;
  bist_running := false;
  reset_used := false;
  for e: EntryId do
    ClearEntry(e);
  end;
  for b: BufferId do
    ClearBuffer(b);
  end;
  undefine fill_queue;
  fill_count := 0;
  handshake := FH_DONE;
  undefine return_queue;
  return_count := 0;
end;

-- host requests, each kind issued in its own order

ruleset r: ReadId; a: Addr do
  rule "host MemRd"
    requests_left > 0 & reads[r].state = H_IDLE & (r = 1 | reads[r - 1].state != H_IDLE) & ReqOpen() & req_count < TOP_QUEUE
  ==>
  begin
    reads[r].state := H_QUEUED;
    requests_left := requests_left - 1;
    reads[r].addr := a;
    reads[r].low := LastNdr(a);
    req_queue[req_count].kind := K_READ;
    req_queue[req_count].id := r;
    req_count := req_count + 1;
  end;
end;

ruleset f: FlushId; a: Addr do
  rule "host MemFlush"
    requests_left > 0 & flushes[f].state = H_IDLE & (f = 1 | flushes[f - 1].state != H_IDLE) & ReqOpen() & req_count < TOP_QUEUE
  ==>
  begin
    flushes[f].state := H_QUEUED;
    requests_left := requests_left - 1;
    flushes[f].addr := a;
    flushes[f].low := LastNdr(a);
    req_queue[req_count].kind := K_FLUSH;
    req_queue[req_count].id := f;
    req_count := req_count + 1;
  end;
end;

procedure AcceptWrite(a: Addr; m: Mask);
begin
  accepted_writes := accepted_writes + 1;
  writes[accepted_writes].addr := a;
  writes[accepted_writes].mask := m;
  writes[accepted_writes].merged := false;
  writes[accepted_writes].ndr := false;
  rwd_queue[rwd_count] := accepted_writes;
  rwd_count := rwd_count + 1;
end;

-- Host writes are partial (byte 0) or full; a write of byte 1 alone adds states but no new order.
ruleset a: Addr; m: Mask do
  rule "host MemWr"
    m != 2 & requests_left > 0 & host_writes_left > 0 & accepted_writes < ORDINALS & RwdOpen() & rwd_count < TOP_QUEUE
  ==>
  begin
    host_writes_left := host_writes_left - 1;
    requests_left := requests_left - 1;
    AcceptWrite(a, m);
  end;
end;

ruleset s: SnoopId; a: Addr; fl: boolean do
  rule "software posts snoop"
    requests_left > 0 & snoops[s].state = S_IDLE & (s = 1 | snoops[s - 1].state != S_IDLE) & ReqOpen()
  ==>
  begin
    snoops[s].state := S_POSTED;
    requests_left := requests_left - 1;
    snoops[s].addr := a;
    snoops[s].flush := fl;
    snoops[s].writeback := 0;
    snoops[s].low := LastNdr(a);
  end;
end;

ruleset s: SnoopId do
  -- The host's write-back for a snoop is a full-line MemWr.
  rule "host write-back"
    snoops[s].state = S_HOST & accepted_writes < ORDINALS & RwdOpen() & rwd_count < TOP_QUEUE
  ==>
  begin
    AcceptWrite(snoops[s].addr, 3);
    snoops[s].writeback := accepted_writes;
    snoops[s].state := S_WRITEBACK;
  end;

  rule "host BIRsp"
    (snoops[s].state = S_HOST | snoops[s].state = S_WRITEBACK) & RwdOpen()
  ==>
  begin
    snoops[s].state := S_BIRSP;
    snoops[s].birsp_after := accepted_writes;
  end;
end;

-- top: steering with credits, snoop tracker, BIRsp behind earlier RwD

rule "top steers Req"
  req_count > 0 & credit_rd > 0
==>
var
  k: Kind;
  id: RequestId;
begin
  k := req_queue[0].kind;
  id := req_queue[0].id;
  for i: TopSlot do
    if i + 1 < req_count then
      req_queue[i] := req_queue[i + 1];
    end;
  end;
  req_count := req_count - 1;
  undefine req_queue[req_count];
  credit_rd := credit_rd - 1;
  if k = K_READ then
    reads[id].state := H_SLICE;
    Arrive(K_READ, reads[id].addr, id, false);
  else
    flushes[id].state := H_SLICE;
    Arrive(K_FLUSH, flushes[id].addr, id, false);
  end;
end;

rule "top steers RwD"
  rwd_count > 0 & credit_wr > 0
==>
var
  w: WriteId;
begin
  w := rwd_queue[0];
  for i: TopSlot do
    if i + 1 < rwd_count then
      rwd_queue[i] := rwd_queue[i + 1];
    end;
  end;
  rwd_count := rwd_count - 1;
  undefine rwd_queue[rwd_count];
  rwd_sent := w;
  credit_wr := credit_wr - 1;
  Arrive(K_WRITE, writes[w].addr, w, false);
end;

ruleset s: SnoopId do
  -- The tracker sends the snoop to the slice and then BISnp to the host, taken at once here.
  rule "tracker sends snoop"
    snoops[s].state = S_POSTED & (s = 1 | snoops[s - 1].state != S_POSTED) & credit_rd > 0
  ==>
  begin
    credit_rd := credit_rd - 1;
    snoops[s].state := S_HOST;
    Arrive(K_SNOOP, snoops[s].addr, s, snoops[s].flush);
  end;

  rule "top forwards BIRsp"
    snoops[s].state = S_BIRSP & (FAULT = 6 | rwd_sent >= snoops[s].birsp_after)
    & (FAULT != 1 | credit_rd > 0)
  ==>
  var
    n: 0..ENTRIES;
  begin
    snoops[s].state := S_FORWARDED;
    n := ENTRIES;
    for e: EntryId do
      if entries[e].valid then
        if entries[e].kind = K_SNOOP & entries[e].id = s then
          n := e;
        end;
      end;
    end;
    assert n < ENTRIES "BIRsp for a snoop the slice does not hold";
    assert !entries[n].birsp "second BIRsp for one snoop";
    entries[n].birsp := true;
  end;
end;

-- slice: issue when the row is clear

ruleset e: EntryId do
  rule "slice merges write"
    entries[e].valid & entries[e].kind = K_WRITE & entries[e].state = E_ROW & RowClear(e)
    & CanGetLine(entries[e].addr)
  ==>
  var
    b: BufferId;
    w: WriteId;
  begin
    w := entries[e].id;
    b := GetLine(entries[e].addr);
    for i: ByteId do
      if MaskHas(writes[w].mask, i) then
        buffers[b].data[i] := w;
        buffers[b].bytes_valid[i] := true;
      end;
    end;
    buffers[b].dirty := true;
    NeedFill(b);
    writes[w].merged := true;
    for f: EntryId do
      entries[f].row[e] := false;
    end;
    entries[e].state := E_CPL;
  end;

  rule "slice read takes line"
    entries[e].valid & entries[e].kind = K_READ & entries[e].state = E_ROW & RowClear(e)
    & CanGetLine(entries[e].addr)
  ==>
  var
    b: BufferId;
  begin
    b := GetLine(entries[e].addr);
    entries[e].buffer := b;
    entries[e].state := E_LINE;
    NeedFill(b);
  end;

  -- The top reserved a read-return line for the read, so rsp_ is never refused here. DRS order and timing
  -- only bound the writes a read may see from above, which the return at this point already meets.
  rule "slice returns read"
    entries[e].valid & entries[e].kind = K_READ & entries[e].state = E_LINE & Whole(entries[e].buffer)
  ==>
  var
    r: ReadId;
  begin
    r := entries[e].id;
    assert reads[r].state = H_SLICE "read return for a read not in the slice";
    assert IsPrefix(buffers[entries[e].buffer].data, reads[r].addr, reads[r].low)
      "DRS data is not a prefix of the line's writes";
    reads[r].state := H_DONE;
    ReturnCredit(e);
    ClearEntry(e);
  end;

  rule "slice starts flush"
    entries[e].valid & entries[e].kind = K_FLUSH & entries[e].state = E_ROW & RowClear(e)
  ==>
  begin
    StartFlush(e);
  end;

  rule "slice completes snoop"
    entries[e].valid & entries[e].kind = K_SNOOP & entries[e].state = E_ROW & RowClear(e) & entries[e].birsp
  ==>
  begin
    if entries[e].flush then
      StartFlush(e);
    else
      SnoopDone(e);
    end;
  end;

  -- NDR is taken as soon as the top takes the completion: the earliest NDR gives the strongest checks.
  rule "top takes completion"
    entries[e].valid & entries[e].state = E_CPL
  ==>
  var
    f: FlushId;
  begin
    if entries[e].kind = K_WRITE then
      assert writes[entries[e].id].merged "write NDR before its bytes are in the buffer";
      assert !writes[entries[e].id].ndr "second completion for one write";
      writes[entries[e].id].ndr := true;
    else
      f := entries[e].id;
      assert flushes[f].state = H_SLICE "completion for a flush not in the slice";
      assert ChannelHolds(flushes[f].addr, flushes[f].low) "flush NDR before the channel holds the writes it covers";
      flushes[f].state := H_DONE;
    end;
    ReturnCredit(e);
    ClearEntry(e);
  end;
end;

-- slice: buffer lines and the channel command port

ruleset b: BufferId do
  rule "slice takes write-back"
    buffers[b].valid & buffers[b].dirty & Whole(b) & !buffers[b].wb_pending
  ==>
  begin
    buffers[b].wb_pending := true;
    buffers[b].wb_addr := buffers[b].addr;
    buffers[b].wb_data := buffers[b].data;
    buffers[b].dirty := false;
    for e: EntryId do
      if entries[e].valid then
        if entries[e].state = E_DIRTY & entries[e].buffer = b then
          entries[e].state := E_WAIT_WB;
        end;
      end;
    end;
  end;

  rule "slice issues fill"
    buffers[b].valid & buffers[b].fill = F_CMD & return_count < CHANNEL_QUEUE
    & (handshake = FH_DONE | FAULT = 3)
  ==>
  begin
    Command(false, buffers[b].addr, buffers[b].data);
    buffers[b].fill := F_ISSUED;
    fill_queue[fill_count] := b;
    fill_count := fill_count + 1;
  end;

  -- Reads have priority over write-backs on the command port.
  rule "slice issues write-back"
    buffers[b].wb_pending & (handshake = FH_DONE | FAULT = 3)
    & forall c: BufferId do !(buffers[c].valid & buffers[c].fill = F_CMD) endforall
  ==>
  begin
    Command(true, buffers[b].wb_addr, buffers[b].wb_data);
    buffers[b].wb_pending := false;
    undefine buffers[b].wb_addr;
    undefine buffers[b].wb_data;
    for e: EntryId do
      if entries[e].valid then
        if entries[e].state = E_WAIT_WB & entries[e].buffer = b then
          if entries[e].kind = K_SNOOP then
            SnoopDone(e);
          else
            entries[e].state := E_CPL;
          end;
        end;
      end;
    end;
  end;
end;

-- Read beats can't be stopped: the slice takes them as they come.
rule "channel read beats"
  return_count > 0
==>
var
  b: BufferId;
begin
  if handshake = FH_REQ & FAULT != 3 then
    PopReturn();
  else
    assert fill_count > 0 "read beats with no fill outstanding";
    b := fill_queue[0];
    assert buffers[b].valid & buffers[b].fill = F_ISSUED & buffers[b].addr = return_queue[0].addr
      "read beats for the wrong line";
    for i: ByteId do
      if !buffers[b].bytes_valid[i] then
        buffers[b].data[i] := return_queue[0].data[i];
        buffers[b].bytes_valid[i] := true;
      end;
    end;
    buffers[b].fill := F_NONE;
    for i: BufferId do
      if i + 1 < fill_count then
        fill_queue[i] := fill_queue[i + 1];
      end;
    end;
    fill_count := fill_count - 1;
    undefine fill_queue[fill_count];
    PopReturn();
  end;
end;

-- host side answers

-- BIST start and drain

rule "BIST start"
  BIST_EVENT = 1 & !bist_request & handshake = FH_DONE
==>
begin
  bist_request := true;
end;

rule "BIST run begins"
  bist_request & !bist_running & Quiet() & credit_rd = RD_ENTRIES & credit_wr = WR_ENTRIES
==>
begin
  bist_running := true;
end;

-- core reset, once, at any point

rule "core reset"
  RESET_EVENT = 1 & !reset_used
==>
begin
  reset_used := true;
  for r: ReadId do
    if reads[r].state != H_IDLE & reads[r].state != H_DONE then
      undefine reads[r];
      reads[r].state := H_LOST;
    end;
  end;
  for f: FlushId do
    if flushes[f].state != H_IDLE & flushes[f].state != H_DONE then
      undefine flushes[f];
      flushes[f].state := H_LOST;
    end;
  end;
  for s: SnoopId do
    if snoops[s].state != S_IDLE & snoops[s].state != S_DONE then
      undefine snoops[s];
      snoops[s].state := S_LOST;
    end;
  end;
  undefine req_queue;
  req_count := 0;
  undefine rwd_queue;
  rwd_count := 0;
  rwd_sent := accepted_writes;
  credit_rd := RD_ENTRIES;
  credit_wr := WR_ENTRIES;
  bist_request := false;
  bist_running := false;
  for e: EntryId do
    ClearEntry(e);
  end;
  for b: BufferId do
    ClearBuffer(b);
  end;
  undefine fill_queue;
  fill_count := 0;
  if FAULT = 3 then
    for a: Addr do
      base[a] := memory[a];
    end;
    epoch := accepted_writes;
  else
    handshake := FH_REQ;
  end;
end;

-- The controller is not reset by the engine: on flush_req it drops the beats of pending reads and then
-- acknowledges. Writes were executed when their command was accepted.
rule "channel flush acknowledge"
  handshake = FH_REQ
==>
begin
  undefine return_queue;
  return_count := 0;
  for a: Addr do
    base[a] := memory[a];
  end;
  epoch := accepted_writes;
  handshake := FH_DONE;
end;

rule "finished"
  Quiet() & HostFinished()
==>
begin
end;

-- checks on every state

invariant "one buffer line per address"
  forall b: BufferId do forall c: BufferId do
    (b = c | !buffers[b].valid | !buffers[c].valid | buffers[b].addr != buffers[c].addr)
  endforall endforall;

invariant "channel holds a prefix of each line's writes"
  forall a: Addr do ChannelHolds(a, 0) endforall;

invariant "credits match entries"
  credit_rd + CountLane(K_READ) = RD_ENTRIES & credit_wr + CountLane(K_WRITE) = WR_ENTRIES;
