-- SIZES

const
  QUEUE_DEPTH: 2;
  OWED_LIMIT: 3;            -- req_ready while owed issue cycles are at most this
  LATENCY_LIMIT: 8;         -- conflict-free read, every ready high
  EMPTY_LATENCY: 6;
  MAX_READS: 8;             -- req port, queue, I, S, T, output and skid

  REQ: 0;
  CPW: 1;
  TST: 2;
  NONE: 3;

  -- source offers
  IDLE: 0;
  PLAIN: 1;                 -- lane 0 on row 0, lane 1 on row 1
  CLASH: 2;                 -- both lanes on row 0

  STALE: 7;                 -- a version that no read may return

type
  source_t: 0..2;
  source_or_none_t: 0..3;
  lane_t: 0..1;
  bank_t: 0..1;             -- one row per bank, row r sits in bank r
  offer_t: 0..2;
  version_t: 0..7;          -- data of row 0, 0 is the newest write
  slot_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  rank_t: 0..MAX_READS-1;
  read_count_t: 0..MAX_READS;
  left_t: 0..LATENCY_LIMIT+1;
  owed_t: 0..16;

  tile_t: record
    write: boolean;
    clash: boolean;
    data: array [lane_t] of version_t;   -- writes
    expect: version_t;                   -- reads
    rank: rank_t;                        -- reads, place in return order
  end;

  port_t: record
    valid: boolean;
    tile: tile_t;
  end;

  -- bank register, replay register and SRAM input latch
  access_t: record
    valid: boolean;
    write: boolean;
    data: version_t;                     -- writes to bank 0
    lane: lane_t;
    rank: rank_t;
    expect: version_t;                   -- bank register only
  end;

  tag_t: record
    valid: boolean;
    lane: lane_t;
    rank: rank_t;
    expect: version_t;
  end;

  return_reg_t: record
    valid: boolean;
    rank: rank_t;
  end;

  -- cycles left for a read to meet its latency bound
  timing_t: record
    timed: boolean;
    exact: boolean;                      -- accepted into an empty block
    left: left_t;
  end;

  block_t: record
    port: array [source_t] of port_t;
    older: array [source_t] of array [source_t] of boolean;
    waiting: array [source_t] of boolean;  -- refused, valid held
    queue: array [slot_t] of tile_t;
    queue_count: queue_count_t;
    pending: array [lane_t] of boolean;
    bank_reg: array [bank_t] of access_t;
    replay: array [bank_t] of access_t;
    latch: array [bank_t] of access_t;
    tag: array [bank_t] of tag_t;
    sram: version_t;                       -- row 0, row 1 holds no data
    tile_filled: array [lane_t] of boolean;
    tile_rank: rank_t;
    output: return_reg_t;
    skid: return_reg_t;

    -- worked out from the registers after each edge
    ready: array [source_t] of boolean;
    stalled: boolean;
    granted: array [lane_t] of boolean;
    popped: boolean;
    moving: source_or_none_t;

    -- reference
    reads_out: read_count_t;
    timing: array [rank_t] of timing_t;
  end;

var
  smem: block_t;

-- REGISTER QUERIES

function row_of(clash: boolean; l: lane_t): bank_t;
begin
  return clash | l = 0 ? 0 : 1;
end;

function tile_complete(var b: block_t): boolean;
begin
  return b.tile_filled[0] & b.tile_filled[1];
end;

function owed(var b: block_t): owed_t;
var n: owed_t;
begin
  n := 0;
  for s: source_t do
    if b.port[s].valid then
      n := n + (b.port[s].tile.clash ? 2 : 1);
    end;
  end;
  if b.queue_count > 0 then
    n := n + (b.pending[0] & b.pending[1] & b.queue[0].clash ? 2 : 1);
  end;
  for i: slot_t do
    if i > 0 & i < b.queue_count then
      n := n + (b.queue[i].clash ? 2 : 1);
    end;
  end;
  return n;
end;

