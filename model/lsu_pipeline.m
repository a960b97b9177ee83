-- ----------------------------------------------------------------------
-- lsu_pipeline.m  Cycles 1 to 4 with ordering, arbiter, L0 and tags
-- ----------------------------------------------------------------------

-- ----------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------

const
  NUM_UNITS    : 2;
  L0_ENTRIES   : 2;
  DRAIN_CYCLES : 64;

-- ----------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------

-- Three doublewords of two lines are modelled, each line in way 0 of its
-- own set.
--
--   doubleword  line  set  column  fill beat
--   0           0     0    3       1          last doubleword of line 0
--   1           1     1    0       0          first doubleword of line 1
--   2           1     1    0       1          fifth doubleword of line 1
--
-- Doublewords 0 and 1 are adjacent, so an access can split across the
-- line boundary. Doublewords 1 and 2 share bank column 0. A doubleword has
-- two bytes, and a copy of a byte holds only whether it is the latest
-- committed version (fresh).
type
  unit_t    : scalarset(NUM_UNITS);
  entry_t   : scalarset(L0_ENTRIES);
  dword_t   : 0..2;
  line_t    : 0..1;
  beat_t    : 0..1;
  column_t  : 0..3;
  byte_t    : 0..1;
  bytes_t   : array [byte_t] of boolean;
  dwords_t  : array [dword_t] of bytes_t;

  -- LOW_BYTE     byte 0 of doubleword 0
  -- LOW_WHOLE    doubleword 0
  -- SPLIT        byte 1 of doubleword 0 and byte 0 of doubleword 1
  -- HIGH_BYTE    byte 1 of doubleword 1
  -- OTHER_WHOLE  doubleword 2
  address_t : enum { LOW_BYTE, LOW_WHOLE, SPLIT, HIGH_BYTE, OTHER_WHOLE };

  operation_t : enum { NO_OPERATION,
                       LOAD_LOW_BYTE, LOAD_SPLIT, LOAD_HIGH_BYTE, LOAD_OTHER,
                       STORE_LOW_BYTE, STORE_LOW_WHOLE, STORE_SPLIT,
                       STORE_HIGH_BYTE, STORE_OTHER, FAULTING_STORE };

  stage_t   : enum { FREE, C0, C1, C2, C3, C4, WAITING };

  unit_r : record
    stage   : stage_t;
    store   : boolean;
    fault   : boolean;
    address : address_t;
    older   : array [unit_t] of boolean;
    overlap : array [unit_t] of boolean;
    tag_hit : array [dword_t] of boolean;
    data    : dwords_t;
    entry   : array [dword_t] of entry_t;
    line    : line_t;
  end;

  entry_r : record
    valid : boolean;
    dword : dword_t;
    data  : bytes_t;
    older : array [entry_t] of boolean;
  end;

  outstanding_t : enum { NOT_MISSING, QUEUED, SENT };

  command_t : enum { FILL0, FILL1, EVICT };
  phase_t   : enum { GUARD, EVICT_READ0, EVICT_READ1, TAG_READ, TAG_WRITE };

  held_r : record
    valid   : boolean;
    command : command_t;
    line    : line_t;
    phase   : phase_t;
    data    : bytes_t;
  end;

  -- probe whose unit was cancelled in its grant cycle
  probe_r : record
    valid   : boolean;
    missing : array [line_t] of boolean;
  end;

  handler_r : record
    filling   : boolean;
    line      : line_t;
    requested : array [line_t] of boolean;
  end;

  offer_t : enum { NO_COMMAND, FILL0_LINE0, FILL0_LINE1, FILL1_NEXT,
                   EVICT_LINE0, EVICT_LINE1 };

-- ----------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------

var
  units           : array [unit_t] of unit_r;
  l0              : array [entry_t] of entry_r;
  tag_valid       : array [line_t] of boolean;
  dirty           : array [line_t] of boolean;
  dirty_mark      : array [line_t] of boolean;
  banks           : dwords_t;
  memory          : dwords_t;
  outstanding     : array [line_t] of outstanding_t;
  cancelled_probe : probe_r;
  held            : held_r;
  handler         : handler_r;

