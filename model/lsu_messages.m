-- ----------------------------------------------------------------------
-- lsu_messages.m  Fill, evict and miss message model
-- ----------------------------------------------------------------------

-- ----------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------

const
  NUM_UNITS  : 2;
  NUM_WAYS   : 2;
  NUM_LINES  : 2;
  L0_ENTRIES : 2;

-- ----------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------

-- One set is modelled. Each line has two doublewords, and doubleword d
-- travels in fill and evict beat d. Every store writes a whole doubleword.
-- A copy of a doubleword holds only whether it is the latest committed
-- version (fresh), which is exact because the block moves data without
-- computing on it.
type
  unit_t   : scalarset(NUM_UNITS);
  way_t    : scalarset(NUM_WAYS);
  line_t   : scalarset(NUM_LINES);
  entry_t  : scalarset(L0_ENTRIES);
  dword_t  : 0..1;
  lines_t  : array [dword_t] of boolean;

  -- READY requests a grant, GRANTED has its tag read ahead, PROBED is a
  -- store that hit and waits to merge, MISSED has its miss outcome ahead
  -- and WAITING waits for the tag write of its line. A unit cancelled in
  -- GRANTED or MISSED is free, but its probe goes on in CANCELLED_PROBE or
  -- CANCELLED_MISS, and the slot takes no operation until the probe ends.
  stage_t  : enum { FREE, READY, GRANTED, PROBED, MISSED, WAITING,
                    CANCELLED_PROBE, CANCELLED_MISS };

  unit_r : record
    stage  : stage_t;
    store  : boolean;
    line   : line_t;
    dword  : dword_t;
    way    : way_t;
    entry  : entry_t;
    replay : boolean;
    older  : array [unit_t] of boolean;
  end;

  tag_r : record
    valid : boolean;
    line  : line_t;
  end;

  entry_r : record
    valid : boolean;
    line  : line_t;
    dword : dword_t;
    way   : way_t;
    fresh : boolean;
  end;

  outstanding_t : enum { NOT_MISSING, QUEUED, SENT };

  held_phase_t : enum { GUARD, SEND_BEAT0, SEND_BEAT1, INVALIDATE };

  command_r : record
    valid : boolean;
    evict : boolean;
    way   : way_t;
    beat  : dword_t;
    line  : line_t;
    fresh : boolean;
    phase : held_phase_t;
  end;

  evict_r : record
    valid      : boolean;
    beat       : dword_t;
    line_valid : boolean;
    line       : line_t;
    dirty      : boolean;
    fresh      : boolean;
  end;

  handler_phase_t : enum { IDLE, EVICTING, FILLING };

  handler_r : record
    phase     : handler_phase_t;
    line      : line_t;
    way       : way_t;
    requested : array [line_t] of boolean;
    next_beat : dword_t;
  end;

-- ----------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------

var
  units       : array [unit_t] of unit_r;
  tags        : array [way_t] of tag_r;
  dirty       : array [way_t] of boolean;
  dirty_mark  : array [way_t] of boolean;
  banks       : array [way_t] of lines_t;
  l0          : array [entry_t] of entry_r;
  outstanding : array [line_t] of outstanding_t;
  held        : command_r;
  evict_port  : evict_r;
  handler     : handler_r;
  memory      : array [line_t] of lines_t;
  fill_open   : array [way_t] of boolean;

-- ----------------------------------------------------------------------
-- State queries
-- ----------------------------------------------------------------------

function busy(u : unit_t) : boolean;
begin
  return units[u].stage != FREE
       & units[u].stage != CANCELLED_PROBE & units[u].stage != CANCELLED_MISS;
end;

function missed(u : unit_t) : boolean;
begin
  return units[u].stage = MISSED | units[u].stage = CANCELLED_MISS;
end;

-- granted store between its probe and its merge
function store_in_flight(u : unit_t) : boolean;
begin
  return (units[u].stage = GRANTED | units[u].stage = PROBED) & units[u].store;
end;

