-- ============================================================================
-- update_pipeline.m : tracker update pipeline, cycle by cycle
-- ============================================================================

-- One update pipeline serves one bank with two rows (transfers 0 and 1). The
-- window is four fragments, the reach one block past it and the overflow
-- table has two entries. Transfer 0 sends fragments 0 to 7 of generation 0
-- (7 is last) and fragments 0 and 4 of generation 1. Transfer 1 sends
-- fragments 0 and 8 of generation 0, enough to share the bank, the forwarding
-- paths and the table. Every op is checked at W against a sequential model
-- of the arrival rules held in the state, and the stored state of a transfer
-- with nothing in flight must equal it.
--
-- Left out: the bank queue (the input offers a descriptor only when D can
-- issue it), result credits (a stall input holds D for a cycle instead), a
-- merge queue deeper than the two rows, the count compare of rule 5 (taken
-- from the forwarded context), and a second pipeline allocating in the same
-- cycle. Drain is shown by the progress of merge chains, not by a liveness
-- search, which takes hours at this size.
--
-- With two entries the table is never full while W empties an entry, so
-- run_models.sh also checks this model with ENTRIES at 1.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  TRANSFERS: 2;
  FRAGMENTS: 9;
  WINDOW   : 4;
  ENTRIES  : 2;
  BLOCKS   : 3;
  QUEUE    : 4;

  -- accept the short base of an op right behind a W that moved bits in
  LAG_ALLOWED: true;
  T0_LAST  : 7;
  T0_INPUTS: T0_LAST + 3;
  INPUTS   : T0_INPUTS + 2;

type
  Transfer  : 0..TRANSFERS-1;
  Sequence  : 0..FRAGMENTS-1;
  Position  : 0..FRAGMENTS;
  Slot      : 0..WINDOW-1;
  Block     : 0..BLOCKS-1;
  Entry     : 0..ENTRIES-1;
  EntryRef  : -1..ENTRIES-1;
  Generation: 0..1;
  Number    : -4 * FRAGMENTS..4 * FRAGMENTS;
  Choice    : 0..INPUTS+1;
  QueueIndex: 0..TRANSFERS-1;
  QueueCount: 0..TRANSFERS;

  Window: array [Slot] of boolean;

  Context: record
    open      : boolean;
    base      : Position;
    count     : Position;
    generation: Generation;
  end;

  Class  : enum { BELOW, IN_WINDOW, NEXT_BLOCK, BEYOND_NEXT, BEYOND };
  Outcome: enum { ACCEPTED, DUPLICATE, NACK, OUT_OF_RANGE, STALE, MERGED };
  Request: enum { NO_REQUEST, SET_BIT, ALLOCATE };

  Op: record
    valid     : boolean;
    merge     : boolean;
    transfer  : Transfer;
    sequence  : Sequence;
    generation: Generation;
  end;

  -- M register: read data captured at the end of R
  MStage: record
    op      : Op;
    read_ctx: Context;
    read_win: Window;
  end;

  -- U register: outputs of M
  UStage: record
    op          : Op;
    ctx         : Context;
    win         : Window;
    class_base  : Class;
    class_zero  : Class;
    hit         : EntryRef;
    hit_bit     : boolean;
  end;

  -- W register: outputs of U, also the U->U forward source
  WStage: record
    op          : Op;
    ctx         : Context;
    win         : Window;
    consumed    : Window;
    crossed     : boolean;
    fresh       : boolean;
    forwarded   : boolean;
    window_set  : boolean;
    refused     : boolean;
    outcome     : Outcome;
    request     : Request;
    req_entry   : EntryRef;
    req_block   : Block;
    req_slot    : Slot;
  end;

  Carry: record
    valid   : boolean;
    transfer: Transfer;
    bits    : Window;
  end;

  OverflowEntry: record
    valid   : boolean;
    transfer: Transfer;
    block   : Block;
    map     : Window;
  end;

  Table     : array [Entry] of OverflowEntry;
  ClearMaps : array [Entry] of Window;
  ClearFlags: array [Entry] of boolean;

  Event: record
    outcome   : Outcome;
    cumulative: Position;
    sack      : Window;
    complete  : boolean;
    generation: Generation;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  memory_ctx: array [Transfer] of Context;
  memory_win: array [Transfer] of Window;
  overflow  : Table;

  r_stage   : Op;
  m_stage   : MStage;
  u_stage   : UStage;
  w_stage   : WStage;
  carry     : Carry;

  merge_queue: array [QueueIndex] of Transfer;
  merge_count: QueueCount;

  -- sequential model: context and the set of received fragments of the use
  golden_ctx     : array [Transfer] of Context;
  golden_received: array [Transfer] of array [Sequence] of boolean;

