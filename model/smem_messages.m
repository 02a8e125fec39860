-- SIZES

const
  QUEUE_DEPTH: 1;
  RETURN_DEPTH: 2;          -- output and skid register
  MAX_INSIDE: 4;            -- tiles in P, queue, T and return port together

  REQ: 0;
  CPW: 1;
  TST: 2;

type
  source_t: 0..2;
  lane_t: 0..1;
  bank_t: 0..1;
  row_t: 0..3;
  word_t: 0..1;
  mode_t: 0..1;
  bit_t: 0..1;
  slot_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  return_slot_t: 0..RETURN_DEPTH-1;
  return_count_t: 0..RETURN_DEPTH;
  rank_t: 0..MAX_INSIDE-1;
  read_count_t: 0..MAX_INSIDE;

  -- Only the watched row carries data. Every other row writes OTHER, so a
  -- write that lands on the watched row's word shows up in the next read.
  data_t: enum { ZERO, ONE, OTHER };

  tile_t: record
    write: boolean;
    watched: array [lane_t] of boolean;
    row: array [lane_t] of row_t;        -- other lanes picked at queue entry
    data: array [lane_t] of data_t;      -- writes, watched lanes
    expect: array [lane_t] of data_t;    -- reads, undefined where unchecked
    mode: mode_t;                        -- mode in force at acceptance
    rank: rank_t;                        -- reads, place in return order
  end;

  port_t: record
    valid: boolean;
    tile: tile_t;
  end;

  entry_t: record
    tile: tile_t;
    bank: array [lane_t] of bank_t;
  end;

var
  -- BLOCK
  port: array [source_t] of port_t;
  older: array [source_t] of array [source_t] of boolean;
  queue: array [slot_t] of entry_t;
  queue_count: queue_count_t;
  pending: array [lane_t] of boolean;
  sram: array [bank_t] of array [word_t] of data_t;
  tile_filled: array [lane_t] of boolean;
  tile_rank: rank_t;
  returns: array [return_slot_t] of rank_t;
  return_count: return_count_t;
  mode: mode_t;
  mode_write: boolean;
  mode_next: mode_t;

  -- REFERENCE
  watch: row_t;
  truth: data_t;
  reads_out: read_count_t;

-- ADDRESS MAP

function bank_of(row: row_t; m: mode_t): bank_t;
begin
  if m = 0 then
    return row % 2;
  else
    return (row % 2 + row / 2) % 2;
  end;
end;

function word_of(row: row_t): word_t;
begin
  return row / 2;
end;

-- STATE QUERIES

function tile_complete(): boolean;
begin
  return forall l: lane_t do tile_filled[l] end;
end;

function inside(): 0..MAX_INSIDE+3;
var n: 0..MAX_INSIDE+3;
begin
  n := queue_count + return_count + (tile_complete() ? 1 : 0);
  for s: source_t do
    if port[s].valid then n := n + 1; end;
  end;
  return n;
end;

-- The sources hold back once MAX_INSIDE tiles are in, to bound the states.
function ready(s: source_t): boolean;
begin
  return !mode_write & !port[s].valid & inside() < MAX_INSIDE;
end;

function tile_started(): boolean;
begin
  return exists l: lane_t do tile_filled[l] end;
end;

function stall(): boolean;
begin
  return tile_complete() & return_count = RETURN_DEPTH;
end;

function block_empty(): boolean;
begin
  return (forall s: source_t do !port[s].valid end) & queue_count = 0;
end;

-- Registers loaded at one edge are tied, and the tie goes to req, then cpw.
function oldest(s: source_t): boolean;
begin
  return port[s].valid
       & forall x: source_t do
           x = s | !port[x].valid | older[s][x] | (!older[x][s] & s < x)
         end;
end;

function can_enter(s: source_t): boolean;
begin
  return oldest(s) & queue_count < QUEUE_DEPTH;
end;

function can_issue(): boolean;
begin
  return queue_count > 0 & !stall() & (queue[0].tile.write | !tile_complete());