function blocked(u : unit_t) : boolean;
begin
  return exists v : unit_t do
    v != u & busy(v) & units[u].older[v]
    & (units[u].store | units[v].store)
    & units[u].line = units[v].line & units[u].dword = units[v].dword
  endexists;
end;

function free_entries() : 0..L0_ENTRIES;
var count : 0..L0_ENTRIES;
begin
  count := 0;
  for e : entry_t do
    if !l0[e].valid then count := count + 1; endif;
  endfor;
  return count;
end;

function reserved_entries() : 0..NUM_UNITS;
var count : 0..NUM_UNITS;
begin
  count := 0;
  for u : unit_t do
    if store_in_flight(u) then count := count + 1; endif;
  endfor;
  return count;
end;

function hit(l : line_t) : boolean;
begin
  return exists w : way_t do tags[w].valid & tags[w].line = l endexists;
end;

function l0_match(l : line_t; d : dword_t) : boolean;
begin
  return exists e : entry_t do
    l0[e].valid & l0[e].line = l & l0[e].dword = d
  endexists;
end;

function targeted(e : entry_t) : boolean;
begin
  return exists u : unit_t do
    store_in_flight(u) & !isundefined(units[u].entry) & units[u].entry = e
  endexists;
end;

-- Held command may start only when no store of the set is in flight and
-- no L0 entry names its way.
function guard_open() : boolean;
begin
  return (forall u : unit_t do !store_in_flight(u) endforall)
       & (forall e : entry_t do !(l0[e].valid & l0[e].way = held.way) endforall);
end;

function visible_fresh(l : line_t; d : dword_t) : boolean;
begin
  for e : entry_t do
    if l0[e].valid & l0[e].line = l & l0[e].dword = d then
      return l0[e].fresh;
    endif;
  endfor;
  for w : way_t do
    if tags[w].valid & tags[w].line = l then
      return banks[w][d];
    endif;
  endfor;
  return memory[l][d];
end;

procedure free_unit(u : unit_t);
begin
  undefine units[u];
  units[u].stage := FREE;
  for v : unit_t do
    if v != u & busy(v) then
      units[v].older[u] := false;
    endif;
  endfor;
end;

-- The unit frees, and only the line of its probe is kept.
procedure cancel_probe(u : unit_t);
var probe : unit_r;
begin
  probe := units[u];
  free_unit(u);
  units[u].line := probe.line;
  if probe.stage = MISSED then
    units[u].stage := CANCELLED_MISS;
    units[u].replay := probe.replay;
  else
    units[u].stage := CANCELLED_PROBE;
  endif;
end;

-- program order, checked with the true addresses at completion
procedure check_order(u : unit_t);
begin
  assert !exists v : unit_t do
    v != u & busy(v) & units[u].older[v] & (units[u].store | units[v].store)
    & units[u].line = units[v].line & units[u].dword = units[v].dword
  endexists "access completes ahead of an older access to its doubleword";
end;

procedure free_held();
begin
  undefine held;
  held.valid := false;
end;

-- ----------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------

startstate "empty cache"
begin
  undefine units;
  for u : unit_t do
    units[u].stage := FREE;
  endfor;

  undefine tags;
  undefine banks;
  for w : way_t do
    tags[w].valid := false;
    dirty[w] := false;
    dirty_mark[w] := false;
    fill_open[w] := false;
  endfor;

  undefine l0;
  for e : entry_t do
    l0[e].valid := false;
  endfor;

  for l : line_t do
    outstanding[l] := NOT_MISSING;
    for d : dword_t do
      memory[l][d] := true;
    endfor;
  endfor;

  free_held();
  undefine evict_port;
  evict_port.valid := false;

  undefine handler;
  handler.phase := IDLE;
  handler.next_beat := 0;
  for l : line_t do
    handler.requested[l] := false;
  endfor;
end;

-- ----------------------------------------------------------------------
-- Issue and cancel
-- ----------------------------------------------------------------------