-- ----------------------------------------------------------------------------
-- Common functions
-- ----------------------------------------------------------------------------

function complete(c: Context): boolean;
begin
  return c.open & c.count != 0 & c.base = c.count;
end;

function block_of(p: Number): Number;
begin
  return p / WINDOW;
end;

function classify(base: Number; s: Number): Class;
var
  d: Number;
begin
  d := s - base;
  if d < 0 then
    return BELOW;
  elsif d < WINDOW then
    return IN_WINDOW;
  elsif d < 2 * WINDOW then
    return NEXT_BLOCK;
  else
    return BEYOND;
  endif;
end;

-- M splits beyond into one block past the reach and further, so that U
-- can pull a fragment back into the reach when the previous U moved the base
function classify_m(base: Number; s: Number): Class;
begin
  if s - base >= 2 * WINDOW & s - base < 3 * WINDOW then
    return BEYOND_NEXT;
  endif;
  return classify(base, s);
end;

function fresh_context(g: Generation): Context;
var
  c: Context;
begin
  c.open := true;
  c.base := 0;
  c.count := 0;
  c.generation := g;
  return c;
end;

function empty_window(): Window;
var
  w: Window;
begin
  for i: Slot do
    w[i] := false;
  endfor;
  return w;
end;

procedure clear_op(var op: Op);
begin
  op.valid := false;
  undefine op.merge;
  undefine op.transfer;
  undefine op.sequence;
  undefine op.generation;
end;

function last_of(t: Transfer): Sequence;
begin
  if t = 0 then return T0_LAST; else return FRAGMENTS - 1; endif;
end;

-- ----------------------------------------------------------------------------
-- Sequential model
-- ----------------------------------------------------------------------------

function golden_window_bit(t: Transfer; p: Number): boolean;
begin
  if p < 0 | p >= FRAGMENTS then
    return false;
  endif;
  return golden_received[t][p];
end;

-- Blocks that hold received fragments past the window, over all transfers
function golden_entries_used(): Number;
var
  n: Number;
begin
  n := 0;
  for t: Transfer do
    for b: Block do
      if exists s: Sequence do
           golden_received[t][s] & block_of(s) = b
           & s >= golden_ctx[t].base + WINDOW
         endexists then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

-- The base advances over the run inside the window only. Fragments moved in
-- from the table at the new base are left to a merge operation.
procedure golden_advance(t: Transfer);
var
  start: Position;
begin
  start := golden_ctx[t].base;
  while golden_ctx[t].base < start + WINDOW
        & golden_window_bit(t, golden_ctx[t].base) do
    golden_ctx[t].base := golden_ctx[t].base + 1;
  endwhile;
end;

-- refused: the table was full in U while W emptied an entry. That entry is
-- free only from the next cycle, so the pipeline NACKs where the sequential
-- model, which sees the free first, would allocate.
function golden_apply(op: Op; refused: boolean): Event;
var
  ev : Event;
  c  : Context;
  s  : Number;
  cls: Class;
