-- ---------------------------------------------------------------------------
-- kc_pipeline.m : lookup pipeline with counter bypass, cycle by cycle
-- ---------------------------------------------------------------------------

const
  -- seeded fault for make mutants, 0 for the design
  FAULT       : 0;

  VALUES      : 3;
  INITS       : 1;
  KEYS        : 2;
  STAGES      : 16;
  IN_FLIGHT   : 3;
  QUEUE_DEPTH : 1;

  -- pipeline cycles
  READ_STAGE  : 4;
  MATCH_STAGE : 8;
  PICK_STAGE  : 9;
  TABLE_FIRST : 10;
  TABLE_LAST  : 16;

type
  value_t  : 0..VALUES-1;
  key_t    : 0..KEYS-1;
  slot_t   : 0..1;
  stage_t  : READ_STAGE..STAGES;
  count_t  : 0..STAGES;
  queue_t  : 0..QUEUE_DEPTH-1;
  queue_n_t : 0..QUEUE_DEPTH;

  other_t  : enum { EMPTY, NEW, OLD };

  entry_t : record
    cur   : slot_t;
    other : other_t;
    key   : array [slot_t] of key_t;
  end;

  kind_t : enum { LOOKUP, INSTALL, PROMOTE };

  -- pipeline slot, with unused fields left undefined
  element_t : record
    valid    : boolean;
    kind     : kind_t;
    key      : key_t;
    pn       : value_t;
    found    : boolean;
    slot     : slot_t;
    is_new   : boolean;
    macro    : value_t;
    hit      : boolean;
    bypass   : value_t;
    update   : boolean;
  end;

  promotion_t : record
    slot : slot_t;
    key  : key_t;
  end;

  engine_t : enum { EN_IDLE, EN_INSTALL, EN_PROMOTE };

var
  stage       : array [stage_t] of element_t;
  counter     : array [slot_t] of value_t;
  entry       : entry_t;

  engine      : engine_t;
  op_key      : key_t;
  op_value    : value_t;
  op_slot     : slot_t;
  queue       : array [queue_t] of promotion_t;
  queue_count : queue_n_t;

  -- sequential reference of every counter, in request order
  reference   : array [slot_t] of value_t;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function live(s : slot_t) : boolean;
begin
  return s = entry.cur | entry.other != EMPTY;
end;

function in_flight() : count_t;
var
  n : count_t;
begin
  n := 0;
  for i : stage_t do
    if stage[i].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure bubble(var x : element_t);
begin
  undefine x;
  x.valid := false;
end;

-- an update in the table or in cycle 10 for this slot
function writes(x : element_t; s : slot_t) : boolean;
begin
  if !x.valid then
    return false;
  endif;
  return x.update & x.slot = s;
end;

-- the same, as the bypass sees it
function bypasses(x : element_t; s : slot_t) : boolean;
begin
  if FAULT = 5 & x.valid then
    if x.kind = INSTALL then
      return false;
    endif;
  endif;
  return writes(x, s);
end;

-- last cycle in which an update stays in the table
function table_last() : stage_t;
begin
  if FAULT = 1 then
    return TABLE_FIRST;
  elsif FAULT = 2 then
    return TABLE_LAST - 2;
  endif;
  return TABLE_LAST;
end;

-- ---------------------------------------------------------------------------
-- E4 tag and counter read, engine tag write
-- ---------------------------------------------------------------------------

procedure access(var x : element_t);
var
  s : slot_t;
  holds : boolean;
