-- ============================================================================
-- tracker_messages.m : reorder tracker arrival rules against a lossy sender
-- ============================================================================

-- Sizes are cut to the smallest at which requests collide. The window is two
-- fragments, the reach one block past it, the overflow table has two entries
-- and every use of a transfer has five fragments. One transfer is checked in
-- full. A second transfer only takes and frees overflow entries at any time,
-- because two full senders exceed five minutes. The network is a bag with at
-- most one copy of each (generation, sequence), and it loses, duplicates and
-- reorders copies. Ack events reach the sender at once and in order. The
-- tracker handles one arrival or merge operation at a time, so the update
-- pipeline and its forwarding are not in this model. Left out: rule 5 (an
-- honest sender never sends at or past its count), the sequence limit of
-- 32,767, the merge queue depth, credits and every rate.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  TRANSFERS : 1;
  OTHER     : TRANSFERS;
  FRAGMENTS : 5;
  WINDOW    : 2;
  ENTRIES   : 2;
  LAST_BLOCK: (FRAGMENTS - 1) / WINDOW;

  -- Copies of a use still in the network when the next use of the number
  -- completes are dropped. The one-bit generation cannot tell them from the
  -- use after that, so the network lifetime must be shorter than one use.
  LIFETIME_BOUND: true;

type
  Transfer  : 0..TRANSFERS-1;
  Owner     : 0..TRANSFERS;
  Sequence  : 0..FRAGMENTS-1;
  Position  : 0..FRAGMENTS;
  Slot      : 0..WINDOW-1;
  Block     : 0..LAST_BLOCK;
  Entry     : 0..ENTRIES-1;
  Generation: 0..1;
  Number    : -FRAGMENTS..4 * FRAGMENTS;

  Context: record
    open      : boolean;
    base      : Position;
    count     : Position;
    generation: Generation;
  end;

  OverflowEntry: record
    valid   : boolean;
    transfer: Owner;
    block   : Block;
    map     : array [Slot] of boolean;
  end;

  Sender: record
    generation: Generation;
    done      : boolean;
  end;

  Outcome: enum { ACCEPTED, DUPLICATE, NACK, OUT_OF_RANGE, STALE, MERGED };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  context : array [Transfer] of Context;
  window  : array [Transfer] of array [Slot] of boolean;
  overflow: array [Entry] of OverflowEntry;
  merge   : array [Transfer] of boolean;
  sender  : array [Transfer] of Sender;
  network : array [Transfer] of array [Generation] of array [Sequence] of boolean;

  -- accepted in the current use, which is what the sender has learned
  held    : array [Transfer] of array [Sequence] of boolean;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function complete(t: Transfer): boolean;
begin
  return context[t].open & context[t].count != 0
         & context[t].base = context[t].count;
end;

function in_window(t: Transfer; s: Number): boolean;
begin
  return s >= context[t].base & s < context[t].base + WINDOW;
end;

function entry_of(t: Owner; b: Number): Number;
begin
  for e: Entry do
    if overflow[e].valid then
      if overflow[e].transfer = t & overflow[e].block = b then
        return e;
      endif;
    endif;
  endfor;
  return -1;
end;

function free_entry(): Number;
begin
  for e: Entry do
    if !overflow[e].valid then
      return e;
    endif;
  endfor;
  return -1;
end;

function map_empty(e: Entry): boolean;
begin
  for i: Slot do
    if overflow[e].map[i] then
      return false;
    endif;
  endfor;
  return true;
end;

procedure release_entry(e: Entry);
begin
  overflow[e].valid := false;
  undefine overflow[e].transfer;
  undefine overflow[e].block;
  undefine overflow[e].map;
end;

procedure clear_window(t: Transfer);
begin
  for i: Slot do
    window[t][i] := false;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Window update
-- ----------------------------------------------------------------------------

-- Advance over the run, move overflow bits that now lie in the window, and
-- schedule a merge when the bit at the new base came from the table.
procedure advance(t: Transfer);
var
  old_base: Position;
  moved   : array [Slot] of boolean;
  s       : Number;