-- ----------------------------------------------------------------------
-- Address map
-- ----------------------------------------------------------------------

function line_of(d : dword_t) : line_t;
begin
  return (d = 0) ? 0 : 1;
end;

function column_of(d : dword_t) : column_t;
begin
  return (d = 0) ? 3 : 0;
end;

function beat_of(d : dword_t) : beat_t;
begin
  return (d = 1) ? 0 : 1;
end;

function covers(a : address_t; d : dword_t) : boolean;
begin
  switch a
    case LOW_BYTE, LOW_WHOLE : return d = 0;
    case SPLIT               : return d = 0 | d = 1;
    case HIGH_BYTE           : return d = 1;
    case OTHER_WHOLE         : return d = 2;
  endswitch;
end;

function writes(a : address_t; d : dword_t; b : byte_t) : boolean;
begin
  switch a
    case LOW_BYTE    : return d = 0 & b = 0;
    case LOW_WHOLE   : return d = 0;
    case SPLIT       : return d = 0 & b = 1 | d = 1 & b = 0;
    case HIGH_BYTE   : return d = 1 & b = 1;
    case OTHER_WHOLE : return d = 2;
  endswitch;
end;

function halves(a : address_t) : 1..2;
begin
  return (a = SPLIT) ? 2 : 1;
end;

function touches_line(a : address_t; l : line_t) : boolean;
begin
  return exists d : dword_t do covers(a, d) & line_of(d) = l endexists;
end;

function overlaps(a1 : address_t; a2 : address_t) : boolean;
begin
  return exists d : dword_t do covers(a1, d) & covers(a2, d) endexists;
end;

-- A store of a whole aligned doubleword reads only the tags.
function reads_banks(u : unit_t) : boolean;
begin
  return !(units[u].store
           & (units[u].address = LOW_WHOLE | units[u].address = OTHER_WHOLE));
end;

-- ----------------------------------------------------------------------
-- Unit state
-- ----------------------------------------------------------------------

function busy(u : unit_t) : boolean;
begin
  return units[u].stage != FREE;
end;

function has_ea(u : unit_t) : boolean;
begin
  return units[u].stage = C2 | units[u].stage = C3 | units[u].stage = C4
       | units[u].stage = WAITING;
end;

-- A load is done once its data is registered at the end of cycle 3, a
-- store once it merges at the end of cycle 4.
function pending(u : unit_t) : boolean;
begin
  return busy(u) & !(units[u].stage = C4 & !units[u].store);
end;

function blocked(u : unit_t) : boolean;
begin
  return exists v : unit_t do
    v != u & units[u].older[v] & pending(v)
    & (units[u].store | units[v].store)
    & (!has_ea(v) | units[u].overlap[v])
  endexists;
end;

-- granted store in cycle 3 or 4
function store_after_grant(u : unit_t) : boolean;
begin
  return (units[u].stage = C3 | units[u].stage = C4) & units[u].store;
end;

function matched(u : unit_t; e : entry_t) : boolean;
begin
  return exists d : dword_t do
    covers(units[u].address, d) & !isundefined(units[u].entry[d])
    & units[u].entry[d] = e
  endexists;
end;

function rank(u : unit_t) : 0..NUM_UNITS;
var count : 0..NUM_UNITS;
begin
  count := 0;
  for v : unit_t do
    if v != u & units[u].older[v] then count := count + 1; endif;
  endfor;
  return count;
end;

-- ----------------------------------------------------------------------
-- L0 and cache state
-- ----------------------------------------------------------------------

function free_entries() : 0..L0_ENTRIES;
var count : 0..L0_ENTRIES;
begin
  count := 0;
  for e : entry_t do
    if !l0[e].valid then count := count + 1; endif;
  endfor;
  return count;
end;

function reserved_entries() : 0..2 * NUM_UNITS;
var count : 0..2 * NUM_UNITS;
begin
  count := 0;
  for u : unit_t do
    if store_after_grant(u) then
      count := count + halves(units[u].address);
    endif;
  endfor;
  return count;
end;

