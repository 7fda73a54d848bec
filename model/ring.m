-- =============================================================================
-- ring.m : lossless broadcast ring of three tiles
-- =============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  N             : 3;      -- taps
  LAP           : 6;      -- N forward registers and N return-path registers
  WORDS         : 3;      -- words each tile sends
  DEPTH         : 1;      -- receive FIFO entries
  RESERVE_AFTER : 2;      -- cycles a sender waits before it reserves
  RESET_TILE    : 2;      -- tile that may be reset once
  POP_WITHIN    : 2;      -- a receiver pops a word within this many cycles
  STALL_LIMIT   : 18;     -- cycles without progress that count as a deadlock
  EXPIRE        : true;   -- an untaken reserved slot is freed after a lap

type
  tile_t  : 0..N-1;
  pos_t   : 0..LAP-1;
  hops_t  : 0..N-1;
  dist_t  : 1..N-1;
  idx_t   : 0..WORDS-1;
  cnt_t   : 0..WORDS;
  depth_t : 0..DEPTH;
  wait_t  : 0..RESERVE_AFTER;
  age_t   : 0..POP_WITHIN;
  stall_t : 0..STALL_LIMIT;

  -- src and idx are ghost fields: the tap never reads them.
  word_t : record
    valid : boolean;
    hops  : hops_t;
    got   : array [dist_t] of boolean;
    resv  : boolean;
    src   : tile_t;
    idx   : idx_t;
  end;

  entry_t : record
    src : tile_t;
    idx : idx_t;
  end;

  tile_r : record
    run      : boolean;
    was_reset: boolean;
    -- receive side, indexed by the distance from the sender
    fifo     : array [0..DEPTH-1] of entry_t;
    used     : depth_t;
    age      : age_t;
    blocked  : array [dist_t] of boolean;
    refused  : array [dist_t] of pos_t;
    -- send side
    resend   : array [pos_t] of boolean;
    pending  : boolean;
    waited   : wait_t;
    written  : cnt_t;
    injected : cnt_t;
    stopped  : boolean;   -- reset dropped the words not yet injected
  end;

var
  ring  : array [pos_t] of word_t;   -- 0..N-1 outgoing, N..LAP-1 return path
  tile  : array [tile_t] of tile_r;
  count : pos_t;
  -- ghost: words captured by each receiver from each sender
  taken : array [tile_t] of array [tile_t] of array [idx_t] of boolean;
  -- ghost: cycles since the last capture, injection or freed slot
  stall : stall_t;
  moved : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

procedure clear_word(var w: word_t);
begin
  undefine w;
  w.valid := false;
  w.resv  := false;
end;

function complete(w: word_t): boolean;
begin
  return forall d: dist_t do w.got[d] endforall;
end;

-- Own words on a second lap, the slot at the tap excluded.
function second_lap(t: tile_t): boolean;
begin
  return exists p: pos_t do p != count & tile[t].resend[p] endexists;
end;

function has_word(t: tile_t): boolean;
begin
  return tile[t].injected < tile[t].written;
end;

function may_inject(t: tile_t): boolean;
begin
  return tile[t].run & has_word(t) & !second_lap(t);
end;

-- Register in front of each tap: tap 0 takes the last return-path register.
function input_of(t: tile_t): pos_t;
begin
  if t = 0 then
    return LAP - 1;
  end;
  return t - 1;
end;

-- Every word written so far delivered and the ring idle. A receiver that was
-- never reset holds every word that its sender injected.
function finished(): boolean;
begin
  return (forall p: pos_t do !ring[p].valid & !ring[p].resv endforall)
    & (forall t: tile_t do
         tile[t].used = 0 & tile[t].injected = tile[t].written
       endforall)
    & (forall r: tile_t do forall s: tile_t do forall i: idx_t do
         r = s | tile[r].was_reset | i >= tile[s].injected | taken[r][s][i]
       endforall endforall endforall);
end;

-- ============================================================================
-- Tap
-- ============================================================================

procedure receive(t: tile_t; var w: word_t);
var d: dist_t;
    k: idx_t;
begin
  d := N - w.hops;
  if w.got[d] then
    return;
  end;

  if !tile[t].run then
    w.got[d] := true;
    return;
  end;

  if tile[t].blocked[d] & tile[t].refused[d] != count then
    return;
  end;

  if tile[t].used = DEPTH then
    tile[t].blocked[d] := true;
    tile[t].refused[d] := count;
    return;
  end;

  -- capture
  assert !taken[t][w.src][w.idx] "word captured twice";
  if !tile[t].was_reset then
    for i: idx_t do
      if i < w.idx then
        assert taken[t][w.src][i] "word captured out of order";
      end;
    end;
  end;
  taken[t][w.src][w.idx] := true;
  tile[t].fifo[tile[t].used].src := w.src;
  tile[t].fifo[tile[t].used].idx := w.idx;
  tile[t].used := tile[t].used + 1;
  moved := true;
  w.got[d] := true;
  tile[t].blocked[d] := false;
  undefine tile[t].refused[d];
end;