-- The stall, the grants and the readies depend on registers only, so they
-- are worked out once after each edge and kept beside the registers.
procedure derive(var b: block_t);
var oldest: boolean;
begin
  b.stalled := tile_complete(b) & b.skid.valid;

  -- collision flag, lane 0 first
  b.granted[0] := b.queue_count > 0 & !b.stalled & b.pending[0];
  b.granted[1] := b.queue_count > 0 & !b.stalled & b.pending[1]
                & !(b.pending[0] & b.queue[0].clash);
  b.popped := b.queue_count > 0 & !b.stalled
            & (b.granted[0] | !b.pending[0]) & (b.granted[1] | !b.pending[1]);

  b.moving := NONE;
  if b.queue_count < QUEUE_DEPTH then
    for s: source_t do
      oldest := b.port[s].valid;
      for x: source_t do
        if x != s & b.port[x].valid & !b.older[s][x] then
          oldest := false;
        end;
      end;
      if oldest then
        b.moving := s;
      end;
    end;
  end;

  for s: source_t do
    b.ready[s] := !b.port[s].valid | b.moving = s;
  end;
  if b.ready[REQ] then
    b.ready[REQ] := owed(b) <= OWED_LIMIT;
  end;
  b.ready[CPW] := b.ready[CPW] & !b.waiting[REQ];
  b.ready[TST] := b.ready[TST] & !b.waiting[REQ];
end;

function block_empty(var b: block_t): boolean;
begin
  return !b.port[REQ].valid & !b.port[CPW].valid & !b.port[TST].valid
       & b.queue_count = 0
       & !b.bank_reg[0].valid & !b.bank_reg[1].valid
       & !b.latch[0].valid & !b.latch[1].valid
       & !b.tag[0].valid & !b.tag[1].valid
       & !b.tile_filled[0] & !b.tile_filled[1]
       & !b.output.valid & !b.skid.valid;
end;

-- VERSIONS

-- Apply a map to every version of row 0 held in the block.
procedure map_versions(var b: block_t; map: array [version_t] of version_t);
begin
  for s: source_t do
    if b.port[s].valid then
      alias t: b.port[s].tile do
        if t.write then
          t.data[0] := map[t.data[0]];
          if t.clash then t.data[1] := map[t.data[1]]; end;
        else
          t.expect := map[t.expect];
        end;
      end;
    end;
  end;
  for i: slot_t do
    if i < b.queue_count then
      alias t: b.queue[i] do
        if t.write then
          t.data[0] := map[t.data[0]];
          if t.clash then t.data[1] := map[t.data[1]]; end;
        else
          t.expect := map[t.expect];
        end;
      end;
    end;
  end;
  alias a: b.bank_reg[0] do
    if a.valid then
      if a.write then a.data := map[a.data]; else a.expect := map[a.expect]; end;
    end;
  end;
  if b.replay[0].valid & b.replay[0].write then
    b.replay[0].data := map[b.replay[0].data];
  end;
  if b.latch[0].valid & b.latch[0].write then
    b.latch[0].data := map[b.latch[0].data];
  end;
  if b.tag[0].valid then
    b.tag[0].expect := map[b.tag[0].expect];
  end;
  b.sram := map[b.sram];
end;

-- A new write of row 0 ages every version by one.
procedure age_versions(var b: block_t);
var map: array [version_t] of version_t;
begin
  for v: version_t do
    map[v] := v + 1 >= STALE ? STALE : v + 1;
  end;
  map_versions(b, map);
end;

-- Keep numbers only for versions that a read still expects, newest first,
-- so that each order of writes and reads is one state.
procedure renumber(var b: block_t);
var
  live: array [version_t] of boolean;
  map: array [version_t] of version_t;
  next: version_t;
begin
  for v: version_t do live[v] := false; end;
  live[0] := true;
  if b.port[REQ].valid then
    live[b.port[REQ].tile.expect] := true;
  end;
  for i: slot_t do
    if i < b.queue_count & !b.queue[i].write then
      live[b.queue[i].expect] := true;
    end;
  end;
  if b.bank_reg[0].valid & !b.bank_reg[0].write then
    live[b.bank_reg[0].expect] := true;
  end;
  if b.tag[0].valid then
    live[b.tag[0].expect] := true;
  end;
  assert !live[STALE] "too many versions of row 0";

  next := 0;
  for v: version_t do
    if live[v] then
      map[v] := next;
      next := next + 1;
    else
      map[v] := STALE;
    end;
  end;
  map_versions(b, map);
end;

-- RETURN ORDER