function visible(d : dword_t; b : byte_t) : boolean;
begin
  for e : entry_t do
    if l0[e].valid & l0[e].dword = d then
      return l0[e].data[b];
    endif;
  endfor;
  if tag_valid[line_of(d)] then
    return banks[d][b];
  endif;
  return memory[d][b];
end;

function quiescent() : boolean;
begin
  return (forall u : unit_t do !busy(u) endforall)
       & (forall e : entry_t do !l0[e].valid endforall)
       & (forall l : line_t do outstanding[l] = NOT_MISSING endforall)
       & !cancelled_probe.valid & !held.valid & !handler.filling;
end;

-- ----------------------------------------------------------------------
-- Checks
-- ----------------------------------------------------------------------

-- program order, with the true addresses
procedure check_order(u : unit_t);
begin
  assert !exists v : unit_t do
    v != u & units[u].older[v] & pending(v) & !units[v].fault
    & (units[u].store | units[v].store)
    & overlaps(units[u].address, units[v].address)
  endexists "access completes ahead of an older overlapping access";
end;

-- ----------------------------------------------------------------------
-- Updates
-- ----------------------------------------------------------------------

procedure free_unit(u : unit_t);
begin
  undefine units[u];
  units[u].stage := FREE;
  for v : unit_t do
    if v != u & busy(v) then
      units[v].older[u] := false;
      units[v].overlap[u] := false;
    endif;
  endfor;
end;

procedure free_entry(e : entry_t);
begin
  undefine l0[e];
  l0[e].valid := false;
  for f : entry_t do
    if f != e & l0[f].valid then
      l0[f].older[e] := false;
    endif;
  endfor;
end;

-- Every other copy of a byte goes stale when a store commits it.
procedure stale_copies(d : dword_t; b : byte_t; keeper : unit_t);
begin
  memory[d][b] := false;
  if tag_valid[line_of(d)] then
    banks[d][b] := false;
  endif;
  for v : unit_t do
    if v != keeper & busy(v) & !isundefined(units[v].data[d][b]) then
      units[v].data[d][b] := false;
    endif;
  endfor;
end;

procedure l0_lookup(u : unit_t);
begin
  for d : dword_t do
    if covers(units[u].address, d) then
      for e : entry_t do
        if l0[e].valid & l0[e].dword = d then
          units[u].entry[d] := e;
        endif;
      endfor;
    endif;
  endfor;
end;

-- The matched entry replaces the bank data in cycle 3.
procedure l0_read(u : unit_t);
begin
  for d : dword_t do
    if covers(units[u].address, d) & !isundefined(units[u].entry[d]) then
      assert l0[units[u].entry[d]].valid & l0[units[u].entry[d]].dword = d
        "matched L0 entry drained before its read";
      units[u].data[d] := l0[units[u].entry[d]].data;
    endif;
  endfor;
end;

procedure merge(u : unit_t);
var target : entry_t;
var value  : bytes_t;
begin
  for d : dword_t do
    if covers(units[u].address, d) then
      assert tag_valid[line_of(d)] "probed line lost before the merge";
      for b : byte_t do
        if writes(units[u].address, d, b) then
          stale_copies(d, b, u);
          value[b] := true;
        else
          value[b] := units[u].data[d][b];
        endif;
      endfor;

      if isundefined(units[u].entry[d]) then
        assert !exists e : entry_t do l0[e].valid & l0[e].dword = d endexists
          "second L0 entry for one doubleword";
        assert free_entries() > 0 "merge finds the L0 full";
        for e : entry_t do
          if !l0[e].valid then target := e; endif;
        endfor;
        l0[target].valid := true;
        l0[target].dword := d;
        l0[target].data := value;
        for f : entry_t do
          l0[target].older[f] := f != target & l0[f].valid;
          if f != target & l0[f].valid then
            l0[f].older[target] := false;
          endif;
        endfor;
      else
        assert l0[units[u].entry[d]].valid & l0[units[u].entry[d]].dword = d
          "matched L0 entry drained before the merge";
        l0[units[u].entry[d]].data := value;
      endif;

      dirty_mark[line_of(d)] := true;
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------

