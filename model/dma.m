-- =============================================================================
-- dma.m : DMA completion, reply tags and fences between two tiles
-- =============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  TILES     : 2;
  SLOTS     : 2;
  BEATS     : 1;
  JOBS_0    : 3;      -- tile 0 before its reset, reuses a slot
  JOBS_1    : 2;      -- tile 1, puts and gets to tile 0
  JOBS_AFTER: 1;      -- tile 0 after its reset
  SPLIT     : true;   -- responses on their own class

type
  tile_t  : 0..TILES-1;
  slot_t  : 0..SLOTS-1;
  count_t : 0..SLOTS;
  beat_t  : 0..BEATS;
  job_t   : 0..JOBS_0-1;
  jobs_t  : 0..JOBS_0;
  gen_t   : 0..3;
  era_t   : 0..1;
  class_t : enum { REQ, RSP };
  kind_t  : enum { WRITE, READ, FENCE, REPLY, FENCE_ACK };
  state_t : enum { IDLE, QUEUED, ACTIVE, WAITING, DONE };

  -- The ghost fields (era and job) name the transfer that a flit belongs to.
  -- The tile logic never reads them.
  flit_t : record
    valid : boolean;
    kind  : kind_t;
    gen   : gen_t;
    epoch : boolean;
    slot  : slot_t;
    era   : era_t;
    job   : job_t;
  end;

  entry_t : record
    state  : state_t;
    is_put : boolean;
    epoch  : boolean;
    tosend : beat_t;
    owed   : beat_t;
    job    : job_t;
  end;

  tile_r : record
    queue   : array [slot_t] of entry_t;
    retire  : slot_t;
    alloc   : slot_t;
    start   : slot_t;
    gen     : gen_t;
    gen_ok  : boolean;
    outreg  : array [class_t] of flit_t;
    inreg   : array [class_t] of flit_t;
    bankw   : flit_t;
    -- software
    era     : era_t;
    issued  : jobs_t;
    waiting : boolean;
    wait_n  : count_t;
    -- ghost: beats landed in the destination bank, per job of this era
    landed  : array [job_t] of beat_t;
  end;

var
  tile   : array [tile_t] of tile_r;
  resets : 0..1;

-- ============================================================================
-- Helpers
-- ============================================================================

function class_of(k: kind_t): class_t;
begin
  if SPLIT & (k = REPLY | k = FENCE_ACK) then
    return RSP;
  end;
  return REQ;
end;

function other(t: tile_t): tile_t;
begin
  return TILES - 1 - t;
end;

function incomplete(t: tile_t): count_t;
var n: count_t;
begin
  n := 0;
  for s: slot_t do
    if tile[t].queue[s].state != IDLE then
      n := n + 1;
    end;
  end;
  return n;
end;

function job_limit(t: tile_t): jobs_t;
begin
  if t = 1 then
    return JOBS_1;
  elsif tile[t].era = 0 then
    return JOBS_0;
  else
    return JOBS_AFTER;
  end;
end;

procedure clear_flit(var f: flit_t);
begin
  undefine f;
  f.valid := false;
end;

procedure clear_entry(var e: entry_t; epoch: boolean);
begin
  undefine e;
  e.state := IDLE;
  e.epoch := epoch;
end;

procedure reset_tile(t: tile_t);
begin
  for s: slot_t do
    clear_entry(tile[t].queue[s], false);
  end;
  tile[t].retire := 0;
  tile[t].alloc  := 0;
  tile[t].start  := 0;
  tile[t].gen    := 0;
  tile[t].gen_ok := false;
  for c: class_t do
    clear_flit(tile[t].outreg[c]);
    clear_flit(tile[t].inreg[c]);
  end;
  clear_flit(tile[t].bankw);
  tile[t].issued  := 0;
  tile[t].waiting := false;
  undefine tile[t].wait_n;
  for j: job_t do
    tile[t].landed[j] := 0;
  end;
end;

-- A request flit of the running transfer, tagged for its reply.
procedure make_request(t: tile_t; s: slot_t; k: kind_t; var f: flit_t);
begin
  f.valid := true;
  f.kind  := k;
  f.gen   := tile[t].gen;
  f.epoch := tile[t].queue[s].epoch;
  f.slot  := s;
  f.era   := tile[t].era;
  f.job   := tile[t].queue[s].job;
end;

-- ============================================================================
-- Software
-- ============================================================================