procedure shift_ranks(var b: block_t);
begin
  if b.port[REQ].valid then
    b.port[REQ].tile.rank := b.port[REQ].tile.rank - 1;
  end;
  for i: slot_t do
    if i < b.queue_count & !b.queue[i].write then
      b.queue[i].rank := b.queue[i].rank - 1;
    end;
  end;
  for k: bank_t do
    if b.bank_reg[k].valid & !b.bank_reg[k].write then
      b.bank_reg[k].rank := b.bank_reg[k].rank - 1;
    end;
    if b.latch[k].valid & !b.latch[k].write then
      b.latch[k].rank := b.latch[k].rank - 1;
    end;
    if b.replay[k].valid & !b.replay[k].write then
      b.replay[k].rank := b.replay[k].rank - 1;
    end;
    if b.tag[k].valid then
      b.tag[k].rank := b.tag[k].rank - 1;
    end;
  end;
  if b.tile_filled[0] | b.tile_filled[1] then
    b.tile_rank := b.tile_rank - 1;
  end;
  if b.output.valid then
    b.output.rank := b.output.rank - 1;
  end;
  if b.skid.valid then
    b.skid.rank := b.skid.rank - 1;
  end;

  for r: rank_t do
    if r + 1 < b.reads_out then
      b.timing[r] := b.timing[r + 1];
    end;
  end;
  b.reads_out := b.reads_out - 1;
  undefine b.timing[b.reads_out];
end;

-- CLOCK EDGE

-- One rising edge of clk. With check low the reference is left alone, which
-- is how the progress run below uses it.
procedure edge(var b: block_t; req: offer_t; cpw: offer_t; tst: offer_t;
               ready: boolean; check: boolean);
var
  offer: array [source_t] of offer_t;
  stalled: boolean;
  granted: array [lane_t] of boolean;
  popped: boolean;
  moving: source_or_none_t;
  accept: array [source_t] of boolean;
  was_empty: boolean;
  take: boolean;
  tile_out: boolean;
  versions_moved: boolean;
  issued: array [bank_t] of access_t;
  k: bank_t;