ruleset u : unit_t; store : boolean; l : line_t; d : dword_t do
  rule "issue"
    units[u].stage = FREE
  ==>
  begin
    units[u].stage := READY;
    units[u].store := store;
    units[u].line := l;
    units[u].dword := d;
    for v : unit_t do
      units[u].older[v] := v != u & busy(v);
      if v != u & busy(v) then
        units[v].older[u] := false;
      endif;
    endfor;
  end;
endruleset;

-- A probe already granted is still made after a cancel, and a miss on it
-- still sends its request.
ruleset u : unit_t do
  rule "cancel"
    busy(u)
  ==>
  begin
    if units[u].stage = GRANTED | units[u].stage = MISSED then
      cancel_probe(u);
    else
      free_unit(u);
    endif;
  end;
endruleset;

-- ----------------------------------------------------------------------
-- Probe
-- ----------------------------------------------------------------------

-- A load is granted and reads the tags in one step. Its data is taken in
-- that step too, so a load has no window between probe and result.
ruleset u : unit_t do
  rule "grant store"
    units[u].stage = READY & units[u].store & !blocked(u)
    & !held.valid & free_entries() - reserved_entries() >= 1
  ==>
  begin
    alias unit : units[u] do
    unit.stage := GRANTED;

    -- L0 match at the grant
    for e : entry_t do
      if l0[e].valid & l0[e].line = unit.line & l0[e].dword = unit.dword then
        unit.entry := e;
      endif;
    endfor;
    endalias;
  end;

  rule "tag read"
    units[u].stage = GRANTED | units[u].stage = CANCELLED_PROBE
    | units[u].stage = READY & !units[u].store & !blocked(u)
  ==>
  var fresh : boolean;
  begin
    alias unit : units[u] do

    -- miss
    if !hit(unit.line) then
      unit.stage := (unit.stage = CANCELLED_PROBE) ? CANCELLED_MISS : MISSED;
      unit.replay := false;
      undefine unit.entry;
    elsif unit.stage = CANCELLED_PROBE then
      free_unit(u);
    else

      -- hit way, L0 match of a load
      for w : way_t do
        if tags[w].valid & tags[w].line = unit.line then
          unit.way := w;
          fresh := banks[w][unit.dword];
        endif;
      endfor;
      if !unit.store then
        for e : entry_t do
          if l0[e].valid & l0[e].line = unit.line & l0[e].dword = unit.dword then
            unit.entry := e;
          endif;
        endfor;
      endif;
      if !isundefined(unit.entry) then
        assert l0[unit.entry].valid
             & l0[unit.entry].line = unit.line & l0[unit.entry].dword = unit.dword
          "matched L0 entry drained before its read";
        assert l0[unit.entry].way = unit.way "L0 entry names another way than the tags";
        fresh := l0[unit.entry].fresh;
      endif;

      -- store waits for its merge, load is done
      if unit.store then
        unit.stage := PROBED;
      else
        check_order(u);
        assert fresh "load misses a committed store";
        free_unit(u);
      endif;
    endif;
    endalias;
  end;

  rule "miss outcome"
    missed(u)
  ==>
  begin
    alias unit : units[u] do
    if !unit.replay & outstanding[unit.line] = NOT_MISSING then
      outstanding[unit.line] := QUEUED;
    endif;
    if unit.stage = CANCELLED_MISS then
      free_unit(u);
    else
      unit.stage := unit.replay ? READY : WAITING;
      undefine unit.replay;
    endif;
    endalias;
  end;

  rule "merge"
    units[u].stage = PROBED
  ==>
  var target : entry_t;
  begin
    alias unit : units[u] do
    check_order(u);
    assert tags[unit.way].valid & tags[unit.way].line = unit.line
      "probed way lost its line before the merge";

    -- older copies go stale
    memory[unit.line][unit.dword] := false;
    banks[unit.way][unit.dword] := false;
    if evict_port.valid & evict_port.line_valid
       & evict_port.line = unit.line & evict_port.beat = unit.dword then
      evict_port.fresh := false;
    endif;

    -- matching or new entry
    if isundefined(unit.entry) then
      assert !l0_match(unit.line, unit.dword) "second L0 entry for one doubleword";
      assert free_entries() > 0 "merge finds the L0 full";
      for e : entry_t do
        if !l0[e].valid then
          target := e;
        endif;
      endfor;
      l0[target].valid := true;
      l0[target].line := unit.line;
      l0[target].dword := unit.dword;
      l0[target].way := unit.way;
      l0[target].fresh := true;
    else
      assert l0[unit.entry].valid
           & l0[unit.entry].line = unit.line
           & l0[unit.entry].dword = unit.dword
        "matched L0 entry drained before the merge";
      l0[unit.entry].fresh := true;
    endif;

    dirty_mark[unit.way] := true;
    endalias;
    free_unit(u);
  end;