ruleset t: tile_t do

  rule "write GENERATION"
    !tile[t].gen_ok
  ==>
  begin
    -- software picks a value that no reply in flight can carry
    tile[t].gen    := tile[t].era + 1;
    tile[t].gen_ok := true;
  end;

  ruleset is_put: boolean do
    rule "DMAQ"
      tile[t].gen_ok
      & !tile[t].waiting
      & tile[t].issued < job_limit(t)
      & incomplete(t) < SLOTS
    ==>
    var s: slot_t;
    begin
      s := tile[t].alloc;
      assert tile[t].queue[s].state = IDLE "allocation of a busy slot";
      tile[t].queue[s].state  := QUEUED;
      tile[t].queue[s].is_put    := is_put;
      tile[t].queue[s].epoch  := !tile[t].queue[s].epoch;
      tile[t].queue[s].tosend := BEATS;
      tile[t].queue[s].owed   := 0;
      tile[t].queue[s].job    := tile[t].issued;
      tile[t].issued := tile[t].issued + 1;
      tile[t].alloc  := (s + 1) % SLOTS;
    end;
  end;

  ruleset n: 0..SLOTS-1 do
    rule "DMAWAIT"
      tile[t].gen_ok
      & !tile[t].waiting
      & tile[t].issued > 0
    ==>
    begin
      tile[t].waiting := true;
      tile[t].wait_n  := n;
    end;
  end;

  -- Every transfer but the newest n must have landed when the wait releases.
  rule "DMAWAIT release"
    tile[t].waiting & incomplete(t) <= tile[t].wait_n
  ==>
  begin
    for j: job_t do
      if j + tile[t].wait_n < tile[t].issued then
        assert tile[t].landed[j] = BEATS "wait released before an older transfer landed";
      end;
    end;
    tile[t].waiting := false;
    undefine tile[t].wait_n;
  end;

end;

-- ============================================================================
-- DMA engine
-- ============================================================================

ruleset t: tile_t do

  rule "start transfer"
    tile[t].queue[tile[t].start].state = QUEUED
    & !exists s: slot_t do tile[t].queue[s].state = ACTIVE endexists
  ==>
  begin
    tile[t].queue[tile[t].start].state := ACTIVE;
    tile[t].start := (tile[t].start + 1) % SLOTS;
  end;

  ruleset s: slot_t do

    rule "send READ"
      tile[t].queue[s].state = ACTIVE
      & !tile[t].queue[s].is_put
      & tile[t].queue[s].tosend > 0
      & !tile[t].outreg[class_of(READ)].valid
    ==>
    begin
      make_request(t, s, READ, tile[t].outreg[class_of(READ)]);
      tile[t].queue[s].tosend := tile[t].queue[s].tosend - 1;
      tile[t].queue[s].owed   := tile[t].queue[s].owed + 1;
      if tile[t].queue[s].tosend = 0 then
        tile[t].queue[s].state := WAITING;
      end;
    end;

    rule "send WRITE"
      tile[t].queue[s].state = ACTIVE
      & tile[t].queue[s].is_put
      & tile[t].queue[s].tosend > 0
      & !tile[t].outreg[class_of(WRITE)].valid
    ==>
    begin
      make_request(t, s, WRITE, tile[t].outreg[class_of(WRITE)]);
      tile[t].queue[s].tosend := tile[t].queue[s].tosend - 1;
    end;

    rule "send FENCE"
      tile[t].queue[s].state = ACTIVE
      & tile[t].queue[s].is_put
      & tile[t].queue[s].tosend = 0
      & !tile[t].outreg[class_of(FENCE)].valid
    ==>
    begin
      make_request(t, s, FENCE, tile[t].outreg[class_of(FENCE)]);
      tile[t].queue[s].owed  := 1;
      tile[t].queue[s].state := WAITING;
    end;

  end;

  -- In-order retirement: only the oldest slot may leave the queue.
  rule "retire"
    tile[t].queue[tile[t].retire].state = DONE
  ==>
  begin
    clear_entry(tile[t].queue[tile[t].retire], tile[t].queue[tile[t].retire].epoch);
    tile[t].retire := (tile[t].retire + 1) % SLOTS;
  end;

  -- Responses are always drained, so this rule has no guard on other state.
  rule "take response"
    tile[t].inreg[class_of(REPLY)].valid
    & (tile[t].inreg[class_of(REPLY)].kind = REPLY
       | tile[t].inreg[class_of(REPLY)].kind = FENCE_ACK)
  ==>
  var f: flit_t;
      s: slot_t;
      match: boolean;
  begin
    f := tile[t].inreg[class_of(REPLY)];
    s := f.slot;
    match := f.gen = tile[t].gen
             & tile[t].gen_ok
             & f.epoch = tile[t].queue[s].epoch
             & (tile[t].queue[s].state = ACTIVE | tile[t].queue[s].state = WAITING)
             & tile[t].queue[s].owed > 0
             & (f.kind = FENCE_ACK) = tile[t].queue[s].is_put;
    if match then
      assert f.era = tile[t].era & f.job = tile[t].queue[s].job "stale reply counted";
      if f.kind = REPLY then
        tile[t].landed[f.job] := tile[t].landed[f.job] + 1;
      else
        assert tile[t].landed[f.job] = BEATS "FENCE_ACK before the writes landed";
      end;
      tile[t].queue[s].owed := tile[t].queue[s].owed - 1;
      if tile[t].queue[s].owed = 0 & tile[t].queue[s].tosend = 0 then
        tile[t].queue[s].state := DONE;
      end;
    else
      -- dropped with REPLY_UNMATCHED, legal only for a transfer before a reset
      assert f.era != tile[t].era "unexpected response";
    end;
    clear_flit(tile[t].inreg[class_of(REPLY)]);
  end;

