-- Dunagiri-MERC slice pipeline model, one rule per clock cycle

const
  ADDRS: 2;
  ENTRIES: 3;
  RD_ENTRIES: 2;
  BUFFER_LINES: 2;
  READS: 2;
  WRITES: 2;
  FLUSHES: 1;

  -- fault injected on purpose to see a check fail: 0 none, 1 a new row takes the bit of an entry that
  -- clears its column in the same cycle, 2 a retiring slot is reallocated in the same cycle,
  -- 3 two misses to one address in one cycle allocate two lines, 4 a column clears in the merge cycle
  FAULT: 0;

type
  Addr: 0..ADDRS-1;
  Ordinal: 0..WRITES;
  WriteId: 1..WRITES;
  ByteId: 0..1;
  Mask: 1..3;
  Line: array [ByteId] of Ordinal;
  EntryId: 0..ENTRIES-1;
  BufferId: 0..BUFFER_LINES-1;
  Kind: enum { K_READ, K_FLUSH, K_WRITE };
  EntryState: enum { E_ROW, E_LINE, E_DIRTY, E_WAIT_WB, E_CPL };
  LaneInput: 0..2*ADDRS;
  WriteInput: 0..2*ADDRS;

  Request: record
    valid: boolean;
    kind: Kind;
    addr: Addr;
    id: Ordinal;
    low: Ordinal;
  end;

  Entry: record
    valid: boolean;
    kind: Kind;
    addr: Addr;
    id: Ordinal;
    low: Ordinal;
    row: array [EntryId] of boolean;
    state: EntryState;
    buffer: BufferId;
  end;

  BufferLine: record
    valid: boolean;
    addr: Addr;
    bytes_valid: array [ByteId] of boolean;
    data: Line;
    dirty: boolean;
    fill: boolean;
    wb: boolean;
    wb_data: Line;
  end;

  Fill: record
    buffer: BufferId;
    data: Line;
  end;

var
  in_rd: Request;
  in_wr: Request;
  entries: array [EntryId] of Entry;
  buffers: array [BufferId] of BufferLine;
  fills: array [BufferId] of Fill;
  fill_count: 0..BUFFER_LINES;
  memory: array [Addr] of Line;
  write_addr: array [WriteId] of Addr;
  write_mask: array [WriteId] of Mask;
  write_cpl: array [WriteId] of boolean;
  arrived: Ordinal;
  reads_left: 0..READS;
  flushes_left: 0..FLUSHES;

function MaskHas(m: Mask; b: ByteId): boolean;
begin
  if b = 0 then
    return m = 1 | m = 3;
  else
    return m >= 2;
  end;
end;

function LineAfter(a: Addr; t: Ordinal): Line;
var
  l: Line;
begin
  for b: ByteId do
    l[b] := 0;
  end;
  for w: WriteId do
    if w <= t then
      if write_addr[w] = a then
        for b: ByteId do
          if MaskHas(write_mask[w], b) then
            l[b] := w;
          end;
        end;
      end;
    end;
  end;
  return l;
end;

function IsPrefix(l: Line; a: Addr; low: Ordinal): boolean;
begin
  for t: Ordinal do
    if t >= low & t <= arrived then
      if LineAfter(a, t) = l then
        return true;
      end;
    end;
  end;
  return false;
end;

function LastWrite(a: Addr; t: Ordinal): Ordinal;
var
  last: Ordinal;
begin
  last := 0;
  for w: WriteId do
    if w <= t then
      if write_addr[w] = a then
        last := w;
      end;
    end;
  end;
  return last;
end;

function Whole(b: BufferId): boolean;
begin
  return buffers[b].bytes_valid[0] & buffers[b].bytes_valid[1];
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

function Refers(b: BufferId): boolean;
begin
  for e: EntryId do
    if entries[e].valid then
      if entries[e].state != E_ROW & entries[e].state != E_CPL & entries[e].buffer = b then
        return true;
      end;
    end;
  end;
  return false;
end;

function Victim(): 0..BUFFER_LINES;
begin
  for b: BufferId do
    if !buffers[b].valid then
      return b;
    end;
  end;
  for b: BufferId do
    if !buffers[b].dirty & !buffers[b].fill & !buffers[b].wb & !Refers(b) then
      return b;
    end;
  end;
  return BUFFER_LINES;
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

-- The top sends a request only with a credit: entries held plus the request in the input register.
function LaneUsed(write: boolean): 0..ENTRIES+1;
var
  n: 0..ENTRIES+1;