begin
  switch x.kind
  case LOOKUP:
    x.found := false;
    for i : slot_t do
      if live(i) & entry.key[i] = x.key then
        x.found := true;
        x.slot := i;
        x.is_new := i != entry.cur & entry.other = NEW;
        x.macro := counter[i];
      endif;
    endfor;

    -- a frame without a live slot for its key ID has no further effect
    if !x.found then
      bubble(x);
    elsif !x.is_new then
      undefine x.key;
    endif;

  case INSTALL:
    -- rekey into the slot that holds the key ID, else the one not current
    holds := false;
    for i : slot_t do
      if live(i) & entry.key[i] = x.key then
        holds := true;
        s := i;
      endif;
    endfor;
    if !holds then
      s := 1 - entry.cur;
    endif;
    entry.key[s] := x.key;
    if s != entry.cur then
      entry.other := NEW;
    elsif entry.other = NEW then
      entry.other := OLD;
    endif;
    x.slot := s;
    x.found := true;
    if FAULT = 8 then
      counter[s] := x.pn;
    endif;

  case PROMOTE:
    -- only a slot that is still new with the same key ID
    s := x.slot;
    if s != entry.cur & entry.other = NEW & entry.key[s] = x.key then
      entry.cur := s;
      entry.other := OLD;
    endif;
    bubble(x);
  endswitch;
end;

-- ---------------------------------------------------------------------------
-- Start state
-- ---------------------------------------------------------------------------

startstate "after sweep, one entry with key 0"
begin
  for i : stage_t do
    bubble(stage[i]);
  endfor;
  for s : slot_t do
    counter[s] := 0;
    reference[s] := 0;
  endfor;
  undefine entry;
  entry.cur := 0;
  entry.other := EMPTY;
  entry.key[0] := 0;

  engine := EN_IDLE;
  undefine op_key;
  undefine op_value;
  undefine op_slot;
  for i : queue_t do
    undefine queue[i];
  endfor;
  queue_count := 0;
end;

-- ---------------------------------------------------------------------------
-- Install engine
-- ---------------------------------------------------------------------------

ruleset k : key_t; v : 0..INITS-1 do
  rule "install command"
    engine = EN_IDLE
  ==>
  begin
    engine := EN_INSTALL;
    op_key := k;
    op_value := v;
  end;
end;

rule "engine takes promotion"
  engine = EN_IDLE & queue_count > 0
==>
begin
  engine := EN_PROMOTE;
  op_key := queue[0].key;
  op_slot := queue[0].slot;
  for i : queue_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- ---------------------------------------------------------------------------
-- Clock edge
-- ---------------------------------------------------------------------------