-- Every decision is taken from the registers at the start of the cycle.
-- SRAM reads at the closing edge return the old word, as the macro does.
procedure clock(operation : operation_t; stall_any : boolean; stall : unit_t;
                cancel_any : boolean; cancel : unit_t; offer : offer_t);
var was_free    : array [unit_t] of boolean;
var granted     : array [unit_t] of boolean;
var released    : array [unit_t] of boolean;
var next_stage  : array [unit_t] of stage_t;
var column_read : array [column_t] of boolean;
var pipes       : 0..2;
var loads       : 0..1;
var stores      : 0..1;
var free_now    : 0..L0_ENTRIES;
var reserved    : 0..2 * NUM_UNITS;
var tags_busy   : boolean;
var banks_busy  : boolean;
var tag_write   : boolean;
var guard_open  : boolean;
var held_before : boolean;
var drain       : entry_t;
var drain_any   : boolean;
var eligible    : boolean;
var missing     : boolean;
var placed      : boolean;
var send        : line_t;
var send_any    : boolean;
var taken       : boolean;
var beat        : beat_t;
var cancelled   : array [unit_t] of boolean;
var landing     : array [line_t] of boolean;
begin

  -- registers at the start of the cycle
  for u : unit_t do
    was_free[u] := !busy(u);
    granted[u] := false;
    released[u] := false;
    next_stage[u] := units[u].stage;
    cancelled[u] := cancel_any & cancel = u;
  endfor;
  held_before := held.valid;

  -- dirty bits of the merges of the last cycle
  for l : line_t do
    landing[l] := dirty_mark[l];
    dirty_mark[l] := false;
  endfor;

  -- holding register state
  tags_busy := held.valid & (held.phase = TAG_READ | held.phase = TAG_WRITE);
  banks_busy := held.valid
              & (held.phase = EVICT_READ0 | held.phase = EVICT_READ1
                 | held.phase = TAG_WRITE & held.command != EVICT);
  tag_write := held.valid & held.command = FILL1
             & (held.phase = TAG_READ | held.phase = TAG_WRITE);
  guard_open := held.valid & held.phase = GUARD
              & !exists e : entry_t do
                   l0[e].valid & line_of(l0[e].dword) = held.line
                 endexists
              & !exists u : unit_t do
                   store_after_grant(u) & touches_line(units[u].address, held.line)
                 endexists;

  -- miss port
  send_any := false;
  for l : line_t do
    if outstanding[l] = QUEUED & !send_any then
      send := l;
      send_any := true;
    endif;
  endfor;

  -- arbiter, oldest first
  for c : column_t do
    column_read[c] := false;
  endfor;
  pipes := 0;
  loads := 0;
  stores := 0;
  free_now := free_entries();
  reserved := reserved_entries();
  for r := 0 to NUM_UNITS - 1 do
    for u : unit_t do
      if units[u].stage = C2 & !units[u].fault & rank(u) = r & !blocked(u)
         & !tags_busy then
        alias unit : units[u] do
        eligible := pipes + halves(unit.address) <= 2;
        if unit.store then
          eligible := eligible & stores = 0
                    & free_now - reserved >= halves(unit.address)
                    & !(held.valid & touches_line(unit.address, held.line));
        else
          eligible := eligible & loads = 0;
        endif;
        if reads_banks(u) then
          eligible := eligible & !banks_busy
                    & !exists d : dword_t do
                         covers(unit.address, d) & column_read[column_of(d)]
                       endexists;
        endif;
        if eligible then
          granted[u] := true;
          pipes := pipes + halves(unit.address);
          if unit.store then
            stores := 1;
            reserved := reserved + halves(unit.address);
          else
            loads := 1;
          endif;
          if reads_banks(u) then
            for d : dword_t do
              if covers(unit.address, d) then
                assert !column_read[column_of(d)] "bank column read by two probes";
                column_read[column_of(d)] := true;
              endif;
            endfor;
          endif;
        endif;
        endalias;
      endif;
    endfor;
  endfor;

  -- drain, oldest entry whose bank is free and that no store in cycle 3 or 4
  -- has matched
  drain_any := false;
  for e : entry_t do
    eligible := l0[e].valid & !banks_busy & !column_read[column_of(l0[e].dword)]
              & !exists u : unit_t do store_after_grant(u) & matched(u, e) endexists;
    if eligible & (!drain_any | l0[drain].older[e]) then
      drain := e;
      drain_any := true;
    endif;
  endfor;

  -- one port on every macro
  assert !(held.valid & (held.phase = TAG_READ | held.phase = TAG_WRITE)
           & exists u : unit_t do granted[u] endexists)
    "tag macro read by a probe during a tag update";
  assert !(drain_any & (banks_busy | column_read[column_of(l0[drain].dword)]))
    "bank read and written in one cycle";
  assert !(banks_busy & exists u : unit_t do granted[u] & reads_banks(u) endexists)
    "bank read by a probe during a fill or evict beat";

  -- tag and bank reads of the granted probes
  for u : unit_t do
    if granted[u] then
      alias unit : units[u] do
      for d : dword_t do
        if covers(unit.address, d) then
          unit.tag_hit[d] := tag_valid[line_of(d)];
          if reads_banks(u) & tag_valid[line_of(d)] then
            unit.data[d] := banks[d];
          endif;
        endif;
      endfor;
      l0_lookup(u);
      endalias;
    endif;
  endfor;

  -- An entry that drains at this edge leaves the match, and the store that
  -- matched it takes a new entry.
  if drain_any then
    for u : unit_t do
      if granted[u] then
        for d : dword_t do
          if !isundefined(units[u].entry[d]) then
            if units[u].entry[d] = drain then
              undefine units[u].entry[d];
            endif;
          endif;
        endfor;
      endif;
    endfor;
  endif;

  -- missing lines of a probe whose unit was cancelled at its grant
  if cancelled_probe.valid then
    if !(tag_write & cancelled_probe.missing[held.line]) then
      for l : line_t do
        if cancelled_probe.missing[l] & outstanding[l] = NOT_MISSING then
          outstanding[l] := QUEUED;
        endif;
      endfor;
    endif;
    undefine cancelled_probe;
    cancelled_probe.valid := false;
  endif;

  -- cycle 3 outcome
  -- A miss replays while the tag write of its line is under way. Otherwise
  -- every missing line is requested and the unit waits for the first one.
  -- The miss path ignores a cancel in this cycle, so the request still goes
  -- out, and only the hit path is dropped.
  for u : unit_t do
    if units[u].stage = C3 then
      alias unit : units[u] do
      missing := exists d : dword_t do
                   covers(unit.address, d) & !unit.tag_hit[d]
                 endexists;
      if missing then
        if tag_write
           & exists d : dword_t do
               covers(unit.address, d) & !unit.tag_hit[d]
               & line_of(d) = held.line
             endexists then
          next_stage[u] := C2;
        else
          next_stage[u] := WAITING;
          placed := false;
          for d : dword_t do
            if covers(unit.address, d) & !unit.tag_hit[d] then
              if !placed then
                unit.line := line_of(d);
                placed := true;
              endif;
              if outstanding[line_of(d)] = NOT_MISSING then
                outstanding[line_of(d)] := QUEUED;
              endif;
            endif;
          endfor;
        endif;
        undefine unit.tag_hit;
        undefine unit.data;
        undefine unit.entry;
      elsif !cancelled[u] then
        l0_read(u);

        -- load data registered
        if !unit.store then
          check_order(u);
          for d : dword_t do
            for b : byte_t do
              if writes(unit.address, d, b) then
                assert unit.data[d][b] "load misses an older committed store";
              endif;
            endfor;
          endfor;
          undefine unit.data;
          undefine unit.entry;
        endif;
        undefine unit.tag_hit;
        next_stage[u] := C4;
      endif;
      endalias;
    endif;
  endfor;

  -- cycle 4 merge, gated by a cancel in the same cycle
  for u : unit_t do
    if units[u].stage = C4 then
      if units[u].store & !cancelled[u] then
        check_order(u);
        merge(u);
      endif;
      next_stage[u] := FREE;
    endif;
  endfor;

  -- drain write
  if drain_any then
    assert tag_valid[line_of(l0[drain].dword)] "L0 entry drains into an invalid line";
    banks[l0[drain].dword] := l0[drain].data;
    free_entry(drain);
  endif;

  -- holding register
  if held.valid then
    switch held.phase
    case GUARD:
      if guard_open then
        held.phase := (held.command = EVICT) ? EVICT_READ0 : TAG_READ;
      endif;

    case EVICT_READ0, EVICT_READ1:
      beat := (held.phase = EVICT_READ0) ? 0 : 1;
      for d : dword_t do
        if line_of(d) = held.line & beat_of(d) = beat & tag_valid[held.line] then
          for b : byte_t do
            assert banks[d][b] "evicted data misses a committed store";
            if !dirty[held.line] then
              assert memory[d][b] "clean line differs from memory";
            endif;
            memory[d][b] := true;
          endfor;
        endif;
      endfor;
      held.phase := (held.phase = EVICT_READ0) ? EVICT_READ1 : TAG_READ;

    case TAG_READ:
      held.phase := TAG_WRITE;

    case TAG_WRITE:
      switch held.command
      case FILL0:
        tag_valid[held.line] := false;
        dirty[held.line] := false;
        for d : dword_t do
          if line_of(d) = held.line then
            undefine banks[d];
            if beat_of(d) = 0 then
              banks[d] := held.data;
            endif;
          endif;
        endfor;
      case FILL1:
        for d : dword_t do
          if line_of(d) = held.line & beat_of(d) = 1 then
            banks[d] := held.data;
          endif;
        endfor;
        tag_valid[held.line] := true;
        outstanding[held.line] := NOT_MISSING;
        for u : unit_t do
          if units[u].stage = WAITING & units[u].line = held.line then
            released[u] := true;
          endif;
        endfor;
      case EVICT:
        tag_valid[held.line] := false;
        dirty[held.line] := false;
        for d : dword_t do
          if line_of(d) = held.line then
            undefine banks[d];
          endif;
        endfor;
      endswitch;
      undefine held;
      held.valid := false;
    endswitch;
  endif;

  -- dirty bits of the last cycle's merges, which win over a clear
  for l : line_t do
    if landing[l] then
      dirty[l] := true;
    endif;
  endfor;

  -- miss request taken by the handler
  if send_any then
    assert !handler.requested[send] "second miss request for an outstanding line";
    assert !(handler.filling & handler.line = send) "miss request for a line being filled";
    assert !tag_valid[send] "miss request for a valid line";
    handler.requested[send] := true;
    outstanding[send] := SENT;
  endif;

  -- stage advance
  for u : unit_t do
    alias unit : units[u] do
    switch unit.stage
    case C0:
      if !(stall_any & stall = u) then
        next_stage[u] := C1;
      endif;
    case C1:
      next_stage[u] := C2;
      for v : unit_t do
        if v != u & (units[v].stage = C1 | has_ea(v)) then
          unit.overlap[v] := overlaps(unit.address, units[v].address);
          units[v].overlap[u] := unit.overlap[v];
        endif;
      endfor;
    case C2:
      -- A faulting unit makes no request, but it stays pending through
      -- cycle 2 with its overlap bits, so it can hold a younger access.
      if unit.fault then
        next_stage[u] := FREE;
      elsif granted[u] then
        next_stage[u] := C3;
      endif;
    case WAITING:
      if released[u] then
        next_stage[u] := C2;
        undefine unit.line;
      endif;
    else
    endswitch;
    endalias;
  endfor;

  -- write the stages
  -- A cancelled unit keeps its request and stays pending until this edge.
  -- A probe granted in the cancel cycle is still made, and its misses are
  -- kept for the next cycle.
  for u : unit_t do
    if cancelled[u] then
      next_stage[u] := FREE;
      if granted[u]
         & exists d : dword_t do
             covers(units[u].address, d) & !units[u].tag_hit[d]
           endexists then
        cancelled_probe.valid := true;
        for l : line_t do
          cancelled_probe.missing[l] :=
            exists d : dword_t do
              covers(units[u].address, d) & line_of(d) = l & !units[u].tag_hit[d]
            endexists;
        endfor;
      endif;
    endif;
    if next_stage[u] = FREE & busy(u) then
      free_unit(u);
    else
      units[u].stage := next_stage[u];
    endif;
  endfor;

  -- issue into a unit that was free at the start of the cycle
  if operation != NO_OPERATION then
    taken := false;
    for u : unit_t do
      if was_free[u] & !taken then
        taken := true;
        units[u].stage := C0;
        switch operation
        case LOAD_LOW_BYTE, STORE_LOW_BYTE, FAULTING_STORE :
          units[u].address := LOW_BYTE;
        case STORE_LOW_WHOLE :
          units[u].address := LOW_WHOLE;
        case LOAD_SPLIT, STORE_SPLIT :
          units[u].address := SPLIT;
        case LOAD_HIGH_BYTE, STORE_HIGH_BYTE :
          units[u].address := HIGH_BYTE;
        else
          units[u].address := OTHER_WHOLE;
        endswitch;
        switch operation
        case LOAD_LOW_BYTE, LOAD_SPLIT, LOAD_HIGH_BYTE, LOAD_OTHER :
          units[u].store := false;
        else
          units[u].store := true;
        endswitch;
        units[u].fault := operation = FAULTING_STORE;
        for v : unit_t do
          units[u].older[v] := v != u & busy(v);
          units[u].overlap[v] := false;
          if v != u & busy(v) then
            units[v].older[u] := false;
            units[v].overlap[u] := false;
          endif;
        endfor;
      endif;
    endfor;
  endif;

  -- fill port command, taken when the holding register was empty
  if !held_before then
    switch offer
    case FILL0_LINE0, FILL0_LINE1:
      held.valid := true;
      held.command := FILL0;
      held.line := (offer = FILL0_LINE0) ? 0 : 1;
      held.phase := GUARD;
      if held.line = 1 then
        held.data := memory[1];
      endif;
      handler.filling := true;
      handler.line := held.line;
    case FILL1_NEXT:
      held.valid := true;
      held.command := FILL1;
      held.line := handler.line;
      held.phase := GUARD;
      held.data := memory[(handler.line = 0) ? 0 : 2];
      handler.requested[handler.line] := false;
      handler.filling := false;
      undefine handler.line;
    case EVICT_LINE0, EVICT_LINE1:
      held.valid := true;
      held.command := EVICT;
      held.line := (offer = EVICT_LINE0) ? 0 : 1;
      held.phase := GUARD;
    else
    endswitch;
  endif;
