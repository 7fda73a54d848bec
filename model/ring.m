-- =============================================================================
-- ring.m : lossless broadcast ring of three tiles
-- =============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  N             : 3;      -- taps
  LAP           : 6;      -- N forward registers and N return-path registers
  WORDS         : 2;      -- words each free tile sends
  PROGRAMS      : 2;      -- tiles that run a program, one bit a tile
  PROGRAM_WORDS : 4;      -- SENDs of a program
  BUFFER        : 2;      -- send buffer of a program, and its send bound
  DEPTH         : 1;      -- receive FIFO entries
  RESERVE_AFTER : 1;      -- cycles a sender waits before it reserves
  RESET_TILE    : 2;      -- a free tile
  RESETS        : 1;      -- resets of RESET_TILE, at most one
  POP_WITHIN    : 2;      -- a free tile pops a word within this many cycles
  STALL_LIMIT   : 18;     -- cycles without progress that count as a deadlock
  MOST          : (WORDS > PROGRAM_WORDS ? WORDS : PROGRAM_WORDS);
  EXPIRE        : true;   -- an untaken reserved slot is freed after a lap

  -- reservation rule of interface 6.4, false for the rule it replaced
  MEND          : true;
  MARK_TAKEN    : MEND;   -- mark only a word whose bit the tap leaves set
  TAKE_FREE     : MEND;   -- a tile with a reservation still takes a free slot
  LAP_GIVE_UP   : MEND;   -- a reservation ends when its slot comes round again
  KEEP_ON_FREE  : MEND;   -- a free slot taken keeps the reservation for the next word

type
  tile_t  : 0..N-1;
  pos_t   : 0..LAP-1;
  hops_t  : 0..N-1;
  dist_t  : 1..N-1;
  idx_t   : 0..MOST-1;
  cnt_t   : 0..MOST;
  recv_t  : 0..(N-1)*MOST;
  depth_t : 0..DEPTH;
  bound_t : 0..BUFFER;
  wait_t  : 0..RESERVE_AFTER;
  age_t   : 0..POP_WITHIN;
  stall_t : 0..STALL_LIMIT;
  step_t  : enum {IDLE, SEND, RECV, DONE};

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
    marked   : pos_t;     -- slot count when the reservation was placed
    waited   : wait_t;
    written  : cnt_t;
    injected : cnt_t;
    stopped  : boolean;   -- reset dropped the words not yet injected
    -- program
    step     : step_t;
    popped   : recv_t;
    sends    : bound_t;   -- SENDs since it last held every word sent to it
  end;

var
  ring  : array [pos_t] of word_t;   -- 0..N-1 outgoing, N..LAP-1 return path
  tile  : array [tile_t] of tile_r;
  count : pos_t;
  -- ghost: words captured by each receiver from each sender
  taken : array [tile_t] of array [tile_t] of array [idx_t] of boolean;
  -- ghost: cycles since the last capture, injection, freed slot or step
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

function program(t: tile_t): boolean;
begin
  return (PROGRAMS >> t) % 2 = 1;
end;

function words_of(t: tile_t): cnt_t;
begin
  if program(t) then
    return PROGRAM_WORDS;
  end;
  return WORDS;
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

-- Register in front of each tap: tap 0 takes the last return-path register.
function input_of(t: tile_t): pos_t;
begin
  if t = 0 then
    return LAP - 1;
  end;
  return t - 1;
end;

-- Words the other tiles have written so far, and all they will write.
function sent_to(t: tile_t): recv_t;
var sum: recv_t;
begin
  sum := 0;
  for o: tile_t do
    if o != t then
      sum := sum + tile[o].written;
    end;
  end;
  return sum;
end;

function due_to(t: tile_t): recv_t;
var sum: recv_t;
begin
  sum := 0;
  for o: tile_t do
    if o != t & tile[o].stopped then
      sum := sum + tile[o].written;
    elsif o != t then
      sum := sum + words_of(o);
    end;
  end;
  return sum;
end;