end;

-- ============================================================================
-- Remote request service
-- ============================================================================

ruleset t: tile_t do

  rule "accept WRITE"
    tile[t].inreg[REQ].valid
    & tile[t].inreg[REQ].kind = WRITE
    & !tile[t].bankw.valid
  ==>
  begin
    tile[t].bankw := tile[t].inreg[REQ];
    clear_flit(tile[t].inreg[REQ]);
  end;

  rule "WRITE lands"
    tile[t].bankw.valid
  ==>
  var src: tile_t;
  begin
    src := other(t);
    if tile[t].bankw.era = tile[src].era then
      tile[src].landed[tile[t].bankw.job] := tile[src].landed[tile[t].bankw.job] + 1;
    end;
    clear_flit(tile[t].bankw);
  end;

  rule "answer READ"
    tile[t].inreg[REQ].valid
    & tile[t].inreg[REQ].kind = READ
    & !tile[t].outreg[class_of(REPLY)].valid
  ==>
  begin
    tile[t].outreg[class_of(REPLY)] := tile[t].inreg[REQ];
    tile[t].outreg[class_of(REPLY)].kind := REPLY;
    clear_flit(tile[t].inreg[REQ]);
  end;

  -- A FENCE waits for every earlier WRITE to be in the banks.
  rule "answer FENCE"
    tile[t].inreg[REQ].valid
    & tile[t].inreg[REQ].kind = FENCE
    & !tile[t].bankw.valid
    & !tile[t].outreg[class_of(FENCE_ACK)].valid
  ==>
  begin
    tile[t].outreg[class_of(FENCE_ACK)] := tile[t].inreg[REQ];
    tile[t].outreg[class_of(FENCE_ACK)].kind := FENCE_ACK;
    clear_flit(tile[t].inreg[REQ]);
  end;

end;

-- ============================================================================
-- Network link, one flit per class and direction
-- ============================================================================

-- The router is folded into the link, so a full input register blocks the
-- class behind it.
ruleset t: tile_t; c: class_t do

  rule "flit across the network"
    tile[t].outreg[c].valid & !tile[other(t)].inreg[c].valid
  ==>
  begin
    tile[other(t)].inreg[c] := tile[t].outreg[c];
    clear_flit(tile[t].outreg[c]);
  end;

end;

-- ============================================================================
-- Tile reset
-- ============================================================================

-- Software resets a tile only when no other tile waits for its answers.
rule "reset tile 0"
  resets = 0
  & tile[0].era = 0
  & incomplete(0) > 0
  & !exists s: slot_t do
       tile[1].queue[s].state = ACTIVE | tile[1].queue[s].state = WAITING
     endexists
==>
begin
  resets := 1;
  reset_tile(0);
  tile[0].era := 1;
end;

-- ============================================================================
-- Start and properties
-- ============================================================================

startstate
begin
  for t: tile_t do
    reset_tile(t);
    tile[t].era := 0;
  end;
  resets := 0;
end;

invariant "retire pointer on a busy slot"
  forall t: tile_t do
    incomplete(t) = 0 | tile[t].queue[tile[t].retire].state != IDLE
  endforall;

liveness "every program finishes"
  forall t: tile_t do
    tile[t].issued = job_limit(t) & incomplete(t) = 0 & !tile[t].waiting
  endforall;