end;

-- ----------------------------------------------------------------------
-- Environment
-- ----------------------------------------------------------------------

-- The miss handler fills requested lines only, beat 0 before beat 1, and
-- may evict any line while no fill is open.
function offer_legal(offer : offer_t) : boolean;
begin
  switch offer
    case NO_COMMAND  : return true;
    case FILL0_LINE0 : return !held.valid & !handler.filling & handler.requested[0];
    case FILL0_LINE1 : return !held.valid & !handler.filling & handler.requested[1];
    case FILL1_NEXT  : return !held.valid & handler.filling;
    else               return !held.valid & !handler.filling;
  endswitch;
end;

function issue_legal(operation : operation_t) : boolean;
begin
  return operation = NO_OPERATION | exists u : unit_t do units[u].stage = FREE endexists;
end;

-- answers misses at once, never evicts
function prompt_offer() : offer_t;
begin
  if held.valid then
    return NO_COMMAND;
  elsif handler.filling then
    return FILL1_NEXT;
  elsif handler.requested[0] then
    return FILL0_LINE0;
  elsif handler.requested[1] then
    return FILL0_LINE1;
  endif;
  return NO_COMMAND;
end;

-- ----------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------

startstate "lines valid and clean"
begin
  undefine units;
  for u : unit_t do
    units[u].stage := FREE;
  endfor;

  undefine l0;
  for e : entry_t do
    l0[e].valid := false;
  endfor;

  for l : line_t do
    tag_valid[l] := true;
    dirty[l] := false;
    dirty_mark[l] := false;
    outstanding[l] := NOT_MISSING;
  endfor;
  for d : dword_t do
    for b : byte_t do
      banks[d][b] := true;
      memory[d][b] := true;
    endfor;
  endfor;

  undefine cancelled_probe;
  cancelled_probe.valid := false;

  undefine held;
  held.valid := false;

  undefine handler;
  handler.filling := false;
  for l : line_t do
    handler.requested[l] := false;
  endfor;