-- Words that a program may wait for: all words of a free tile that was
-- never reset, and those that another program has already written.
function ready_for(t: tile_t): recv_t;
var sum: recv_t;
begin
  sum := 0;
  for o: tile_t do
    if o != t & (tile[o].stopped | program(o)) then
      sum := sum + tile[o].written;
    elsif o != t then
      sum := sum + words_of(o);
    end;
  end;
  return sum;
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

procedure give_up(t: tile_t);
begin
  tile[t].pending := false;
  undefine tile[t].marked;
end;

procedure tap(t: tile_t; var w: word_t);
var injected, lap_over, can_send, reserved: boolean;
begin
  injected := false;
  can_send := tile[t].run & !second_lap(t);
  lap_over := false;
  if tile[t].pending then
    lap_over := tile[t].marked = count;
  end;
  tile[t].resend[count] := false;

  if w.valid & w.hops != 0 then
    -- a word of another sender
    receive(t, w);
    if tile[t].run & !tile[t].pending & tile[t].waited = RESERVE_AFTER & !w.resv
       & (w.got[N - w.hops] | !MARK_TAKEN) then
      w.resv := true;
      tile[t].pending := true;
      tile[t].marked := count;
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
  if !w.valid & can_send & tile[t].injected < tile[t].written
     & ((w.resv & tile[t].pending) | (!w.resv & (TAKE_FREE | !tile[t].pending))) then
    reserved := w.resv;
    w.valid := true;
    w.hops  := N - 1;
    for d: dist_t do
      w.got[d] := false;
    end;
    w.resv  := false;
    w.src   := t;
    w.idx   := tile[t].injected;
    tile[t].injected := tile[t].injected + 1;
    if reserved | !KEEP_ON_FREE | tile[t].injected = tile[t].written then
      give_up(t);
    end;
    tile[t].waited := 0;
    injected := true;
    moved := true;
  end;

  -- A reserver that lets a reserved slot pass gives up its reservation.
  if EXPIRE & tile[t].pending & !w.valid & w.resv then
    give_up(t);
  end;

  -- The marked slot is back one lap later and served nobody.
  if LAP_GIVE_UP & lap_over & tile[t].pending then
    give_up(t);
  end;

  if tile[t].injected = tile[t].written then
    tile[t].waited := 0;
  elsif !injected & !tile[t].pending & can_send & tile[t].waited < RESERVE_AFTER then
    tile[t].waited := tile[t].waited + 1;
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
  give_up(t);
  tile[t].waited := 0;
  tile[t].written := tile[t].injected;
  tile[t].stopped := true;
end;

-- ============================================================================
-- Software
-- ============================================================================

procedure pop_fifo(t: tile_t);
begin
  for e: 0..DEPTH-1 do
    if e + 1 < DEPTH then
      tile[t].fifo[e] := tile[t].fifo[e + 1];
    end;
  end;
  undefine tile[t].fifo[DEPTH - 1];
  tile[t].used := tile[t].used - 1;
end;

-- A program issues SEND and RECV in an order of its choosing, but never more
-- than BUFFER SENDs since it last held every word sent to it (interface 6.5).
-- A run whose program would break that bound is dropped. A program that
-- waits for words that another program has not yet written stops until it
-- starts again.
procedure choose(t: tile_t; send: boolean);
var may_send, may_receive: boolean;
begin
  may_send    := tile[t].written < PROGRAM_WORDS & tile[t].sends < BUFFER;
  may_receive := tile[t].popped < ready_for(t);
  if send then
    assume may_send;
    tile[t].step := SEND;
  elsif may_receive then
    tile[t].step := RECV;
  elsif tile[t].popped < due_to(t) then
    tile[t].step := IDLE;
  else
    assume !may_send;
    tile[t].step := DONE;
  end;
end;

-- ============================================================================
-- One cycle
-- ============================================================================