begin
  c := golden_ctx[op.transfer];
  if op.merge then
    ev.outcome := MERGED;
    if c.open & !complete(c) then
      golden_advance(op.transfer);
    endif;
  else
    s := op.sequence;
    if !c.open | (complete(c) & c.generation != op.generation) then
      golden_ctx[op.transfer] := fresh_context(op.generation);
      for i: Sequence do
        golden_received[op.transfer][i] := false;
      endfor;
      c := golden_ctx[op.transfer];
    endif;
    if complete(c) then
      ev.outcome := DUPLICATE;
    elsif c.generation != op.generation then
      ev.outcome := STALE;
    elsif c.count != 0 & s >= c.count then
      ev.outcome := OUT_OF_RANGE;
    else
      cls := classify(c.base, s);
      if cls = BELOW | golden_received[op.transfer][s] then
        ev.outcome := DUPLICATE;
      elsif cls = BEYOND then
        ev.outcome := NACK;
      elsif cls = NEXT_BLOCK
            & !exists i: Sequence do
                 golden_received[op.transfer][i] & block_of(i) = block_of(s)
                 & i >= c.base + WINDOW
               endexists
            & (golden_entries_used() >= ENTRIES | refused) then
        ev.outcome := NACK;
      else
        ev.outcome := ACCEPTED;
        golden_received[op.transfer][s] := true;
        if s = last_of(op.transfer) & c.count = 0 then
          golden_ctx[op.transfer].count := s + 1;
        endif;
        if cls = IN_WINDOW then
          golden_advance(op.transfer);
        endif;
      endif;
    endif;
  endif;

  c := golden_ctx[op.transfer];
  ev.cumulative := c.base;
  for i: Slot do
    ev.sack[i] := golden_window_bit(op.transfer, c.base + i);
  endfor;
  ev.complete := complete(c);
  ev.generation := c.generation;
  return ev;
end;

-- ----------------------------------------------------------------------------
-- Input choices
-- ----------------------------------------------------------------------------

-- Choice 0 is an idle input, 1 to INPUTS a descriptor, INPUTS+1 a held D
function choice_transfer(c: Choice): Transfer;
begin
  if c <= T0_INPUTS then return 0; else return 1; endif;
end;

function choice_sequence(c: Choice): Sequence;
begin
  if c <= T0_LAST + 1 then
    return c - 1;
  elsif c <= T0_INPUTS then
    return (c - T0_LAST - 2) * WINDOW;
  elsif c = T0_INPUTS + 1 then
    return 0;
  else
    return FRAGMENTS - 1;
  endif;
end;

function choice_generation(c: Choice): Generation;
begin
  if c > T0_LAST + 1 & c <= T0_INPUTS then return 1; else return 0; endif;
end;

-- ----------------------------------------------------------------------------
-- Dispatch
-- ----------------------------------------------------------------------------

function in_flight(): Number;
var
  n: Number;
begin
  n := 0;
  if r_stage.valid then n := n + 1; endif;
  if m_stage.op.valid then n := n + 1; endif;
  if u_stage.op.valid then n := n + 1; endif;
  if w_stage.op.valid then n := n + 1; endif;
  return n;
end;

-- One bank, so the slot rule holds D while U has an op
function can_issue(): boolean;
begin
  return !u_stage.op.valid & merge_count + in_flight() < QUEUE;
end;

function emptied_now(e: Entry; clear_map: ClearMaps; clear_all: ClearFlags): boolean;
begin
  if !overflow[e].valid then
    return false;
  endif;
  return clear_all[e]
         | forall i: Slot do overflow[e].map[i] -> clear_map[e][i] endforall;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

procedure cycle(choice: Choice);
var
  -- W
  wt          : Transfer;
  w_written   : Window;
  w_released  : Window;
  w_carried   : Window;
  w_carry_raw : Window;
  w_ctx       : Context;
  w_event     : Event;
  w_golden    : Event;
  w_done      : boolean;
  clear_map   : ClearMaps;
  clear_all   : ClearFlags;
  next_carry  : Carry;
  merge_req   : boolean;
  pos         : Number;
  b           : Number;

  -- U
  next_w      : WStage;
  forward     : boolean;
  in_ctx      : Context;
  in_win      : Window;
  correct     : boolean;
  origin      : Class;
  hw_class    : Class;
  exact_class : Class;
  sq          : Number;
  sl          : Slot;
  start       : Position;
  entry_found : EntryRef;
  bit_found   : boolean;
  free        : EntryRef;
  set_map     : array [Entry] of Window;
  alloc       : EntryRef;
  alloc_block : Block;

  -- M
  next_u      : UStage;
  mt          : Transfer;

  -- R and D
  next_m      : MStage;
  next_r      : Op;
  q           : QueueIndex;
  present     : boolean;