end;

function can_leave_tile(): boolean;
begin
  return tile_complete() & return_count < RETURN_DEPTH;
end;

function can_apply(): boolean;
begin
  return mode_write & block_empty();
end;

-- SOURCES

-- The port register keeps the tile's bank ids, formed under the mode in
-- force at acceptance. Rows of lanes off the watched row are left open here
-- and picked when the tile enters the queue, as nothing reads them before.
procedure accept(s: source_t; watched0: boolean; watched1: boolean; d: bit_t;
                 tied: source_t);
begin
  assert !port[s].valid & !mode_write "transfer while not ready";

  for x: source_t do
    older[x][s] := port[x].valid & x != tied;
    older[s][x] := false;
  end;

  alias t: port[s].tile do
    undefine t;
    t.write := s != REQ;
    t.watched[0] := watched0;
    t.watched[1] := watched1;
    t.mode := mode;
    for l: lane_t do
      if t.watched[l] then
        t.row[l] := watch;
        if t.write then
          -- lanes differ, so the surviving lane is visible
          t.data[l] := (d + l) % 2 = 0 ? ZERO : ONE;
          truth := t.data[l];
        elsif !isundefined(truth) then
          t.expect[l] := truth;
        end;
      end;
    end;
    if !t.write then
      t.rank := reads_out;
      reads_out := reads_out + 1;
    end;
  end;
  port[s].valid := true;
end;

function useful(s: source_t; watched0: boolean; watched1: boolean; d: bit_t): boolean;
begin
  return d = 0 | (s != REQ & (watched0 | watched1));
end;

ruleset s: source_t; watched0: boolean; watched1: boolean; d: bit_t do
  rule "accept"
    ready(s) & useful(s, watched0, watched1, d)
  ==>
  begin
    accept(s, watched0, watched1, d, s);
  end;
end;

-- Two sources at one edge, each with lane 0 on the watched row. This is
-- enough to see which way the arbiter breaks the tie.
ruleset first: source_t; second: source_t; d: bit_t; e: bit_t do
  rule "accept two at one edge"
    first < second & ready(first) & ready(second) & inside() + 1 < MAX_INSIDE
    & useful(first, true, false, d) & useful(second, true, false, e)
  ==>
  begin
    accept(first, true, false, d, first);
    accept(second, true, false, e, first);
  end;
end;

-- INTAKE

ruleset s: source_t; row0: row_t; row1: row_t do
  rule "enter queue"
    port[s].valid
    & (port[s].tile.watched[0] ? row0 = watch : row0 != watch)
    & (port[s].tile.watched[1] ? row1 = watch : row1 != watch)
    & can_enter(s)
  ==>
  begin
    alias e: queue[queue_count] do
      e.tile := port[s].tile;
      e.tile.row[0] := row0;
      e.tile.row[1] := row1;
      for l: lane_t do
        e.bank[l] := bank_of(e.tile.row[l], e.tile.mode);
      end;
    end;
    if queue_count = 0 then
      for l: lane_t do pending[l] := true; end;
    end;
    queue_count := queue_count + 1;

    port[s].valid := false;
    undefine port[s].tile;
    for x: source_t do
      older[x][s] := false;
      older[s][x] := false;
    end;
  end;
end;

-- ISSUE

-- One firing is one issue cycle, with the granted SRAM accesses done at once.
rule "issue"
  can_issue()
==>
var
  grant: array [lane_t] of boolean;
  bank: bank_t;
  word: word_t;