procedure tap(t: tile_t; var w: word_t);
var injected: boolean;
begin
  injected := false;
  tile[t].resend[count] := false;

  if w.valid & w.hops != 0 then
    -- a word of another sender
    receive(t, w);
    if tile[t].run & !tile[t].pending & tile[t].waited = RESERVE_AFTER & !w.resv then
      w.resv := true;
      tile[t].pending := true;
      tile[t].waited := 0;
    end;
    w.hops := w.hops - 1;

  elsif w.valid then
    -- own word back after a lap
    if complete(w) then
      moved := true;
      if w.resv then
        clear_word(w);
        w.resv := true;
        if EXPIRE then
          w.hops := N - 1;
        end;
      else
        clear_word(w);
      end;
    else
      tile[t].resend[count] := true;
      w.hops := N - 1;
    end;

  elsif w.resv & EXPIRE then
    -- empty reserved slot, freed once it is back where it was freed
    if w.hops = 0 then
      moved := true;
      clear_word(w);
    else
      w.hops := w.hops - 1;
    end;
  end;

  -- injection
  if !w.valid & may_inject(t) & w.resv = tile[t].pending then
    w.valid := true;
    w.hops  := N - 1;
    for d: dist_t do
      w.got[d] := false;
    end;
    w.resv  := false;
    w.src   := t;
    w.idx   := tile[t].injected;
    tile[t].injected := tile[t].injected + 1;
    tile[t].pending := false;
    tile[t].waited := 0;
    injected := true;
    moved := true;
  end;

  -- A reserver that lets a reserved slot pass gives up its reservation.
  if EXPIRE & tile[t].pending & !w.valid & w.resv then
    tile[t].pending := false;
  end;

  if !injected & !tile[t].pending & may_inject(t) & tile[t].waited < RESERVE_AFTER then
    tile[t].waited := tile[t].waited + 1;
  end;
  if !has_word(t) then
    tile[t].waited := 0;
  end;
end;

procedure reset_tile(t: tile_t);
begin
  tile[t].run := false;
  tile[t].was_reset := true;
  undefine tile[t].fifo;
  tile[t].used := 0;
  tile[t].age := 0;
  for d: dist_t do
    tile[t].blocked[d] := false;
    undefine tile[t].refused[d];
  end;
  tile[t].pending := false;
  tile[t].waited := 0;
  tile[t].written := tile[t].injected;
  tile[t].stopped := true;
end;

-- ============================================================================
-- One cycle
-- ============================================================================

-- pop, write: one bit a tile; reset: 0 none, 1 enter, 2 leave
ruleset pop: 0..7; write: 0..7; rst: 0..2 do
  rule "cycle"
    (forall t: tile_t do
       ((pop >> t) % 2 = 0 | tile[t].used > 0)
       & ((pop >> t) % 2 = 1 | tile[t].age < POP_WITHIN)
       & ((write >> t) % 2 = 0 | (!tile[t].stopped & tile[t].written < WORDS))
     endforall)
    & (rst != 1 | (tile[RESET_TILE].run & !tile[RESET_TILE].was_reset))
    & (rst != 2 | !tile[RESET_TILE].run)
  ==>
  var next: array [pos_t] of word_t;
      w: word_t;
  begin
    moved := false;

    -- taps act on the registers in front of them
    for t: tile_t do
      w := ring[input_of(t)];
      tap(t, w);
      next[t] := w;
    end;

    -- return path
    next[N] := ring[N - 1];
    for p: pos_t do
      if p > N then
        next[p] := ring[p - 1];
      end;
    end;
    ring := next;

    -- software at the end of the cycle
    for t: tile_t do
      if (pop >> t) % 2 = 1 then
        for e: 0..DEPTH-1 do
          if e + 1 < DEPTH then
            tile[t].fifo[e] := tile[t].fifo[e + 1];
          end;
        end;
        undefine tile[t].fifo[DEPTH - 1];
        tile[t].used := tile[t].used - 1;
        tile[t].age := 0;
      elsif tile[t].used > 0 then
        tile[t].age := tile[t].age + 1;
      end;
      if (write >> t) % 2 = 1 then
        tile[t].written := WORDS;
      end;
    end;

    if rst = 1 then
      reset_tile(RESET_TILE);
    elsif rst = 2 then
      tile[RESET_TILE].run := true;
    end;

    count := (count + 1) % LAP;

    if moved | finished() then
      stall := 0;
    else
      assert stall + 1 < STALL_LIMIT "no progress: deadlock or livelock";
      stall := stall + 1;
    end;
    moved := false;
  end;
end;

-- ============================================================================
-- Start and properties
-- ============================================================================

startstate
begin
  for p: pos_t do
    clear_word(ring[p]);
  end;
  for t: tile_t do
    tile[t].run := true;
    tile[t].was_reset := false;
    undefine tile[t].fifo;
    tile[t].used := 0;
    tile[t].age := 0;
    for d: dist_t do
      tile[t].blocked[d] := false;
      undefine tile[t].refused[d];
    end;
    for p: pos_t do
      tile[t].resend[p] := false;
    end;
    tile[t].pending := false;
    tile[t].waited := 0;
    tile[t].written := 0;
    tile[t].injected := 0;
    tile[t].stopped := false;
    for s: tile_t do
      for i: idx_t do
        taken[t][s][i] := false;
      end;
    end;
  end;
  count := 0;
  stall := 0;
  moved := false;
end;

cover "a reservation is pending"
  exists t: tile_t do tile[t].pending endexists;

cover "a receiver is blocked"
  exists t: tile_t do exists d: dist_t do tile[t].blocked[d] endexists endexists;

cover "a word is on a second lap"
  exists t: tile_t do exists p: pos_t do tile[t].resend[p] endexists endexists;

cover "an empty reserved slot"
  exists p: pos_t do !ring[p].valid & ring[p].resv endexists;

invariant "a reservation is pending only while a word waits"
  forall t: tile_t do !tile[t].pending | has_word(t) endforall;
