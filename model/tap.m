-- =============================================================================
-- tap.m : one ring tap, cycle by cycle, against an abstract ring
-- =============================================================================

-- The tap sits in a ring of three tiles. Every slot passes it once a lap, so
-- the ring is held as the word that the tap sent into each slot, and the two
-- other tiles act on that word in one step before it comes back.

-- ============================================================================
-- Sizes
-- ============================================================================

const
  N             : 3;      -- taps in the ring
  LAP           : 3;      -- slots in the ring
  BUFFER        : 2;      -- send buffer entries, and the credits of issue
  DEPTH         : 1;      -- receive FIFO entries
  OWN_WORDS     : 2;      -- words this tile sends
  OTHER_WORDS   : 2;      -- words of the tile upstream, one less two taps up
  RESERVE_AFTER : 1;      -- cycles the oldest send waits before it reserves
  ALLOW_EARLY_ENABLE : false; -- receive enable within a lap of a reset
  RESETS        : 1;      -- resets of the tile
  TOGGLES       : 0;      -- changes of the receive enable, besides reset

  -- reservation rule of interface 6.4, false for the rule it replaced
  MEND          : true;
  MARK_TAKEN    : MEND;   -- mark only a word whose bit the tap leaves set
  TAKE_FREE     : MEND;   -- a tap with a reservation still takes a free slot
  LAP_GIVE_UP   : MEND;   -- a reservation ends when its slot comes round again
  KEEP_ON_FREE  : MEND;   -- a free slot taken keeps the reservation for the next word

type
  pos_t   : 0..LAP-1;
  hops_t  : 0..N-1;
  dist_t  : 1..N-1;
  src_t   : 0..N-1;           -- 0 is this tile, else the distance of the sender
  seq_t   : 0..OWN_WORDS;
  lap_t   : 1..2;
  buf_t   : 0..BUFFER;
  fifo_t  : 0..DEPTH;
  wait_t  : 0..RESERVE_AFTER;

  -- src, seq and lap are ghost fields: the tap never reads them.
  word_t : record
    valid : boolean;
    hops  : hops_t;
    got   : array [dist_t] of boolean;
    resv  : boolean;
    src   : src_t;
    seq   : seq_t;
    lap   : lap_t;
  end;

var
  ring      : array [pos_t] of word_t;
  place     : pos_t;              -- slot at the tap, keeps moving in reset
  count     : pos_t;              -- slot count of the tap, held in reset
  run       : boolean;
  enable    : boolean;

  -- receive tables
  used      : fifo_t;
  blocked   : array [dist_t] of boolean;
  refused   : array [dist_t] of pos_t;

  -- send tables
  resend    : array [pos_t] of boolean;
  settled   : boolean;
  sendbuf   : array [0..BUFFER-1] of seq_t;
  held      : buf_t;
  pending   : boolean;
  resv_slot : pos_t;              -- slot count of the marked word
  waited    : wait_t;

  written   : seq_t;

  -- ghost
  next_own  : seq_t;              -- next own word to inject
  sent      : array [dist_t] of seq_t;
  last      : array [dist_t] of seq_t;
  gap       : array [dist_t] of boolean;
  refused_seq : array [dist_t] of seq_t;
  resets    : 0..RESETS;
  toggles   : 0..TOGGLES;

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

function second_lap_of(s: src_t; skip: pos_t): boolean;
begin
  return exists p: pos_t do
    p != skip & ring[p].valid & ring[p].src = s & ring[p].lap = 2
  endexists;
end;

-- A new word of another tile, sent only when that tile may send.
procedure other_sends(s: dist_t; var w: word_t; pass: boolean);
begin
  if sent[s] < OTHER_WORDS - (s - 1) & !second_lap_of(s, place) then
    w.valid := true;
    w.hops  := N - s;
    w.got[s] := false;
    w.got[N - s] := pass & s = 2;
    w.resv  := false;
    w.src   := s;
    w.seq   := sent[s];
    w.lap   := 1;
    sent[s] := sent[s] + 1;
  end;
end;

-- ============================================================================
-- The other two tiles, between two passes of a slot
-- ============================================================================

-- choice bits: 0 receive, 1 send, 2 sender or reserve
procedure rest_of_ring(var w: word_t; e: 0..7);
var pass, send, pick: boolean;
    s: dist_t;