begin
  -- decisions, from registers and inputs only
  offer[REQ] := req;
  offer[CPW] := cpw;
  offer[TST] := tst;
  stalled := b.stalled;
  granted := b.granted;
  popped := b.popped;
  moving := b.moving;
  for s: source_t do
    accept[s] := offer[s] != IDLE & b.ready[s];
  end;
  was_empty := check & accept[REQ] & ready & block_empty(b);
  take := b.output.valid & ready;
  tile_out := tile_complete(b) & !b.skid.valid;
  versions_moved := false;

  -- output and skid register, loaded under the port's own ready
  if take then
    assert b.output.rank = 0 "tile returned out of acceptance order";
    alias t: b.timing[0] do
      if check & t.timed then
        assert t.left >= 1 "read over its latency bound";
        assert !t.exact | t.left = LATENCY_LIMIT - EMPTY_LATENCY + 1
          "read into an empty block not at the bare latency";
      end;
    end;
    if b.skid.valid then
      b.output := b.skid;
      undefine b.skid;
      b.skid.valid := false;
    elsif tile_out then
      b.output.rank := b.tile_rank;
    else
      undefine b.output;
      b.output.valid := false;
    end;
  elsif tile_out then
    if !b.output.valid then
      b.output.valid := true;
      b.output.rank := b.tile_rank;
    else
      b.skid.valid := true;
      b.skid.rank := b.tile_rank;
    end;
  end;

  -- tile register, from the SRAM outputs of last edge's accesses
  if tile_out then
    for l: lane_t do b.tile_filled[l] := false; end;
    undefine b.tile_rank;
  end;
  if !stalled then
    for k: bank_t do
      alias t: b.tag[k] do
        if t.valid then
          if k = 0 & check then
            versions_moved := true;
          end;
          if (b.tile_filled[0] | b.tile_filled[1]) & b.tile_rank != t.rank then
            error "lane of another tile reaches T";
          end;
          if b.tile_filled[t.lane] then
            error "lane reaches T twice";
          end;
          b.tile_filled[t.lane] := true;
          b.tile_rank := t.rank;
        end;
      end;
    end;
  end;

  -- S stage: the SRAM latches the bank register, or the replay under stall
  for k: bank_t do
    if stalled then
      b.latch[k] := b.replay[k];
    else
      b.latch[k] := b.bank_reg[k];
      undefine b.latch[k].expect;
      b.replay[k] := b.latch[k];
      undefine b.tag[k];
      b.tag[k].valid := b.bank_reg[k].valid & !b.bank_reg[k].write;
      if b.tag[k].valid then
        b.tag[k].lane := b.bank_reg[k].lane;
        b.tag[k].rank := b.bank_reg[k].rank;
        if k = 0 & check then
          b.tag[k].expect := b.bank_reg[k].expect;
        end;
      end;
    end;
  end;
  if check & b.latch[0].valid & b.latch[0].write then
    b.sram := b.latch[0].data;
  end;

  -- issue from the queue head into the bank registers
  if !stalled then
    for k: bank_t do
      undefine issued[k];
      issued[k].valid := false;
    end;
    for l: lane_t do
      if granted[l] then
        k := row_of(b.queue[0].clash, l);
        alias a: issued[k] do
          assert !a.valid "two lanes granted one bank";
          a.valid := true;
          a.write := b.queue[0].write;
          a.lane := l;
          if a.write then
            if k = 0 & check then a.data := b.queue[0].data[l]; end;
          else
            a.rank := b.queue[0].rank;
            if k = 0 & check then a.expect := b.queue[0].expect; end;
          end;
        end;
        b.pending[l] := false;
      end;
    end;
    b.bank_reg := issued;
  end;

  -- queue
  if popped then
    for i: slot_t do
      if i + 1 < b.queue_count then
        b.queue[i] := b.queue[i + 1];
      end;
    end;
    b.queue_count := b.queue_count - 1;
    undefine b.queue[b.queue_count];
    undefine b.pending;
    if b.queue_count > 0 then
      for l: lane_t do b.pending[l] := true; end;
    end;
  end;
  if moving != NONE then
    b.queue[b.queue_count] := b.port[moving].tile;
    if b.queue_count = 0 then
      for l: lane_t do b.pending[l] := true; end;
    end;
    b.queue_count := b.queue_count + 1;
    b.port[moving].valid := false;
    undefine b.port[moving].tile;
    for x: source_t do
      b.older[x][moving] := false;
      b.older[moving][x] := false;
    end;
  end;

  -- latency of the reads already inside
  if check then
    for r: rank_t do
      if r < b.reads_out then
        alias t: b.timing[r] do
          if t.timed & !ready then
            undefine t;
            t.timed := false;
          elsif t.timed & !(take & r = 0) then
            assert t.left > 1 "read over its latency bound";
            t.left := t.left - 1;
          end;
        end;
      end;
    end;
  end;

  -- port registers, loaded in acceptance order
  for s: source_t do
    if accept[s] then
      for x: source_t do
        b.older[x][s] := b.port[x].valid;
        b.older[s][x] := false;
      end;
      alias t: b.port[s].tile do
        undefine t;
        t.write := s != REQ;
        t.clash := offer[s] = CLASH;
        if t.write then
          if check then
            age_versions(b);
            versions_moved := true;
            -- the higher lane's data remains
            t.data[0] := t.clash ? STALE : 0;
            if t.clash then t.data[1] := 0; end;
          end;
        else
          t.rank := b.reads_out;
          alias m: b.timing[b.reads_out] do
            undefine m;
            m.timed := check & ready;
            if m.timed then
              m.exact := was_empty & !t.clash;
              m.left := LATENCY_LIMIT + (t.clash ? 1 : 0);
            end;
          end;
          if check then
            t.expect := 0;
          end;
          b.reads_out := b.reads_out + 1;
        end;
      end;
      b.port[s].valid := true;
    end;
    b.waiting[s] := offer[s] != IDLE & !accept[s];
  end;

  if take then
    shift_ranks(b);
  end;
  if versions_moved then
    renumber(b);
  end;
  derive(b);
end;

-- PROGRESS

-- Work left in the block, as stages still to pass summed over lanes. While
-- a read is refused, the writes held outside do not count.
function work(var b: block_t): 0..255;
var n: 0..255;
begin
  n := 0;
  for s: source_t do
    if b.port[s].valid then
      n := n + 2 * 8;
    end;
    if b.waiting[s] & s != REQ & !b.waiting[REQ] then
      n := n + 2 * 9;
    end;
  end;
  for i: slot_t do
    if i < b.queue_count then
      for l: lane_t do
        if i > 0 | b.pending[l] then n := n + 7; end;
      end;
    end;
  end;
  for k: bank_t do
    if b.bank_reg[k].valid then n := n + 5; end;
    if b.tag[k].valid | (b.latch[k].valid & b.latch[k].write) then n := n + 4; end;
  end;
  for l: lane_t do
    if b.tile_filled[l] then n := n + 3; end;
  end;
  if b.skid.valid then n := n + 2 * 2; end;
  if b.output.valid then n := n + 2 * 1; end;
  return n;