begin
  n := 0;
  for e: EntryId do
    if entries[e].valid & (e >= RD_ENTRIES) = write then
      n := n + 1;
    end;
  end;
  if write & in_wr.valid | !write & in_rd.valid then
    n := n + 1;
  end;
  return n;
end;

function Idle(): boolean;
begin
  if in_rd.valid | in_wr.valid | fill_count > 0 then
    return false;
  end;
  for e: EntryId do
    if entries[e].valid then
      return false;
    end;
  end;
  for b: BufferId do
    if buffers[b].valid then
      if buffers[b].dirty | buffers[b].wb then
        return false;
      end;
    end;
  end;
  return true;
end;

startstate
begin
  undefine in_rd;
  in_rd.valid := false;
  undefine in_wr;
  in_wr.valid := false;
  for e: EntryId do
    undefine entries[e];
    entries[e].valid := false;
  end;
  for b: BufferId do
    undefine buffers[b];
    buffers[b].valid := false;
  end;
  undefine fills;
  fill_count := 0;
  for a: Addr do
    for b: ByteId do
      memory[a][b] := 0;
    end;
  end;
  undefine write_addr;
  undefine write_mask;
  for w: WriteId do
    write_cpl[w] := false;
  end;
  arrived := 0;
  reads_left := READS;
  flushes_left := FLUSHES;
end;

-- One clock cycle. Inputs: the read-lane request (0 none, 1..ADDRS read, ADDRS+1.. flush), the write-lane
-- request (0 none, 1..ADDRS partial write, ADDRS+1.. full write), rsp_ready, cpl_ready and a fill landing.
ruleset rd_in: LaneInput; wr_in: WriteInput; rsp_ready: boolean; cpl_ready: boolean; land: boolean do
rule "clock"
  (rd_in = 0 | (LaneUsed(false) < RD_ENTRIES & ((rd_in <= ADDRS & reads_left > 0) | (rd_in > ADDRS & flushes_left > 0))))
  & (wr_in = 0 | (LaneUsed(true) < ENTRIES - RD_ENTRIES & arrived < WRITES))
  & (!land | fill_count > 0)
==>
var
  old: array [EntryId] of Entry;
  old_buffers: array [BufferId] of BufferLine;
  clearing: array [EntryId] of boolean;
  retiring: array [EntryId] of boolean;
  merge: 0..ENTRIES;
  rsp: 0..ENTRIES;
  cpl: 0..ENTRIES;
  b: 0..BUFFER_LINES;
  c: 0..BUFFER_LINES;
  slot: 0..ENTRIES;
  taken: array [EntryId] of boolean;
  new_line: array [Addr] of 0..BUFFER_LINES;
  wb_read: boolean;
  fill_issued: boolean;
  wb_issued: boolean;
  w: WriteId;
  a: Addr;