begin
  pass := e % 2 = 1;
  send := (e / 2) % 2 = 1;
  pick := (e / 4) % 2 = 1;

  if w.valid & w.src = 0 then
    -- own word: the others may take it and may reserve it
    w.got[1] := w.got[1] | pass;
    w.got[2] := w.got[2] | send;
    w.resv   := w.resv | pick;
    w.hops   := 0;

  elsif w.valid then
    -- a word of another tile reaches its sender
    s := w.src;
    w.got[N - s] := w.got[N - s] | pass;
    if complete(w) then
      if w.resv then
        clear_word(w);
        w.resv := true;
        w.hops := N - s;
      else
        clear_word(w);
        if send then
          if pick then
            other_sends(1, w, pass);
          else
            other_sends(2, w, pass);
          end;
        end;
      end;
    else
      w.lap  := 2;
      w.hops := N - s;
    end;

  elsif w.resv & !isundefined(w.hops) then
    -- empty reserved slot: taken by a reserving tile or passed on
    if send then
      clear_word(w);
      if pick then
        other_sends(1, w, pass);
      else
        other_sends(2, w, pass);
      end;
    elsif w.hops <= 2 then
      clear_word(w);
    else
      w.hops := w.hops - 2;
    end;

  else
    clear_word(w);
    if send then
      if pick then
        other_sends(1, w, pass);
      else
        other_sends(2, w, pass);
      end;
    end;
  end;
end;

-- Choices that would not change the outcome are left at zero, so every
-- outcome is reached by one rule only.
function canonical(w: word_t; e: 0..7): boolean;
var pass, send, pick: boolean;
    s: dist_t;
begin
  pass := e % 2 = 1;
  send := (e / 2) % 2 = 1;
  pick := (e / 4) % 2 = 1;

  if w.valid & w.src = 0 then
    return !(pass & w.got[1]) & !(send & w.got[2]) & !(pick & w.resv);
  elsif w.valid then
    s := w.src;
    if pass & w.got[N - s] then
      return false;
    end;
    if w.resv | !(w.got[s] & (w.got[N - s] | pass)) then
      return !send & !pick;
    end;
  end;
  return (send | !pick) & (send | !pass | w.valid) & !(pick & pass & !w.valid);
end;

-- ============================================================================
-- Tap, as in the RTL
-- ============================================================================

procedure tap(var w: word_t; pop: boolean);
var d: dist_t;
    own, other, mine, open, room, capture, skip, refuse: boolean;
    complete_own, free_slot, reserved_slot, eligible, inject, mark: boolean;
    lap_over, waiting: boolean;
begin
  -- receive FIFO pop in X frees its entry for a capture in the same cycle
  room := used < DEPTH | pop;
  if pop then
    assert used > 0 "pop of an empty FIFO";
    used := used - 1;
  end;

  own   := w.valid & w.hops = 0;
  other := w.valid & w.hops != 0;
  capture := false;
  skip := false;
  refuse := false;

  -- receive
  if other then
    d := N - w.hops;
    mine := !w.got[d];
    open := !blocked[d] | refused[d] = count;
    if mine & !(run & enable) then
      skip := true;
    elsif mine & open & room then
      capture := true;
    elsif mine then
      refuse := true;
    end;

    if capture then
      if blocked[d] then
        assert w.seq = refused_seq[d] "refused slot holds another word";
      end;
      if gap[d] then
        assert w.seq > last[d] | last[d] = OWN_WORDS "word captured out of order";
      else
        assert w.seq = last[d] + 1 | (last[d] = OWN_WORDS & w.seq = 0) "word missed or out of order";
      end;
      last[d] := w.seq;
      gap[d] := false;
      used := used + 1;
      blocked[d] := false;
      undefine refused[d];
      undefine refused_seq[d];
      w.got[d] := true;
    elsif skip then
      if blocked[d] & refused[d] = count then
        blocked[d] := false;
        undefine refused[d];
        undefine refused_seq[d];
      end;
      gap[d] := true;
      w.got[d] := true;
    elsif refuse & !blocked[d] then
      blocked[d] := true;
      refused[d] := count;
      refused_seq[d] := w.seq;
    end;
  end;

  -- slot state for injection
  complete_own  := own & complete(w);
  free_slot     := (!w.valid & !w.resv)
                   | (complete_own & !w.resv)
                   | (!w.valid & w.resv & w.hops = 0);
  reserved_slot := (!w.valid & w.resv & w.hops != 0)
                   | (complete_own & w.resv);
  waiting  := held > 0;
  eligible := run & settled & held > 0
              & !exists p: pos_t do p != count & resend[p] endexists;
  inject := eligible & ((free_slot & (TAKE_FREE | !pending)) | (reserved_slot & pending));
  mark := run & settled & held > 0 & !pending & waited = RESERVE_AFTER & other & !w.resv
          & (!refuse | !MARK_TAKEN);
  lap_over := false;
  if pending then
    lap_over := LAP_GIVE_UP & resv_slot = count;
  end;

  if inject then
    assert !second_lap_of(0, place) "injection while an own word is on a second lap";
  end;

  -- outgoing word
  resend[count] := own & !complete(w);
  if inject then
    assert sendbuf[0] = next_own "send buffer out of order";
    w.valid := true;
    w.hops  := N - 1;
    for k: dist_t do
      w.got[k] := false;
    end;
    w.resv  := false;
    w.src   := 0;
    undefine w.seq;
    w.lap   := 1;
    next_own := next_own + 1;
    for k: 0..BUFFER-2 do
      if k + 1 < held then
        sendbuf[k] := sendbuf[k + 1];
      else
        undefine sendbuf[k];
      end;
    end;
    undefine sendbuf[BUFFER - 1];
    held := held - 1;
  elsif other then
    w.hops := w.hops - 1;
    if mark then
      w.resv := true;
    end;
  elsif own & complete(w) then
    if w.resv then
      clear_word(w);
      w.resv := true;
      w.hops := N - 1;
    else
      clear_word(w);
    end;
  elsif own then
    w.hops := N - 1;
    w.lap  := 2;
  elsif w.resv & w.hops != 0 then
    w.hops := w.hops - 1;
  else
    clear_word(w);
  end;

  -- reservation
  if mark then
    pending := true;
    resv_slot := count;
  elsif pending & (reserved_slot | lap_over | !waiting | (inject & !KEEP_ON_FREE)) then
    pending := false;
    undefine resv_slot;
  end;
  if inject | pending | held = 0 | !run then
    waited := 0;
  elsif eligible & waited < RESERVE_AFTER then
    waited := waited + 1;
  end;