-- One bit a tile in pop and in write: a pop and the write of its words for a
-- free tile, SEND as the next step and a start for a program. A program
-- starts at the latest once it holds a word.
-- A step of a program completes when the FIFO held a word or the send buffer
-- had room at the start of the cycle. reset: 0 none, 1 enter, 2 leave
ruleset pop: 0..(1 << N) - 1; write: 0..(1 << N) - 1; rst: 0..2 do
  rule "cycle"
    (rst = 0
     | (rst = 1 & RESETS > 0 & tile[RESET_TILE].run & !tile[RESET_TILE].was_reset)
     | (rst = 2 & !tile[RESET_TILE].run))
    & (forall t: tile_t do
       ((PROGRAMS >> t) % 2 = 1
        & ((write >> t) % 2 = 0 | tile[t].step = IDLE)
        & ((write >> t) % 2 = 1 | tile[t].step != IDLE | tile[t].used = 0)
        & ((pop >> t) % 2 = 0
           | (write >> t) % 2 = 1
           | (tile[t].step = RECV & tile[t].used > 0)
           | (tile[t].step = SEND & tile[t].written - tile[t].injected < BUFFER)))
       | ((PROGRAMS >> t) % 2 = 0
        & ((pop >> t) % 2 = 0 | tile[t].used > 0)
        & ((pop >> t) % 2 = 1 | tile[t].age < POP_WITHIN)
        & ((write >> t) % 2 = 0 | (!tile[t].stopped & tile[t].written < WORDS)))
     endforall)
  ==>
  var next_ring: array [pos_t] of word_t;
      w: word_t;
      stepped: array [tile_t] of boolean;
  begin
    moved := false;
    for t: tile_t do
      stepped[t] := (PROGRAMS >> t) % 2 = 1
        & ((write >> t) % 2 = 1
           | (tile[t].step = RECV & tile[t].used > 0)
           | (tile[t].step = SEND & tile[t].written - tile[t].injected < BUFFER));
    end;

    -- taps act on the registers in front of them
    for t: tile_t do
      w := ring[input_of(t)];
      tap(t, w);
      next_ring[t] := w;
    end;

    -- return path
    next_ring[N] := ring[N - 1];
    for p: pos_t do
      if p > N then
        next_ring[p] := ring[p - 1];
      end;
    end;
    ring := next_ring;

    -- free tiles at the end of the cycle
    for t: tile_t do
      if (PROGRAMS >> t) % 2 = 0 then
        if (pop >> t) % 2 = 1 then
          pop_fifo(t);
          tile[t].age := 0;
        elsif tile[t].used > 0 then
          tile[t].age := tile[t].age + 1;
        end;
        if (write >> t) % 2 = 1 then
          tile[t].written := WORDS;
        end;
      end;
    end;

    -- programs, after the writes of the free tiles
    for t: tile_t do
      if stepped[t] then
        moved := true;
        if tile[t].step = RECV then
          pop_fifo(t);
          tile[t].popped := tile[t].popped + 1;
        elsif tile[t].step = SEND then
          tile[t].written := tile[t].written + 1;
          tile[t].sends := tile[t].sends + 1;
        end;
      end;
    end;
    for t: tile_t do
      if (PROGRAMS >> t) % 2 = 1 & tile[t].popped = sent_to(t) then
        tile[t].sends := 0;
      end;
      if stepped[t] then
        choose(t, (pop >> t) % 2 = 1);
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
    undefine tile[t].marked;
    tile[t].waited := 0;
    tile[t].written := 0;
    tile[t].injected := 0;
    tile[t].stopped := false;
    tile[t].popped := 0;
    tile[t].sends := 0;
    if program(t) then
      tile[t].step := IDLE;
    else
      tile[t].step := DONE;
    end;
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

cover "a program waits on a full send buffer with a full FIFO"
  exists t: tile_t do
    tile[t].step = SEND & tile[t].written - tile[t].injected = BUFFER
    & tile[t].used = DEPTH
  endexists;

cover "every program has finished"
  forall t: tile_t do tile[t].step = DONE endforall;

invariant "a reservation is pending only while a word waits"
  forall t: tile_t do !tile[t].pending | has_word(t) endforall;

-- Idle with every word written and no reset: no program waits on a RECV.
invariant "every program finishes"
  !finished() | tile[RESET_TILE].was_reset
  | (exists t: tile_t do !program(t) & tile[t].written < WORDS endexists)
  | (forall t: tile_t do
       tile[t].step = DONE | tile[t].step = SEND
       | (tile[t].step = IDLE & tile[t].popped >= ready_for(t))
     endforall);