endruleset;

-- ----------------------------------------------------------------------
-- L0 drain
-- ----------------------------------------------------------------------

-- The dirty bit is set one cycle after the merge. An entry drains one
-- cycle after its merge at the earliest, so the bit of its way is set
-- before it leaves.
ruleset e : entry_t do
  rule "drain"
    l0[e].valid & !targeted(e) & !dirty_mark[l0[e].way]
  ==>
  begin
    assert tags[l0[e].way].valid & tags[l0[e].way].line = l0[e].line
      "L0 entry drains into a way that no longer holds its line";
    banks[l0[e].way][l0[e].dword] := l0[e].fresh;
    undefine l0[e];
    l0[e].valid := false;
  end;
endruleset;

ruleset w : way_t do
  rule "dirty bit set"
    dirty_mark[w]
  ==>
  begin
    dirty[w] := true;
    dirty_mark[w] := false;
  end;
endruleset;

-- ----------------------------------------------------------------------
-- Miss port
-- ----------------------------------------------------------------------

-- The handler takes a request in the step that sends it.
ruleset l : line_t do
  rule "miss request"
    outstanding[l] = QUEUED
  ==>
  begin
    assert !handler.requested[l] "second miss request for an outstanding line";
    assert !(handler.phase != IDLE & handler.line = l)
      "miss request for a line being filled";
    assert !hit(l) "miss request for a line that is valid";
    handler.requested[l] := true;
    outstanding[l] := SENT;
  end;
endruleset;

-- ----------------------------------------------------------------------
-- Holding register
-- ----------------------------------------------------------------------

rule "fill beat 0"
  held.valid & !held.evict & held.beat = 0 & held.phase = GUARD & guard_open()
==>
begin
  assert !fill_open[held.way] "FILL beat 0 repeated without beat 1";
  fill_open[held.way] := true;

  -- tag and bank write
  undefine tags[held.way];
  tags[held.way].valid := false;
  dirty[held.way] := false;
  undefine banks[held.way];
  banks[held.way][0] := held.fresh;

  free_held();
end;

rule "fill beat 1"
  held.valid & !held.evict & held.beat = 1 & held.phase = GUARD & guard_open()
==>
begin
  assert fill_open[held.way] "FILL beat 1 without beat 0";
  fill_open[held.way] := false;

  -- tag and bank write
  banks[held.way][1] := held.fresh;
  tags[held.way].valid := true;
  tags[held.way].line := held.line;

  -- release waiters, replay probes in flight
  outstanding[held.line] := NOT_MISSING;
  for u : unit_t do
    if units[u].stage = WAITING & units[u].line = held.line then
      units[u].stage := READY;
    endif;
    if missed(u) & units[u].line = held.line then
      units[u].replay := true;
    endif;
  endfor;

  free_held();
end;

rule "evict start"
  held.valid & held.evict & held.phase = GUARD & guard_open()
==>
begin
  assert !fill_open[held.way] "EVICT between the beats of a FILL";
  held.phase := SEND_BEAT0;
end;

rule "evict beat"
  held.valid & held.evict & !evict_port.valid
  & (held.phase = SEND_BEAT0 | held.phase = SEND_BEAT1)