begin
  old_base := context[t].base;
  while context[t].base < FRAGMENTS & window[t][context[t].base % WINDOW] do
    window[t][context[t].base % WINDOW] := false;
    context[t].base := context[t].base + 1;
  endwhile;
  assert context[t].base >= old_base "cumulative went back";

  for i: Slot do
    moved[i] := false;
  endfor;
  for e: Entry do
    if overflow[e].valid then
      if overflow[e].transfer = t then
        for i: Slot do
          s := overflow[e].block * WINDOW + i;
          if overflow[e].map[i] & in_window(t, s) then
            window[t][i] := true;
            moved[i] := true;
            overflow[e].map[i] := false;
          endif;
        endfor;
        if map_empty(e) then
          release_entry(e);
        endif;
      endif;
    endif;
  endfor;
  if context[t].base < FRAGMENTS then
    if moved[context[t].base % WINDOW] then
      merge[t] := true;
    endif;
  endif;

  if complete(t) then
    for e: Entry do
      if overflow[e].valid then
        if overflow[e].transfer = t then
          release_entry(e);
        endif;
      endif;
    endfor;
    if LIFETIME_BOUND then
      for s2: Sequence do
        network[t][1 - context[t].generation][s2] := false;
      endfor;
    endif;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Sender side of an ack event
-- ----------------------------------------------------------------------------

-- Every event reaches the sender of its transfer. An event that the sender's
-- state does not expect is an error.
procedure deliver_event(t: Transfer; g: Generation; s: Sequence; outcome: Outcome);
begin
  if outcome = MERGED then
    assert context[t].generation = sender[t].generation | complete(t)
      "merge event for another use";
  elsif g = sender[t].generation then
    assert outcome != STALE "current use taken as stale";
    assert outcome != OUT_OF_RANGE "current use out of range";
    assert context[t].generation = g "event carries another generation";
    if outcome = DUPLICATE then
      assert held[t][s] "duplicate of a fragment never accepted";
    endif;

  else
    assert outcome = STALE | (outcome = DUPLICATE & complete(t))
      "late copy of the previous use changed the transfer";
  endif;

  if context[t].open & context[t].generation = sender[t].generation
     & complete(t) then
    sender[t].done := true;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Arrival rules
-- ----------------------------------------------------------------------------

procedure arrive(t: Transfer; g: Generation; s: Sequence);
var
  outcome: Outcome;
  e      : Number;
  d      : Number;
begin
  -- state and generation
  if !context[t].open then
    context[t].open := true;
    context[t].base := 0;
    context[t].count := 0;
    context[t].generation := g;
    clear_window(t);
  elsif complete(t) & context[t].generation = g then
    deliver_event(t, g, s, DUPLICATE);
    return;
  elsif complete(t) then
    context[t].base := 0;
    context[t].count := 0;
    context[t].generation := g;
    clear_window(t);
  elsif context[t].generation != g then
    deliver_event(t, g, s, STALE);
    return;
  endif;

  -- position
  d := s - context[t].base;
  if context[t].count != 0 & s >= context[t].count then
    outcome := OUT_OF_RANGE;
  elsif d < 0 then
    outcome := DUPLICATE;
  elsif d < WINDOW then
    if window[t][s % WINDOW] then
      outcome := DUPLICATE;
    else
      window[t][s % WINDOW] := true;
      outcome := ACCEPTED;
    endif;
  elsif d < 2 * WINDOW then
    e := entry_of(t, s / WINDOW);
    if e >= 0 then
      if overflow[e].map[s % WINDOW] then
        outcome := DUPLICATE;
      else
        overflow[e].map[s % WINDOW] := true;
        outcome := ACCEPTED;
      endif;
    else
      e := free_entry();
      if e >= 0 then
        overflow[e].valid := true;
        overflow[e].transfer := t;
        overflow[e].block := s / WINDOW;
        for i: Slot do
          overflow[e].map[i] := (i = s % WINDOW);
        endfor;
        outcome := ACCEPTED;
      else
        outcome := NACK;
      endif;
    endif;
  else
    outcome := NACK;
  endif;

  if outcome = ACCEPTED then
    if g = sender[t].generation then
      held[t][s] := true;
    endif;
    if s = FRAGMENTS - 1 & context[t].count = 0 then
      context[t].count := s + 1;
    endif;
    advance(t);
  endif;
  deliver_event(t, g, s, outcome);
end;

procedure merge_operation(t: Transfer);
begin
  merge[t] := false;
  if context[t].open & !complete(t) then
    advance(t);
  endif;
  deliver_event(t, context[t].generation, 0, MERGED);
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  for t: Transfer do
    context[t].open := false;
    context[t].base := 0;
    context[t].count := 0;
    context[t].generation := 0;
    clear_window(t);
    merge[t] := false;
    sender[t].generation := 0;
    sender[t].done := false;
    for s: Sequence do
      held[t][s] := false;
      for g: Generation do
        network[t][g][s] := false;
      endfor;
    endfor;
  endfor;
  for e: Entry do
    release_entry(e);
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