begin
  for e: Entry do
    clear_map[e] := empty_window();
    clear_all[e] := false;
    set_map[e] := empty_window();
  endfor;
  alloc := -1;
  undefine alloc_block;
  merge_req := false;

  -- ------------------------------------------------------------------ W
  if w_stage.op.valid then
    wt := w_stage.op.transfer;
    w_ctx := w_stage.ctx;
    w_released := empty_window();
    w_carried := empty_window();
    w_carry_raw := empty_window();

    if complete(w_ctx) then
      for e: Entry do
        if overflow[e].valid then
          if overflow[e].transfer = wt then
            clear_all[e] := true;
          endif;
        endif;
      endfor;
    elsif w_ctx.open then
      for e: Entry do
        if overflow[e].valid then
          if overflow[e].transfer = wt
             & (overflow[e].block = block_of(w_ctx.base)
                | overflow[e].block = block_of(w_ctx.base) + 1) then
            for i: Slot do
              pos := overflow[e].block * WINDOW + i;
              if overflow[e].map[i] & pos >= w_ctx.base
                 & pos < w_ctx.base + WINDOW then
                w_released[i] := true;
                clear_map[e][i] := true;
              endif;
            endfor;
          endif;
        endif;
      endfor;
    endif;

    -- Carried bits sit where the previous W's window had them. A slot that
    -- this op consumed now stands for a fragment one window further, so the
    -- carry is masked with the consumed bits.
    if carry.valid then
      if carry.transfer = wt then
        w_carry_raw := carry.bits;
        for i: Slot do
          w_carried[i] := carry.bits[i] & !w_stage.consumed[i];
        endfor;
      endif;
    endif;

    for i: Slot do
      w_written[i] := w_stage.win[i] | w_released[i] | w_carried[i];
    endfor;

    w_event.outcome := w_stage.outcome;
    if !w_stage.op.merge & w_stage.outcome = ACCEPTED & w_stage.window_set then
      sl := w_stage.op.sequence % WINDOW;
      if w_carry_raw[sl] then
        w_event.outcome := DUPLICATE;
      endif;
    endif;
    if w_ctx.open & !complete(w_ctx) then
      sl := w_ctx.base % WINDOW;
      if w_released[sl] | w_carried[sl] then
        merge_req := true;
      endif;
    endif;

    -- Merge chains end because each link moves the base, so an idle input
    -- always drains the pipeline.
    if w_stage.op.merge & merge_req then
      assert exists i: Slot do w_stage.consumed[i] endexists
        "merge operation requests another without progress";
    endif;

    w_event.cumulative := w_ctx.base;
    for i: Slot do
      w_event.sack[i] := w_written[(w_ctx.base + i) % WINDOW];
    endfor;
    w_event.complete := complete(w_ctx);
    w_event.generation := w_ctx.generation;

    -- compare with the sequential model
    w_golden := golden_apply(w_stage.op, w_stage.refused);
    assert w_event.outcome = w_golden.outcome "event outcome differs";

    -- An op right behind another of its transfer does not see the bits that
    -- the other's W moved in. Its base may stop short of the sequential one,
    -- and the sequential model then follows the pipeline's base.
    if w_event.cumulative != w_golden.cumulative then
      assert LAG_ALLOWED & w_stage.forwarded
             & exists i: Slot do w_carry_raw[i] endexists
        "cumulative differs";
      assert forall p: Sequence do
               p < w_event.cumulative -> golden_received[wt][p]
             endforall
        "cumulative covers a fragment never received";
      golden_ctx[wt].base := w_event.cumulative;
      w_golden.cumulative := w_event.cumulative;
      for i: Slot do
        w_golden.sack[i] := golden_window_bit(wt, w_event.cumulative + i);
      endfor;
      w_golden.complete := complete(golden_ctx[wt]);
    endif;
    assert w_event.cumulative = w_golden.cumulative "cumulative differs";
    assert w_event.sack = w_golden.sack "sack differs";
    assert w_event.complete = w_golden.complete "complete differs";
    assert w_event.generation = w_golden.generation "generation differs";

    next_carry.valid := true;
    next_carry.transfer := wt;
    for i: Slot do
      next_carry.bits[i] := w_written[i] & !w_stage.win[i];
    endfor;
  else
    next_carry.valid := false;
    undefine next_carry.transfer;
    undefine next_carry.bits;
  endif;

  -- ------------------------------------------------------------------ U
  next_w.op := u_stage.op;
  if u_stage.op.valid then
    forward := w_stage.op.valid;
    if forward then
      forward := w_stage.op.transfer = u_stage.op.transfer;
    endif;
    if forward then
      in_ctx := w_stage.ctx;
      in_win := w_stage.win;
    else
      in_ctx := u_stage.ctx;
      in_win := u_stage.win;
    endif;

    next_w.fresh := false;
    next_w.refused := false;
    next_w.request := NO_REQUEST;
    undefine next_w.req_entry;
    undefine next_w.req_block;
    undefine next_w.req_slot;
    exact_class := BELOW;

    -- state and generation
    if u_stage.op.merge then
      next_w.outcome := MERGED;
    else
      if !in_ctx.open
         | (complete(in_ctx) & in_ctx.generation != u_stage.op.generation) then
        in_ctx := fresh_context(u_stage.op.generation);
        in_win := empty_window();
        next_w.fresh := true;
      endif;
      if complete(in_ctx) then
        next_w.outcome := DUPLICATE;
      elsif in_ctx.generation != u_stage.op.generation then
        next_w.outcome := STALE;
      elsif in_ctx.count != 0 & u_stage.op.sequence >= in_ctx.count then
        next_w.outcome := OUT_OF_RANGE;
      else
        next_w.outcome := ACCEPTED;
      endif;
    endif;

    -- position, from M's class corrected by the previous U
    if next_w.outcome = ACCEPTED then
      sq := u_stage.op.sequence;
      sl := sq % WINDOW;
      exact_class := classify(in_ctx.base, sq);
      correct := false;
      if next_w.fresh then
        origin := u_stage.class_zero;
      elsif forward & w_stage.fresh then
        origin := u_stage.class_zero;
        correct := true;
      elsif forward then
        origin := u_stage.class_base;
        correct := true;
      else
        origin := u_stage.class_base;
      endif;
      hw_class := origin;
      if correct then
        if origin = IN_WINDOW & w_stage.consumed[sl] then
          hw_class := BELOW;
        elsif origin = NEXT_BLOCK & w_stage.consumed[sl] then
          hw_class := IN_WINDOW;
        elsif origin = BEYOND_NEXT & w_stage.consumed[sl] then
          hw_class := NEXT_BLOCK;
        endif;
      endif;
      if hw_class = BEYOND_NEXT then
        hw_class := BEYOND;
      endif;
      assert hw_class = exact_class "U correction gives the wrong class";

      if exact_class = BELOW then
        next_w.outcome := DUPLICATE;
      elsif exact_class = IN_WINDOW then
        if in_win[sl] then
          next_w.outcome := DUPLICATE;
        else
          in_win[sl] := true;
        endif;
      elsif exact_class = BEYOND then
        next_w.outcome := NACK;
      else
        -- overflow lookup from M, corrected by the previous U's request
        entry_found := u_stage.hit;
        bit_found := u_stage.hit_bit;
        if forward & !next_w.fresh & w_stage.request != NO_REQUEST then
          if w_stage.req_block = block_of(sq) then
            if entry_found != w_stage.req_entry then
              bit_found := false;
            endif;
            entry_found := w_stage.req_entry;
            if w_stage.req_slot = sl then
              bit_found := true;
            endif;
          endif;
        endif;
        if entry_found >= 0 then
          if bit_found then
            next_w.outcome := DUPLICATE;
          else
            next_w.request := SET_BIT;
            next_w.req_entry := entry_found;
            set_map[entry_found][sl] := true;
          endif;
        else
          -- an entry that W empties in this cycle is free from the next one
          free := -1;
          for e: Entry do
            if free < 0 & !overflow[e].valid then
              free := e;
            endif;
          endfor;
          if free >= 0 then
            next_w.request := ALLOCATE;
            next_w.req_entry := free;
            alloc := free;
            alloc_block := block_of(sq);
            set_map[free][sl] := true;
          else
            next_w.outcome := NACK;
            next_w.refused := exists e: Entry do
                                emptied_now(e, clear_map, clear_all)
                              endexists;
          endif;
        endif;
        if next_w.request != NO_REQUEST then
          next_w.req_block := block_of(sq);
          next_w.req_slot := sl;
        endif;
      endif;

      if next_w.outcome = ACCEPTED & sq = last_of(u_stage.op.transfer)
         & in_ctx.count = 0 then
        in_ctx.count := sq + 1;
      endif;
    endif;

    -- run search from the base, clear the consumed bits
    next_w.consumed := empty_window();
    start := in_ctx.base;
    if in_ctx.open & !complete(in_ctx)
       & (u_stage.op.merge | (next_w.outcome = ACCEPTED & exact_class = IN_WINDOW)) then
      while in_ctx.base < start + WINDOW & in_win[in_ctx.base % WINDOW] do
        in_win[in_ctx.base % WINDOW] := false;
        next_w.consumed[in_ctx.base % WINDOW] := true;
        in_ctx.base := in_ctx.base + 1;
      endwhile;
    endif;
    next_w.crossed := block_of(in_ctx.base) != block_of(start);
    next_w.forwarded := forward;
    next_w.window_set := !u_stage.op.merge & next_w.outcome = ACCEPTED
                         & exact_class = IN_WINDOW;
    next_w.ctx := in_ctx;
    next_w.win := in_win;
  else
    undefine next_w;
    next_w.op := u_stage.op;
  endif;

  -- ------------------------------------------------------------------ M
  next_u.op := m_stage.op;
  if m_stage.op.valid then
    mt := m_stage.op.transfer;
    next_u.ctx := m_stage.read_ctx;
    next_u.win := m_stage.read_win;
    if w_stage.op.valid then
      if w_stage.op.transfer = mt then
        next_u.ctx := w_stage.ctx;
        next_u.win := w_written;
      endif;
    endif;
    if m_stage.op.merge then
      undefine next_u.class_base;
      undefine next_u.class_zero;
      next_u.hit := -1;
      next_u.hit_bit := false;
    else
      sq := m_stage.op.sequence;
      next_u.class_base := classify_m(next_u.ctx.base, sq);
      next_u.class_zero := classify_m(0, sq);

      -- an entry that W empties this cycle counts as absent
      next_u.hit := -1;
      next_u.hit_bit := false;
      for e: Entry do
        if overflow[e].valid then
          if overflow[e].transfer = mt & overflow[e].block = block_of(sq) then
            if !emptied_now(e, clear_map, clear_all) then
              next_u.hit := e;
              next_u.hit_bit := overflow[e].map[sq % WINDOW]
                                & !clear_map[e][sq % WINDOW];
            endif;
          endif;
        endif;
      endfor;
    endif;

    -- U will forward from the op now in U, so these are never read
    if next_w.op.valid then
      if next_w.op.transfer = mt then
        undefine next_u.ctx;
        undefine next_u.win;
      endif;
    endif;
  else
    undefine next_u;
    next_u.op := m_stage.op;
  endif;

  -- ------------------------------------------------------------------ R
  -- The slot rule keeps W off the bank while R reads it
  next_m.op := r_stage;
  if r_stage.valid then
    assert !w_stage.op.valid "read and write of one bank in a cycle";
    next_m.read_ctx := memory_ctx[r_stage.transfer];
    next_m.read_win := memory_win[r_stage.transfer];
  else
    undefine next_m;
    next_m.op := r_stage;
  endif;

  -- ------------------------------------------------------------------ D
  clear_op(next_r);
  if choice != INPUTS + 1 & can_issue() then
    if merge_count > 0 then
      next_r.valid := true;
      next_r.merge := true;
      next_r.transfer := merge_queue[0];
      if merge_count = 2 then
        merge_queue[0] := merge_queue[1];
      endif;
      undefine merge_queue[merge_count - 1];
      merge_count := merge_count - 1;
    elsif choice != 0 then
      next_r.valid := true;
      next_r.merge := false;
      next_r.transfer := choice_transfer(choice);
      next_r.sequence := choice_sequence(choice);
      next_r.generation := choice_generation(choice);
    endif;
  endif;

  -- ------------------------------------------------------------------ update
  if w_stage.op.valid then
    memory_ctx[wt] := w_ctx;
    memory_win[wt] := w_written;
    if merge_req then
      present := false;
      for k: QueueIndex do
        if k < merge_count then
          if merge_queue[k] = wt then
            present := true;
          endif;
        endif;
      endfor;
      if !present then
        assert merge_count < TRANSFERS "merge queue overflow";
        merge_queue[merge_count] := wt;
        merge_count := merge_count + 1;
      endif;
    endif;
  endif;

  -- a set and a clear of one entry in a cycle: the set survives
  for e: Entry do
    if overflow[e].valid & e != alloc then
      for i: Slot do
        overflow[e].map[i] := (overflow[e].map[i] & !clear_map[e][i]
                               & !clear_all[e]) | set_map[e][i];
      endfor;
      if forall i: Slot do !overflow[e].map[i] endforall then
        overflow[e].valid := false;
        undefine overflow[e].transfer;
        undefine overflow[e].block;
        undefine overflow[e].map;
      endif;
    endif;
  endfor;
  if alloc >= 0 then
    assert !overflow[alloc].valid "allocation of a busy entry";
    overflow[alloc].valid := true;
    overflow[alloc].transfer := u_stage.op.transfer;
    overflow[alloc].block := alloc_block;
    overflow[alloc].map := set_map[alloc];
  endif;

  carry := next_carry;
  w_stage := next_w;
  u_stage := next_u;
  m_stage := next_m;
  r_stage := next_r;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  for t: Transfer do
    memory_ctx[t].open := false;
    memory_ctx[t].base := 0;
    memory_ctx[t].count := 0;
    memory_ctx[t].generation := 0;
    memory_win[t] := empty_window();
    golden_ctx[t] := memory_ctx[t];
    for s: Sequence do
      golden_received[t][s] := false;
    endfor;
  endfor;
  for e: Entry do
    overflow[e].valid := false;
    undefine overflow[e].transfer;
    undefine overflow[e].block;
    undefine overflow[e].map;
  endfor;
  clear_op(r_stage);
  undefine m_stage;
  clear_op(m_stage.op);
  undefine u_stage;
  clear_op(u_stage.op);
  undefine w_stage;
  clear_op(w_stage.op);
  carry.valid := false;
  undefine carry.transfer;
  undefine carry.bits;
  undefine merge_queue;
  merge_count := 0;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