==>
begin
  evict_port.valid := true;
  evict_port.beat := (held.phase = SEND_BEAT0) ? 0 : 1;
  evict_port.line_valid := tags[held.way].valid;
  evict_port.dirty := dirty[held.way];
  if tags[held.way].valid then
    evict_port.line := tags[held.way].line;
    evict_port.fresh := banks[held.way][evict_port.beat];
  endif;
  held.phase := (held.phase = SEND_BEAT0) ? SEND_BEAT1 : INVALIDATE;
end;

rule "evict invalidate"
  held.valid & held.evict & held.phase = INVALIDATE & !evict_port.valid
==>
begin
  undefine tags[held.way];
  tags[held.way].valid := false;
  dirty[held.way] := false;
  undefine banks[held.way];
  free_held();
end;

-- ----------------------------------------------------------------------
-- Miss handler
-- ----------------------------------------------------------------------

-- The fill port handshake is folded into these rules, because the handler
-- offers its next command only into an empty holding register anyway.
procedure offer(evict : boolean; w : way_t);
begin
  held.valid := true;
  held.evict := evict;
  held.way := w;
  held.phase := GUARD;
end;

-- Every way is evicted before it is refilled, so no dirty line is lost.
ruleset l : line_t; w : way_t do
  rule "handler starts fill"
    handler.phase = IDLE & handler.requested[l] & !held.valid
  ==>
  begin
    handler.requested[l] := false;
    handler.phase := EVICTING;
    handler.line := l;
    handler.way := w;
    offer(true, w);
  end;
endruleset;

ruleset w : way_t do
  rule "handler evicts"
    handler.phase = IDLE & !held.valid
  ==>
  begin
    offer(true, w);
  end;
endruleset;

rule "handler sends beat 0"
  handler.phase = EVICTING & !held.valid
==>
begin
  offer(false, handler.way);
  held.beat := 0;
  held.fresh := memory[handler.line][0];
  handler.phase := FILLING;
end;

rule "handler sends beat 1"
  handler.phase = FILLING & !held.valid
==>
begin
  offer(false, handler.way);
  held.beat := 1;
  held.line := handler.line;
  held.fresh := memory[handler.line][1];
  handler.phase := IDLE;
  undefine handler.line;
  undefine handler.way;
end;

-- Evict beats are taken independently of the fill port, because the
-- holding register stays busy until the second beat is taken.
rule "handler takes evict beat"
  evict_port.valid
==>
begin
  alias beat : evict_port do
  assert beat.beat = handler.next_beat "evict beats out of order";
  if beat.line_valid then
    assert beat.fresh "evicted data misses a committed store";
    if beat.dirty then
      memory[beat.line][beat.beat] := true;
    else
      assert memory[beat.line][beat.beat] "clean line differs from memory";
    endif;
  endif;
  handler.next_beat := 1 - handler.next_beat;
  endalias;
  undefine evict_port;
  evict_port.valid := false;
end;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

invariant "no line valid in two ways"
  forall w1 : way_t do forall w2 : way_t do
    w1 = w2 | !(tags[w1].valid & tags[w2].valid & tags[w1].line = tags[w2].line)
  endforall endforall;

invariant "one L0 entry per doubleword"
  forall e1 : entry_t do forall e2 : entry_t do
    e1 = e2 | !(l0[e1].valid & l0[e2].valid
                & l0[e1].line = l0[e2].line & l0[e1].dword = l0[e2].dword)
  endforall endforall;

invariant "L0 entry lies in a valid dirty way of its line"
  forall e : entry_t do
    !l0[e].valid
    | tags[l0[e].way].valid & tags[l0[e].way].line = l0[e].line
      & (dirty[l0[e].way] | dirty_mark[l0[e].way])
  endforall;

invariant "committed stores visible"
  forall l : line_t do forall d : dword_t do
    visible_fresh(l, d)
  endforall endforall;

liveness "quiescent"
  (forall u : unit_t do units[u].stage = FREE endforall)
  & (forall e : entry_t do !l0[e].valid endforall)
  & (forall l : line_t do outstanding[l] = NOT_MISSING endforall)
  & !held.valid & handler.phase = IDLE;