end;

-- ============================================================================
-- Reset
-- ============================================================================

procedure reset_tile();
begin
  used := 0;
  for d: dist_t do
    blocked[d] := false;
    undefine refused[d];
    undefine refused_seq[d];
    gap[d] := true;
  end;
  settled := false;
  undefine sendbuf;
  held := 0;
  pending := false;
  undefine resv_slot;
  waited := 0;
  -- words written but not injected are lost with the buffer
  written := next_own;
  count := 0;
  enable := false;
end;

-- ============================================================================
-- One cycle
-- ============================================================================

-- e: the other tiles; send: buffer write in stage 2; pop: RECV in X;
-- rx: receive enable for the next cycle; rst: 0 run, 1 hold in reset
ruleset e: 0..7; send: boolean; pop: boolean; rx: boolean; rst: 0..1 do
  rule "cycle"
    canonical(ring[place], e)
    & (!send | (run & held < BUFFER & written < OWN_WORDS))
    & (!rx | settled | ALLOW_EARLY_ENABLE)
    & (rx = enable | toggles < TOGGLES | (rx & resets > 0))
    & (rst = 0 | !run | resets < RESETS)
    & (!pop | (run & used > 0))
  ==>
  var w: word_t;
  begin
    -- tap and outgoing register
    w := ring[place];
    rest_of_ring(w, e);
    tap(w, pop);
    ring[place] := w;
    place := (place + 1) % LAP;

    -- buffer write at the end of stage 2
    if send then
      sendbuf[held] := written;
      held := held + 1;
      written := written + 1;
    end;

    -- settle lap and cycle count
    if run & count = LAP - 1 then
      settled := true;
    end;
    if run then
      count := (count + 1) % LAP;
    end;
    if rx != enable & !(rx & resets > 0) then
      toggles := toggles + 1;
    end;
    enable := rx;

    if rst = 1 then
      if run then
        resets := resets + 1;
      end;
      run := false;
      reset_tile();
    else
      run := true;
    end;
  end;
end;

-- ============================================================================
-- Start and properties
-- ============================================================================

startstate
begin
  for p: pos_t do
    clear_word(ring[p]);
    resend[p] := false;
  end;
  run := true;
  place := 0;
  next_own := 0;
  resets := 0;
  toggles := 0;
  reset_tile();
  settled := true;
  enable := true;
  for d: dist_t do
    sent[d] := 0;
    last[d] := OWN_WORDS;
    gap[d] := false;
  end;
end;

cover "a sender is blocked"
  exists d: dist_t do blocked[d] endexists;

cover "a reservation is pending"
  pending;

cover "an own word on a second lap"
  exists p: pos_t do resend[p] endexists;

cover "an own word reserved by another tile"
  exists p: pos_t do ring[p].valid & ring[p].src = 0 & ring[p].resv endexists;

cover "an own word freed as an empty reserved slot"
  exists p: pos_t do !ring[p].valid & ring[p].resv & ring[p].hops = N - 1 endexists;