-- request is 0 for an idle cycle, else 1 + key * VALUES + packet number
ruleset request : 0..KEYS*VALUES do
  rule "clock"
    request = 0 | in_flight() < IN_FLIGHT
  ==>
  var
    next     : array [stage_t] of element_t;
    x        : element_t;
    written  : boolean;
    slot     : slot_t;
    value    : value_t;
    chosen   : boolean;
    source   : stage_t;
    newest   : value_t;
  begin
    -- shift, so that cycle 16 leaves the update table
    for i : stage_t do
      if i > READ_STAGE then
        next[i] := stage[i - 1];
      endif;
    endfor;

    -- E11 counter write-back, applied after the E4 read
    written := writes(stage[TABLE_FIRST], 0) | writes(stage[TABLE_FIRST], 1);
    if written & FAULT = 8 then
      written := stage[TABLE_FIRST].kind != INSTALL;
    endif;
    if FAULT = 7 & stage[TABLE_FIRST].valid then
      written := written | stage[TABLE_FIRST].kind = LOOKUP;
    endif;
    if written then
      alias w : stage[TABLE_FIRST] do
        if w.kind = LOOKUP then
          assert w.pn > counter[w.slot] "counter moved backwards";
        endif;
        slot := w.slot;
        value := w.pn;
      endalias;
    endif;

    -- Requests and engine operations in idle cycles enter at cycle 4, because
    -- cycles 1 to 3 delay every slot alike.
    undefine x;
    x.valid := false;
    if request != 0 then
      x.valid := true;
      x.kind := LOOKUP;
      x.key := (request - 1) / VALUES;
      x.pn := (request - 1) % VALUES;
    elsif engine = EN_INSTALL & in_flight() < IN_FLIGHT then
      x.valid := true;
      x.kind := INSTALL;
      x.key := op_key;
      x.pn := op_value;
      engine := EN_IDLE;
      undefine op_key;
      undefine op_value;
    elsif engine = EN_PROMOTE & in_flight() < IN_FLIGHT then
      x.valid := true;
      x.kind := PROMOTE;
      x.key := op_key;
      x.slot := op_slot;
      engine := EN_IDLE;
      undefine op_key;
      undefine op_slot;
    endif;
    next[READ_STAGE] := x;

    -- E4 read, which returns the old word beside an E11 write
    if next[READ_STAGE].valid then
      access(next[READ_STAGE]);
      alias r : next[READ_STAGE] do
        if r.valid then
          if r.kind = LOOKUP & r.found then
            cover "macro read 8 cycles after a write-back" writes(stage[11], r.slot);
            cover "macro read 9 cycles after a write-back" writes(stage[12], r.slot);
          endif;
        endif;
      endalias;
    endif;
    if written then
      counter[slot] := value;
    endif;

    -- E9 one-hot match of writers 2 to 8 ahead
    alias r : next[PICK_STAGE] do
      if r.valid then
        if r.kind = LOOKUP & r.found then
          chosen := false;
          for i : TABLE_FIRST..TABLE_LAST do
            if i <= table_last() & bypasses(stage[i], r.slot) & (!chosen | FAULT = 3) then
              chosen := true;
              r.bypass := stage[i].pn;
              source := i;
            endif;
          endfor;
          r.hit := chosen;
          if chosen then
            cover "bypass of a writer 2 ahead" source - MATCH_STAGE = 2;
            cover "bypass of a writer 3 ahead" source - MATCH_STAGE = 3;
            cover "bypass of a writer 4 ahead" source - MATCH_STAGE = 4;
            cover "bypass of a writer 5 ahead" source - MATCH_STAGE = 5;
            cover "bypass of a writer 6 ahead" source - MATCH_STAGE = 6;
            cover "bypass of a writer 7 ahead" source - MATCH_STAGE = 7;
            cover "bypass of a writer 8 ahead" source - MATCH_STAGE = 8;
            cover "bypass of a counter init" stage[source].kind = INSTALL;
          endif;
        endif;
      endif;
    endalias;

    -- E10 decision on writer 1 ahead, table or macro word
    alias r : next[TABLE_FIRST] do
      if r.valid then
        r.update := false;
        switch r.kind
        case LOOKUP:
          if r.found then
            if bypasses(stage[TABLE_FIRST], r.slot) & FAULT != 4 & !(FAULT = 6 & r.hit) then
              newest := stage[TABLE_FIRST].pn;
              cover "bypass of the writer 1 ahead" true;
            elsif r.hit then
              newest := r.bypass;
            else
              newest := r.macro;
            endif;
            assert newest = reference[r.slot] "decision on a stale counter";

            if r.pn > newest then
              r.update := true;
              reference[r.slot] := r.pn;
              if r.is_new & queue_count < QUEUE_DEPTH then
                queue[queue_count].slot := r.slot;
                queue[queue_count].key := r.key;
                queue_count := queue_count + 1;
              endif;
            else
              cover "replay at an equal packet number" r.pn = newest;
              cover "replay at a lower packet number" r.pn < newest;
            endif;
          endif;

        case INSTALL:
          -- counter init takes the write-back path and enters the table
          r.update := true;
          reference[r.slot] := r.pn;
          cover "install behind a write-back of its slot"
            exists i : TABLE_FIRST..TABLE_LAST do writes(stage[i], r.slot) endexists;
        else
        endswitch;

        if r.update | (FAULT = 7 & r.kind = LOOKUP) then
          undefine r.key;
          undefine r.found;
          undefine r.is_new;
          undefine r.macro;
          undefine r.hit;
          undefine r.bypass;
        else
          bubble(r);
        endif;
      endif;
    endalias;

    stage := next;
  end;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

-- every write-back and counter init lands in request order
invariant "macro holds the newest decided counter"
  forall s : slot_t do
    writes(stage[TABLE_FIRST], s)
      ? stage[TABLE_FIRST].pn = reference[s]
      : counter[s] = reference[s]
  endforall;