ruleset c: Choice do
  rule "cycle"
    c = 0 | c = INPUTS + 1 | (can_issue() & merge_count = 0)
  ==>
  begin
    cycle(c);
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

function busy(t: Transfer): boolean;
begin
  return (r_stage.valid & r_stage.transfer = t)
         | (m_stage.op.valid & m_stage.op.transfer = t)
         | (u_stage.op.valid & u_stage.op.transfer = t)
         | (w_stage.op.valid & w_stage.op.transfer = t)
         | exists k: QueueIndex do k < merge_count & merge_queue[k] = t endexists;
end;

-- Stored state of a quiet transfer equals the sequential model
invariant "data"
  forall t: Transfer do
    !busy(t) ->
    (memory_ctx[t] = golden_ctx[t]
     & forall i: Slot do
         memory_win[t][i] = golden_window_bit(t, golden_ctx[t].base
                              + (i - golden_ctx[t].base % WINDOW + WINDOW) % WINDOW)
       endforall
     & forall s: Sequence do
         (s >= golden_ctx[t].base + WINDOW)
         -> (golden_received[t][s]
             = exists e: Entry do
                 overflow[e].valid & overflow[e].transfer = t
                 & overflow[e].block = block_of(s) & overflow[e].map[s % WINDOW]
               endexists)
       endforall)
  endforall;

-- Entries hold only received fragments past the window of their own transfer
invariant "ownership"
  forall e: Entry do
    (overflow[e].valid & !busy(overflow[e].transfer))
    -> forall i: Slot do
         overflow[e].map[i] ->
           (overflow[e].block * WINDOW + i < FRAGMENTS
            & golden_received[overflow[e].transfer][overflow[e].block * WINDOW + i]
            & overflow[e].block * WINDOW + i
              >= golden_ctx[overflow[e].transfer].base + WINDOW)
       endforall
  endforall;

invariant "one entry per transfer and block"
  forall e: Entry do
    forall f: Entry do
      (e < f & overflow[e].valid & overflow[f].valid)
      -> !(overflow[e].transfer = overflow[f].transfer
           & overflow[e].block = overflow[f].block)
    endforall
  endforall;

-- A quiet transfer with its next fragment already in the window is stuck
invariant "no stranded run"
  forall t: Transfer do
    (!busy(t) & memory_ctx[t].open & !complete(memory_ctx[t]))
    -> !memory_win[t][memory_ctx[t].base % WINDOW]
  endforall;