begin
  old := entries;
  old_buffers := buffers;
  for e: EntryId do
    clearing[e] := false;
    retiring[e] := false;
    taken[e] := false;
  end;
  for x: Addr do
    new_line[x] := BUFFER_LINES;
  end;

  -- retire: one completion and one read return a cycle
  cpl := ENTRIES;
  rsp := ENTRIES;
  for e: EntryId do
    if old[e].valid then
      if cpl_ready & cpl = ENTRIES & old[e].state = E_CPL then
        cpl := e;
      end;
      if rsp_ready & rsp = ENTRIES & old[e].kind = K_READ & old[e].state = E_LINE then
        if Whole(old[e].buffer) then
          rsp := e;
        end;
      end;
    end;
  end;
  if cpl < ENTRIES then
    retiring[cpl] := true;
    if old[cpl].kind = K_WRITE then
      write_cpl[old[cpl].id] := true;
    else
      assert IsPrefix(memory[old[cpl].addr], old[cpl].addr, old[cpl].low)
        "flush completes before the channel holds the writes before it";
    end;
  end;

  -- The macro read of this cycle returns the word before this cycle's write, so the read return and the
  -- write-back read the old buffers.
  if rsp < ENTRIES then
    retiring[rsp] := true;
    assert IsPrefix(old_buffers[old[rsp].buffer].data, old[rsp].addr, old[rsp].low)
      "read returns a line that is not a prefix of its writes, or misses one it waited for";
  end;

  -- fill landing: channel beats can't wait, so a landing takes the buffer's write port
  if land then
    b := fills[0].buffer;
    assert buffers[b].valid & buffers[b].fill "fill lands on a line that has none outstanding";
    for i: ByteId do
      if !buffers[b].bytes_valid[i] then
        buffers[b].data[i] := fills[0].data[i];
        buffers[b].bytes_valid[i] := true;
      end;
    end;
    buffers[b].fill := false;
    for i: BufferId do
      if i + 1 < fill_count then
        fills[i] := fills[i + 1];
      end;
    end;
    fill_count := fill_count - 1;
    undefine fills[fill_count];
  end;

  -- issue: entries whose row was clear at the start of the cycle
  merge := ENTRIES;
  for e: EntryId do
    if old[e].valid & old[e].state = E_ROW & RowClear(e) then
      if old[e].kind = K_WRITE then
        if merge = ENTRIES & !land then
          b := Lookup(old[e].addr);
          if b = BUFFER_LINES then
            b := new_line[old[e].addr];
          end;
          if b = BUFFER_LINES then
            b := Victim();
            if b < BUFFER_LINES then
              new_line[old[e].addr] := b;
            end;
          end;
          if b < BUFFER_LINES then
            merge := e;
            if !buffers[b].valid | buffers[b].addr != old[e].addr then
              buffers[b].valid := true;
              buffers[b].addr := old[e].addr;
              buffers[b].bytes_valid[0] := false;
              buffers[b].bytes_valid[1] := false;
              buffers[b].data[0] := 0;
              buffers[b].data[1] := 0;
              buffers[b].dirty := false;
              buffers[b].fill := false;
              buffers[b].wb := false;
              undefine buffers[b].wb_data;
            end;
            w := old[e].id;
            for i: ByteId do
              if MaskHas(write_mask[w], i) then
                buffers[b].data[i] := w;
                buffers[b].bytes_valid[i] := true;
              end;
            end;
            buffers[b].dirty := true;
            clearing[e] := true;
            entries[e].state := E_CPL;
          end;
        end;
      elsif old[e].kind = K_READ then
        b := Lookup(old[e].addr);
        if b = BUFFER_LINES | FAULT = 3 then
          if FAULT != 3 then
            b := new_line[old[e].addr];
          end;
          if b = BUFFER_LINES | FAULT = 3 then
            b := Victim();
            if b < BUFFER_LINES then
              new_line[old[e].addr] := b;
              buffers[b].valid := true;
              buffers[b].addr := old[e].addr;
              buffers[b].bytes_valid[0] := false;
              buffers[b].bytes_valid[1] := false;
              buffers[b].data[0] := 0;
              buffers[b].data[1] := 0;
              buffers[b].dirty := false;
              buffers[b].fill := false;
              buffers[b].wb := false;
              undefine buffers[b].wb_data;
            end;
          end;
        end;
        if b < BUFFER_LINES then
          entries[e].state := E_LINE;
          entries[e].buffer := b;
        end;
      else
        b := Lookup(old[e].addr);
        if b < BUFFER_LINES & old_buffers[b].dirty then
          entries[e].state := E_DIRTY;
          entries[e].buffer := b;
        elsif b < BUFFER_LINES & old_buffers[b].wb then
          entries[e].state := E_WAIT_WB;
          entries[e].buffer := b;
        else
          entries[e].state := E_CPL;
        end;
      end;
    end;
  end;

  -- buffer read port: the read return first, then a write-back of a whole dirty line
  wb_read := false;
  for x: BufferId do
    if rsp = ENTRIES & !wb_read & old_buffers[x].valid & old_buffers[x].dirty & !old_buffers[x].wb then
      if old_buffers[x].bytes_valid[0] & old_buffers[x].bytes_valid[1] then
        wb_read := true;
        buffers[x].wb := true;
        buffers[x].wb_data := old_buffers[x].data;
        if !(merge < ENTRIES & buffers[x].addr = old[merge].addr) then
          buffers[x].dirty := false;
        end;
        for e: EntryId do
          if entries[e].valid then
            if entries[e].state = E_DIRTY & entries[e].buffer = x then
              entries[e].state := E_WAIT_WB;
            end;
          end;
        end;
      end;
    end;
  end;

  -- channel command port: one command a cycle, reads before write-backs
  fill_issued := false;
  for x: BufferId do
    if !fill_issued & old_buffers[x].valid & !old_buffers[x].fill & buffers[x].valid & buffers[x].addr = old_buffers[x].addr then
      if !(old_buffers[x].bytes_valid[0] & old_buffers[x].bytes_valid[1]) & (old_buffers[x].dirty | Refers(x)) then
        fill_issued := true;
        buffers[x].fill := true;
        fills[fill_count].buffer := x;
        fills[fill_count].data := memory[old_buffers[x].addr];
        fill_count := fill_count + 1;
      end;
    end;
  end;
  wb_issued := false;
  for x: BufferId do
    if !fill_issued & !wb_issued & old_buffers[x].valid & buffers[x].valid && old_buffers[x].wb & buffers[x].wb then
      wb_issued := true;
      memory[old_buffers[x].addr] := old_buffers[x].wb_data;
      buffers[x].wb := false;
      undefine buffers[x].wb_data;
      for e: EntryId do
        if entries[e].valid then
          if entries[e].state = E_WAIT_WB & entries[e].buffer = x then
            entries[e].state := E_CPL;
          end;
        end;
      end;
    end;
  end;

  -- matrix: clear the columns of entries that merged or retire, then free retiring slots
  for e: EntryId do
    if retiring[e] | (clearing[e] & FAULT != 4) then
      for f: EntryId do
        entries[f].row[e] := false;
      end;
    end;
  end;
  if FAULT = 4 then
    for e: EntryId do
      if old[e].valid & old[e].kind = K_WRITE & old[e].state = E_CPL then
        for f: EntryId do
          entries[f].row[e] := false;
        end;
      end;
    end;
  end;
  for e: EntryId do
    if retiring[e] then
      undefine entries[e];
      entries[e].valid := false;
    end;
  end;

  -- registration: compare and row write for last cycle's inputs; the write of a pair is ordered first
  for lane: 0..1 do
    if (lane = 0 & in_wr.valid) | (lane = 1 & in_rd.valid) then
      slot := ENTRIES;
      for e: EntryId do
        if slot = ENTRIES & !taken[e] & (!old[e].valid | (FAULT = 2 & retiring[e])) then
          if (lane = 0 & e >= RD_ENTRIES) | (lane = 1 & e < RD_ENTRIES) then
            slot := e;
          end;
        end;
      end;
      assert slot < ENTRIES "request registered with no free entry in its lane";
      taken[slot] := true;
      undefine entries[slot];
      entries[slot].valid := true;
      if lane = 0 then
        entries[slot].kind := K_WRITE;
        entries[slot].addr := in_wr.addr;
        entries[slot].id := in_wr.id;
        entries[slot].low := 0;
      else
        entries[slot].kind := in_rd.kind;
        entries[slot].addr := in_rd.addr;
        entries[slot].id := 0;
        entries[slot].low := in_rd.low;
      end;
      entries[slot].state := E_ROW;
      for f: EntryId do
        entries[slot].row[f] := false;
        if f != slot & old[f].valid then
          if old[f].addr = entries[slot].addr & old[f].kind = K_WRITE & old[f].state = E_ROW then
            if FAULT = 1 | !(retiring[f] | clearing[f]) then
              entries[slot].row[f] := true;
            end;
          end;
        end;
        if lane = 1 & taken[f] & f >= RD_ENTRIES & in_wr.valid then
          if in_wr.addr = entries[slot].addr then
            entries[slot].row[f] := true;
          end;
        end;
      end;
    end;
  end;

  -- the slice registers this cycle's inputs; a read must see every write to its line that arrived
  -- before it or with it
  undefine in_wr;
  in_wr.valid := false;
  undefine in_rd;
  in_rd.valid := false;
  if wr_in > 0 then
    arrived := arrived + 1;
    a := (wr_in - 1) % ADDRS;
    write_addr[arrived] := a;
    if wr_in > ADDRS then
      write_mask[arrived] := 3;
    else
      write_mask[arrived] := 1;
    end;
    in_wr.valid := true;
    in_wr.kind := K_WRITE;
    in_wr.addr := a;
    in_wr.id := arrived;
    in_wr.low := 0;
  end;
  if rd_in > 0 then
    a := (rd_in - 1) % ADDRS;
    in_rd.valid := true;
    in_rd.addr := a;
    in_rd.id := 0;
    in_rd.low := LastWrite(a, arrived);
    if rd_in <= ADDRS then
      in_rd.kind := K_READ;
      reads_left := reads_left - 1;
    else
      in_rd.kind := K_FLUSH;
      flushes_left := flushes_left - 1;
    end;
  end;
end;
end;

invariant "one buffer line per address"
  forall b: BufferId do forall c: BufferId do
    (b = c | !buffers[b].valid | !buffers[c].valid | buffers[b].addr != buffers[c].addr)
  endforall endforall;

invariant "no row bit on a free entry"
  forall e: EntryId do forall f: EntryId do
    (!entries[e].valid | !entries[e].row[f] | entries[f].valid)
  endforall endforall;

liveness "the slice drains"
  Idle();