begin
  alias e: queue[0] do
    for l: lane_t do
      grant[l] := pending[l]
                & !exists j: lane_t do
                     j < l & pending[j] & e.bank[j] = e.bank[l]
                   end;
    end;

    for l: lane_t do
      if grant[l] then
        bank := e.bank[l];
        word := word_of(e.tile.row[l]);
        if e.tile.write then
          sram[bank][word] := e.tile.watched[l] ? e.tile.data[l] : OTHER;
        else
          if tile_started() & tile_rank != e.tile.rank then
            error "lane of another tile reaches T";
          end;
          if tile_filled[l] then
            error "lane reaches T twice";
          end;
          if !isundefined(e.tile.expect[l]) then
            assert sram[bank][word] = e.tile.expect[l] "read returns the wrong data";
          end;
          tile_filled[l] := true;
          tile_rank := e.tile.rank;
        end;
        pending[l] := false;
      end;
    end;
  end;

  -- pop the head once every lane has issued
  if forall l: lane_t do !pending[l] end then
    for i: slot_t do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
    if queue_count > 0 then
      for l: lane_t do pending[l] := true; end;
    else
      undefine pending;
    end;
  end;
end;

-- RETURN PORT

rule "tile to return port"
  can_leave_tile()
==>
begin
  returns[return_count] := tile_rank;
  return_count := return_count + 1;
  undefine tile_rank;
  for l: lane_t do tile_filled[l] := false; end;
end;

rule "quadrant takes tile"
  return_count > 0
==>
begin
  assert returns[0] = 0 "tile returned out of acceptance order";

  for i: return_slot_t do
    if i + 1 < return_count then
      returns[i] := returns[i + 1];
    end;
  end;
  return_count := return_count - 1;
  undefine returns[return_count];
  reads_out := reads_out - 1;

  -- renumber the reads still inside
  if port[REQ].valid then
    port[REQ].tile.rank := port[REQ].tile.rank - 1;
  end;
  for i: slot_t do
    if i < queue_count & !queue[i].tile.write then
      queue[i].tile.rank := queue[i].tile.rank - 1;
    end;
  end;
  if tile_started() then
    tile_rank := tile_rank - 1;
  end;
  for i: return_slot_t do
    if i < return_count then
      returns[i] := returns[i] - 1;
    end;
  end;
end;

-- MODE CHANGE

ruleset m: mode_t do
  rule "write MODE"
    !mode_write
  ==>
  begin
    mode_write := true;
    mode_next := m;
  end;
end;

rule "apply MODE"
  can_apply()
==>
begin
  -- A new map leaves every row unspecified until it is written again.
  if mode_next != mode then
    undefine truth;
  end;
  mode := mode_next;
  mode_write := false;
  undefine mode_next;
end;

-- START

-- Rows 1 and 3 mirror rows 0 and 2 with the banks swapped, so watching
-- rows 0 and 2 covers all four.
ruleset w: 0..1 do
  startstate "reset"
  begin
    for s: source_t do
      port[s].valid := false;
      undefine port[s].tile;
      for x: source_t do older[s][x] := false; end;
    end;
    undefine queue;
    queue_count := 0;
    undefine pending;
    for b: bank_t do
      for i: word_t do sram[b][i] := OTHER; end;
    end;
    for l: lane_t do tile_filled[l] := false; end;
    undefine tile_rank;
    undefine returns;
    return_count := 0;
    mode := 0;
    mode_write := false;
    undefine mode_next;
    watch := 2 * w;
    undefine truth;
    reads_out := 0;
  end;
end;

-- PROPERTIES

-- Every internal step moves a tile on, so if one is always enabled until the
-- block is empty, the block drains while the quadrant takes tiles.
invariant "block drains while the quadrant takes tiles"
  (block_empty() & !tile_started() & return_count = 0 & !mode_write)
  | return_count > 0 | can_leave_tile() | can_issue() | can_apply()
  | exists s: source_t do can_enter(s) end;

function reads_inside(): 0..MAX_INSIDE+3;
var n: 0..MAX_INSIDE+3;
begin
  n := return_count + (tile_complete() ? 1 : 0) + (port[REQ].valid ? 1 : 0);
  for i: slot_t do
    if i < queue_count & !queue[i].tile.write then n := n + 1; end;
  end;
  return n;
end;

invariant "every read is in the block once until taken"
  reads_inside() = reads_out;