ruleset t: Transfer do

  ruleset s: Sequence do
    rule "send"
      !sender[t].done & !held[t][s]
      & !network[t][sender[t].generation][s]
    ==>
    begin
      network[t][sender[t].generation][s] := true;
    end;
  end;

  ruleset g: Generation; s: Sequence do
    rule "arrive"
      network[t][g][s]
    ==>
    begin
      network[t][g][s] := false;
      arrive(t, g, s);
    end;

    rule "arrive and keep a copy"
      network[t][g][s]
    ==>
    begin
      arrive(t, g, s);
    end;

    rule "lose"
      network[t][g][s]
    ==>
    begin
      network[t][g][s] := false;
    end;
  end;

  rule "merge operation"
    merge[t]
  ==>
  begin
    merge_operation(t);
  end;

  -- A new use of the number takes the other generation. Copies of the use
  -- before the last one must have left the network.
  rule "reuse"
    sender[t].done
    & forall s: Sequence do !network[t][1 - sender[t].generation][s] endforall
  ==>
  begin
    sender[t].generation := 1 - sender[t].generation;
    sender[t].done := false;
    for s: Sequence do
      held[t][s] := false;
    endfor;
  end;

end;

-- ----------------------------------------------------------------------------
-- Second transfer
-- ----------------------------------------------------------------------------

ruleset b: Block; i: Slot do
  rule "other transfer takes an entry"
    b > 0 & free_entry() >= 0 & entry_of(OTHER, b) < 0
  ==>
  var
    e: Entry;
  begin
    e := free_entry();
    overflow[e].valid := true;
    overflow[e].transfer := OTHER;
    overflow[e].block := b;
    for j: Slot do
      overflow[e].map[j] := (j = i);
    endfor;
  end;
end;

ruleset e: Entry do
  rule "other transfer frees an entry"
    overflow[e].valid & overflow[e].transfer = OTHER
  ==>
  begin
    release_entry(e);
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- Cumulative and sack cover only fragments accepted in this use
invariant "recorded fragments were accepted"
  forall t: Transfer do
    (context[t].open & context[t].generation = sender[t].generation)
    ->
    forall s: Sequence do
      ((s < context[t].base | (in_window(t, s) & window[t][s % WINDOW]))
       -> held[t][s])
    endforall
  endforall;

-- No accepted fragment is lost
invariant "accepted fragments stay recorded"
  forall t: Transfer do
    (context[t].open & context[t].generation = sender[t].generation)
    ->
    forall s: Sequence do
      held[t][s] ->
        (s < context[t].base
         | (in_window(t, s) & window[t][s % WINDOW])
         | exists e: Entry do
             overflow[e].valid & overflow[e].transfer = t
             & overflow[e].block = s / WINDOW & overflow[e].map[s % WINDOW]
           endexists)
    endforall
  endforall;

-- Table ownership and leaks
invariant "overflow entries belong to an open transfer"
  forall e: Entry do
    (overflow[e].valid & overflow[e].transfer != OTHER) ->
      (context[overflow[e].transfer].open & !complete(overflow[e].transfer)
       & !map_empty(e)
       & forall i: Slot do
           overflow[e].map[i] ->
             (overflow[e].block * WINDOW + i >= context[overflow[e].transfer].base + WINDOW
              & overflow[e].block * WINDOW + i < context[overflow[e].transfer].base + 2 * WINDOW
              & (context[overflow[e].transfer].generation = sender[overflow[e].transfer].generation
                 -> held[overflow[e].transfer][overflow[e].block * WINDOW + i]))
         endforall)
  endforall;

invariant "one entry per transfer and block"
  forall e: Entry do
    forall f: Entry do
      (e < f & overflow[e].valid & overflow[f].valid)
      -> !(overflow[e].transfer = overflow[f].transfer
           & overflow[e].block = overflow[f].block)
    endforall
  endforall;

-- A run at the base is never left without a merge operation to advance it
invariant "no stranded run"
  forall t: Transfer do
    (context[t].open & !complete(t) & !merge[t])
    -> !window[t][context[t].base % WINDOW]
  endforall;

invariant "complete transfers hold nothing"
  forall t: Transfer do
    complete(t) -> forall i: Slot do !window[t][i] endforall
  endforall;

liveness "every use can complete"
  forall t: Transfer do sender[t].done endforall;