end;

-- ----------------------------------------------------------------------
-- Cycles
-- ----------------------------------------------------------------------

ruleset operation : operation_t; offer : offer_t do
  rule "cycle"
    offer_legal(offer) & issue_legal(operation)
  ==>
  var nobody : unit_t;
  begin
    undefine nobody;
    clock(operation, false, nobody, false, nobody, offer);
  end;

  ruleset stall : unit_t do
    rule "cycle with operand stall"
      units[stall].stage = C0 & offer_legal(offer) & issue_legal(operation)
    ==>
    var nobody : unit_t;
    begin
      undefine nobody;
      clock(operation, true, stall, false, nobody, offer);
    end;
  endruleset;

  ruleset cancel : unit_t do
    rule "cycle with cancel"
      busy(cancel) & offer_legal(offer) & issue_legal(operation)
    ==>
    var nobody : unit_t;
    begin
      undefine nobody;
      clock(operation, false, nobody, true, cancel, offer);
    end;
  endruleset;
endruleset;

-- ----------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------

-- From every reachable state the block must empty within DRAIN_CYCLES
-- when nothing new is issued and misses are answered at once. The rule
-- runs the cycles on a copy and puts the state back, so it adds no state.
rule "drains without new work"
  true
==>
var saved_units       : array [unit_t] of unit_r;
var saved_l0          : array [entry_t] of entry_r;
var saved_tag_valid   : array [line_t] of boolean;
var saved_dirty       : array [line_t] of boolean;
var saved_dirty_mark  : array [line_t] of boolean;
var saved_banks       : dwords_t;
var saved_memory      : dwords_t;
var saved_outstanding : array [line_t] of outstanding_t;
var saved_cancelled   : probe_r;
var saved_held        : held_r;
var saved_handler     : handler_r;
var nobody            : unit_t;
var cycles            : 0..DRAIN_CYCLES;
begin
  saved_units := units;
  saved_l0 := l0;
  saved_tag_valid := tag_valid;
  saved_dirty := dirty;
  saved_dirty_mark := dirty_mark;
  saved_banks := banks;
  saved_memory := memory;
  saved_outstanding := outstanding;
  saved_cancelled := cancelled_probe;
  saved_held := held;
  saved_handler := handler;

  undefine nobody;
  cycles := 0;
  while !quiescent() & cycles < DRAIN_CYCLES do
    clock(NO_OPERATION, false, nobody, false, nobody, prompt_offer());
    cycles := cycles + 1;
  endwhile;
  assert quiescent() "block does not drain without new work";

  units := saved_units;
  l0 := saved_l0;
  tag_valid := saved_tag_valid;
  dirty := saved_dirty;
  dirty_mark := saved_dirty_mark;
  banks := saved_banks;
  memory := saved_memory;
  outstanding := saved_outstanding;
  cancelled_probe := saved_cancelled;
  held := saved_held;
  handler := saved_handler;
end;

invariant "committed stores visible"
  forall d : dword_t do forall b : byte_t do
    visible(d, b)
  endforall endforall;

invariant "one L0 entry per doubleword"
  forall e1 : entry_t do forall e2 : entry_t do
    e1 = e2 | !(l0[e1].valid & l0[e2].valid & l0[e1].dword = l0[e2].dword)
  endforall endforall;

-- The dirty bit of a merge is set one cycle after its entry is written.
invariant "L0 entry lies in a valid dirty line"
  forall e : entry_t do
    !l0[e].valid
    | tag_valid[line_of(l0[e].dword)]
      & (dirty[line_of(l0[e].dword)] | dirty_mark[line_of(l0[e].dword)])
  endforall;