end;

-- One edge with every ready high must get a refused read in or reduce the
-- work. While the read waits, both write ports offer tiles, so a write that
-- slips past a refused read shows up as more work.
function progress(var start: block_t): boolean;
var
  b: block_t;
  offer: array [source_t] of offer_t;
begin
  if block_empty(start)
     & !start.waiting[REQ] & !start.waiting[CPW] & !start.waiting[TST] then
    return true;
  end;
  b := start;
  offer[REQ] := b.waiting[REQ] ? PLAIN : IDLE;
  for s: source_t do
    if s != REQ then
      offer[s] := b.waiting[REQ] | b.waiting[s] ? PLAIN : IDLE;
    end;
  end;
  edge(b, offer[REQ], offer[CPW], offer[TST], true, false);
  if start.waiting[REQ] & !b.waiting[REQ] then
    return true;
  end;
  return work(b) < work(start);
end;

-- RULES

function useful(s: source_t; o: offer_t): boolean;
begin
  if smem.waiting[s] & o = IDLE then
    return false;
  end;
  -- a refused offer is one case, whatever its rows
  return o != CLASH | smem.ready[s];
end;

ruleset req: offer_t; cpw: offer_t; tst: offer_t; ready: boolean do
  rule "clock edge"
    useful(REQ, req) & useful(CPW, cpw) & useful(TST, tst)
  ==>
  begin
    edge(smem, req, cpw, tst, ready, true);
  end;
end;

startstate "reset"
begin
  undefine smem;
  for s: source_t do
    smem.port[s].valid := false;
    smem.waiting[s] := false;
    for x: source_t do smem.older[s][x] := false; end;
  end;
  smem.queue_count := 0;
  for k: bank_t do
    smem.bank_reg[k].valid := false;
    smem.replay[k].valid := false;
    smem.latch[k].valid := false;
    smem.tag[k].valid := false;
  end;
  smem.sram := 0;
  for l: lane_t do smem.tile_filled[l] := false; end;
  smem.output.valid := false;
  smem.skid.valid := false;
  smem.reads_out := 0;
  derive(smem);
end;

-- PROPERTIES

-- Count each read lane wherever it sits, in one pass.
function reads_whole(var b: block_t): boolean;
var
  count: array [rank_t] of array [lane_t] of 0..15;
begin
  for r: rank_t do for l: lane_t do count[r][l] := 0; end; end;
  if b.port[REQ].valid then
    for l: lane_t do
      count[b.port[REQ].tile.rank][l] := count[b.port[REQ].tile.rank][l] + 1;
    end;
  end;
  for i: slot_t do
    if i < b.queue_count & !b.queue[i].write then
      for l: lane_t do
        if i > 0 | b.pending[l] then
          count[b.queue[i].rank][l] := count[b.queue[i].rank][l] + 1;
        end;
      end;
    end;
  end;
  for k: bank_t do
    alias a: b.bank_reg[k] do
      if a.valid & !a.write then
        count[a.rank][a.lane] := count[a.rank][a.lane] + 1;
      end;
    end;
    alias t: b.tag[k] do
      if t.valid then
        count[t.rank][t.lane] := count[t.rank][t.lane] + 1;
      end;
    end;
  end;
  for l: lane_t do
    if b.tile_filled[l] then
      count[b.tile_rank][l] := count[b.tile_rank][l] + 1;
    end;
    if b.output.valid then
      count[b.output.rank][l] := count[b.output.rank][l] + 1;
    end;
    if b.skid.valid then
      count[b.skid.rank][l] := count[b.skid.rank][l] + 1;
    end;
  end;
  return forall r: rank_t do
           forall l: lane_t do
             count[r][l] = (r < b.reads_out ? 1 : 0)
           end
         end;
end;

invariant "every lane of every read is in the block once"
  reads_whole(smem);

invariant "SRAM latch holds the access its tag names"
  forall k: bank_t do
    smem.tag[k].valid
    -> smem.latch[k].valid & !smem.latch[k].write
     & smem.latch[k].rank = smem.tag[k].rank & smem.latch[k].lane = smem.tag[k].lane
  end;

invariant "read in the SRAM sees the data it expects"
  smem.tag[0].valid -> smem.sram = smem.tag[0].expect;

invariant "every edge with ready high moves the block on"
  progress(smem);
