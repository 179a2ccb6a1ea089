-- ---------------------------------------------------------------------------
-- kc_messages.m : command handshake and install engine messages
-- ---------------------------------------------------------------------------

const
  -- seeded fault for make mutants, 0 for the design
  FAULT       : 0;

  KEYS        : 2;
  WAYS        : 1;
  SEQS        : 2;
  QUEUE_DEPTH : 1;
  PIPE_DEPTH  : 2;

type
  key_t      : 0..KEYS-1;
  way_t      : 0..WAYS-1;
  slot_t     : 0..1;
  seq_t      : 0..SEQS-1;
  pipe_t     : 0..PIPE_DEPTH-1;
  pipe_n_t   : 0..PIPE_DEPTH;
  queue_t    : 0..QUEUE_DEPTH-1;
  queue_n_t  : 0..QUEUE_DEPTH;

  other_t    : enum { EMPTY, NEW, OLD };

  entry_t : record
    valid : boolean;
    cur   : slot_t;
    other : other_t;
    key   : array [slot_t] of key_t;
  end;

  table_t    : array [way_t] of entry_t;

  opcode_t   : enum { INSERT, DELETE, MATRIX, ENABLE, DISABLE };
  status_t   : enum { OK, TABLE_FULL, NOT_FOUND, NOT_READY, CORE_RESET, SWEPT };

  command_t : record
    op  : opcode_t;
    key : key_t;
    seq : seq_t;
  end;

  report_t : record
    code : status_t;
    op   : opcode_t;
    seq  : seq_t;
  end;

  promotion_t : record
    way  : way_t;
    slot : slot_t;
    key  : key_t;
  end;

  -- handshake phases
  ring_command_t : enum { RC_IDLE, RC_REQ, RC_DONE };
  ring_status_t  : enum { RS_IDLE, RS_HELD, RS_ACK };
  core_command_t : enum { CC_IDLE, CC_ACK };
  core_status_t  : enum { CS_IDLE, CS_REQ, CS_DONE };

  engine_t : enum { EN_IDLE, EN_ISSUE_PROBE, EN_PROBE, EN_ISSUE_WRITE,
                    EN_ISSUE_MATRIX, EN_MATRIX, EN_ENABLE, EN_DISABLE, EN_POST };

  software_t : enum { SW_IDLE, SW_WAIT, SW_RECOVER };

  element_kind_t : enum { LOOKUP, PROBE, WRITE, MATRIX_OP };

  -- pipeline slot, with unused fields left undefined
  element_t : record
    kind     : element_kind_t;
    read     : boolean;
    key      : key_t;
    promote  : boolean;
    way      : way_t;
    slot     : slot_t;
    entry    : entry_t;
    before   : entry_t;
    snapshot : table_t;
  end;

var
  -- ring side
  ring_reset    : boolean;
  ring_command  : ring_command_t;
  ring_status   : ring_status_t;
  request       : boolean;
  hold          : command_t;
  outstanding   : boolean;
  recovering    : boolean;
  fresh         : boolean;
  register      : report_t;
  status_ack    : boolean;

  -- ring-side synchroniser outputs
  ring_ack        : boolean;
  ring_status_req : boolean;
  ring_busy       : boolean;
  ring_in_reset   : boolean;

  -- core side
  core_reset    : boolean;
  core_command  : core_command_t;
  core_status   : core_status_t;
  armed         : boolean;
  ack           : boolean;
  busy          : boolean;
  status_req    : boolean;
  status_bus    : report_t;

  -- core-side synchroniser outputs
  core_request    : boolean;
  core_status_ack : boolean;

  -- install engine
  engine        : engine_t;
  command       : command_t;
  promoting     : boolean;
  promotion     : promotion_t;
  result        : status_t;
  write_way     : way_t;
  write_entry   : entry_t;
  write_before  : entry_t;
  enable        : boolean;
  queue         : array [queue_t] of promotion_t;
  queue_count   : queue_n_t;

  -- bank
  table         : table_t;
  sweeping      : boolean;
  sweep_way     : way_t;

  -- pipeline, oldest first
  pipe          : array [pipe_t] of element_t;
  pipe_count    : pipe_n_t;

  -- software on the ring
  software      : software_t;
  issued        : command_t;
  next_seq      : seq_t;

  -- checking only
  latest        : key_t;
  quiet         : boolean;

-- ---------------------------------------------------------------------------
-- Entry helpers
-- ---------------------------------------------------------------------------

function live(e : entry_t; s : slot_t) : boolean;
begin
  if !e.valid then
    return false;
  endif;
  return s = e.cur | e.other != EMPTY;
end;

procedure clear_entry(var e : entry_t);
begin
  undefine e;
  e.valid := false;
end;

function found_way(t : table_t) : way_t;
var
  found : way_t;
begin
  found := 0;
  for w : way_t do
    if t[w].valid then
      found := w;
    endif;
  endfor;
  return found;
end;

function any_valid(t : table_t) : boolean;
begin
  return exists w : way_t do t[w].valid endexists;
end;

-- ---------------------------------------------------------------------------
-- Pipeline helpers
-- ---------------------------------------------------------------------------

procedure push(x : element_t);
begin
  pipe[pipe_count] := x;
  pipe_count := pipe_count + 1;
end;

procedure remove(n : pipe_t);
begin
  for i : pipe_t do
    if i >= n & i + 1 < pipe_count then
      pipe[i] := pipe[i + 1];
    endif;
  endfor;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];
end;

procedure clear_pipe();
begin
  for i : pipe_t do
    undefine pipe[i];
  endfor;
  pipe_count := 0;
end;

function unread_elements() : boolean;
begin
  return exists i : pipe_t do i < pipe_count & !pipe[i].read endexists;
end;

function matrix_in_flight() : boolean;
begin
  return exists i : pipe_t do i < pipe_count & pipe[i].kind = MATRIX_OP endexists;
end;

function lookup_in_flight() : boolean;
begin
  return exists i : pipe_t do i < pipe_count & pipe[i].kind = LOOKUP endexists;
end;

procedure clear_queue();
begin
  for i : queue_t do
    undefine queue[i];
  endfor;
  queue_count := 0;
end;

procedure pop_queue();
begin
  for i : queue_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

function command_waiting() : boolean;
begin
  return core_command = CC_IDLE & armed & core_request & !busy;
end;

-- ---------------------------------------------------------------------------
-- Install engine
-- ---------------------------------------------------------------------------

procedure finish(code : status_t);
begin
  result := code;
  engine := EN_POST;
end;

procedure dispatch();
begin
  switch command.op
  case INSERT, DELETE:
    if enable then
      engine := EN_ISSUE_PROBE;
    else
      finish(NOT_READY);
    endif;
  case MATRIX:
    if enable & FAULT != 17 then
      finish(NOT_READY);
    else
      engine := EN_ISSUE_MATRIX;
    endif;
  case ENABLE:
    engine := EN_ENABLE;
  case DISABLE:
    enable := false;
    clear_queue();
    engine := EN_DISABLE;
  endswitch;
end;

procedure plan_write(w : way_t; e : entry_t; b : entry_t);
begin
  write_way := w;
  write_entry := e;
  write_before := b;
  engine := EN_ISSUE_WRITE;
end;

procedure probe_result(t : table_t);
var
  e : entry_t;
  w : way_t;
  s : slot_t;
  holds : boolean;
begin
  -- promotion only of a slot that is still new with the same key ID
  if promoting then
    e := t[promotion.way];
    s := promotion.slot;
    if e.valid & s != e.cur
       & (FAULT = 8 | (e.other = NEW & e.key[s] = promotion.key)) then
      e.cur := s;
      if FAULT != 20 then
        e.other := OLD;
      endif;
      plan_write(promotion.way, e, t[promotion.way]);
    else
      engine := EN_IDLE;
      promoting := false;
      undefine promotion;
    endif;
    return;
  endif;

  -- delete
  if command.op = DELETE then
    if any_valid(t) then
      w := found_way(t);
      clear_entry(e);
      plan_write(w, e, t[w]);
    else
      finish(NOT_FOUND);
    endif;
    return;
  endif;

  -- rekey into the slot that holds the key ID, else the one not current
  if any_valid(t) then
    w := found_way(t);
    e := t[w];
    holds := false;
    for i : slot_t do
      if live(e, i) & e.key[i] = command.key & !(FAULT = 19 & i = e.cur) then
        holds := true;
        s := i;
      endif;
    endfor;
    if !holds then
      if FAULT = 18 then
        s := 0;
      else
        s := 1 - e.cur;
      endif;
    endif;
    e.key[s] := command.key;
    if s = e.cur then
      -- a rewritten current slot supersedes a new slot that was not used yet
      if e.other = NEW & FAULT != 2 then
        e.other := OLD;
      endif;
    elsif !(FAULT = 1 & holds & e.other = OLD) then
      e.other := NEW;
    endif;
    plan_write(w, e, t[w]);
    return;
  endif;

  -- insert into the first free way
  for i : way_t do
    if !t[i].valid & isundefined(w) then
      w := i;
    endif;
  endfor;
  if isundefined(w) then
    finish(TABLE_FULL);
  else
    clear_entry(e);
    e.valid := true;
    e.cur := 0;
    e.other := EMPTY;
    e.key[0] := command.key;
    plan_write(w, e, t[w]);
  endif;
end;

-- ---------------------------------------------------------------------------
-- Start state
-- ---------------------------------------------------------------------------

startstate "power up"
begin
  ring_reset := false;
  ring_command := RC_IDLE;
  ring_status := RS_IDLE;
  request := false;
  undefine hold;
  outstanding := false;
  recovering := false;
  fresh := false;
  undefine register;
  status_ack := false;
  ring_ack := false;
  ring_status_req := false;
  ring_busy := false;
  ring_in_reset := false;

  core_reset := false;
  core_command := CC_IDLE;
  core_status := CS_IDLE;
  armed := true;
  ack := false;
  busy := false;
  status_req := false;
  undefine status_bus;
  core_request := false;
  core_status_ack := false;

  engine := EN_IDLE;
  undefine command;
  promoting := false;
  undefine promotion;
  undefine result;
  undefine write_way;
  undefine write_entry;
  undefine write_before;
  enable := false;
  clear_queue();

  for w : way_t do
    clear_entry(table[w]);
  endfor;
  sweeping := false;
  undefine sweep_way;
  clear_pipe();

  software := SW_IDLE;
  undefine issued;
  next_seq := 0;

  undefine latest;
  quiet := false;
end;

-- ---------------------------------------------------------------------------
-- Software on the ring
-- ---------------------------------------------------------------------------

-- A refused write changes nothing, so only accepted writes are rules. The
-- write over an unread status stands for software that skips the read.
ruleset op : opcode_t; k : key_t do
  rule "command write"
    !ring_reset
    & (software = SW_IDLE | software = SW_RECOVER | (software = SW_WAIT & fresh))
    & (op = INSERT | k = 0)
    & ring_command = RC_IDLE & ring_status = RS_IDLE & !outstanding
    & (FAULT = 15 | !fresh)
    & (FAULT = 3 | !ring_busy)
    & (FAULT = 12 | !ring_status_req)
    & core_request = request
  ==>
  var
    c : command_t;
  begin
    c.op := op;
    c.key := k;
    c.seq := next_seq;
    next_seq := (next_seq + 1) % SEQS;
    if op != INSERT then
      undefine c.key;
    endif;
    issued := c;
    software := SW_WAIT;
    recovering := false;

    if ring_in_reset then
      register.code := CORE_RESET;
      register.op := op;
      register.seq := c.seq;
      fresh := true;
    else
      hold := c;
      request := true;
      outstanding := true;
      ring_command := RC_REQ;
    endif;
  end;
end;

rule "status read"
  !ring_reset & fresh & (ring_status != RS_HELD | core_status_ack = status_ack)
==>
begin
  if software = SW_IDLE then
    error "status without a command";
  endif;
  assert register.seq = issued.seq & register.op = issued.op "status of another command";
  software := SW_IDLE;
  undefine issued;
  fresh := false;
  undefine register;

  -- a status request that a core reset withdrew gets no ack
  if ring_status = RS_HELD then
    if (ring_status_req & !ring_in_reset) | FAULT = 7 then
      status_ack := true;
      ring_status := RS_ACK;
    else
      ring_status := RS_IDLE;
    endif;
  endif;
end;

-- ---------------------------------------------------------------------------
-- Ring side of the handshakes
-- ---------------------------------------------------------------------------

rule "ring sees ack"
  !ring_reset & ring_command = RC_REQ & ring_ack & core_request = request
==>
begin
  request := false;
  ring_command := RC_DONE;
end;

rule "ring sees ack low"
  !ring_reset & ring_command = RC_DONE & !ring_ack
==>
begin
  ring_command := RC_IDLE;
end;

rule "ring sees unexpected ack"
  !ring_reset & ring_command = RC_IDLE & ring_ack
==>
begin
  error "command ack without a request";
end;

rule "ring takes status"
  !ring_reset & ring_status = RS_IDLE & ring_status_req & (!ring_in_reset | FAULT = 11)
==>
begin
  if !outstanding & !recovering then
    error "status without an outstanding command";
  endif;
  register := status_bus;
  fresh := true;
  outstanding := false;
  recovering := false;
  ring_status := RS_HELD;
end;

rule "ring sees status request low"
  !ring_reset & ring_status = RS_ACK & !ring_status_req & core_status_ack = status_ack
==>
begin
  status_ack := false;
  ring_status := RS_IDLE;
end;

-- ---------------------------------------------------------------------------
-- Synchronisers
-- ---------------------------------------------------------------------------

-- They have no reset and keep sampling through either reset. Each side reacts
-- in the cycle after its synchroniser output changes, so an output does not
-- change again while a reaction to it is still due.

function ring_ack_due() : boolean;
begin
  return !ring_reset & (ring_command = RC_REQ & ring_ack
                        | ring_command = RC_DONE & !ring_ack
                        | ring_command = RC_IDLE & ring_ack);
end;

function ring_status_req_due() : boolean;
begin
  return !ring_reset & (ring_status = RS_IDLE & ring_status_req & !ring_in_reset
                        | ring_status = RS_ACK & !ring_status_req);
end;

function core_request_due() : boolean;
begin
  return !core_reset & core_command = CC_ACK & !core_request;
end;

function core_status_ack_due() : boolean;
begin
  return !core_reset & (core_status = CS_REQ & core_status_ack
                        | core_status = CS_DONE & !core_status_ack
                        | core_status = CS_IDLE & core_status_ack);
end;

rule "sync ack to ring"
  ring_ack != ack & !ring_ack_due()
==>
begin
  ring_ack := ack;
end;

rule "sync status request to ring"
  ring_status_req != status_req & !ring_status_req_due()
==>
begin
  ring_status_req := status_req;
end;

rule "sync busy to ring"
  ring_busy != busy
==>
begin
  ring_busy := busy;
end;

rule "sync core reset to ring"
  ring_in_reset != core_reset
==>
begin
  ring_in_reset := core_reset;

  -- the ring side answers for a command that the core reset dropped
  if !ring_reset & ring_in_reset & outstanding & FAULT != 4 then
    register.code := CORE_RESET;
    register.op := hold.op;
    register.seq := hold.seq;
    fresh := true;
    outstanding := false;
    if FAULT = 13 & ring_command = RC_REQ then
      request := false;
      ring_command := RC_DONE;
    endif;
  endif;

  -- and withdraws its request, even where the status already came
  if !ring_reset & ring_in_reset & ring_command = RC_REQ & FAULT != 13 then
    request := false;
    ring_command := RC_DONE;
  endif;
end;

rule "sync request to core"
  core_request != request & !core_request_due()
==>
begin
  core_request := request;
  if !core_reset & !core_request then
    armed := true;
  endif;
end;

rule "sync status ack to core"
  core_status_ack != status_ack & !core_status_ack_due()
==>
begin
  core_status_ack := status_ack;
end;

-- ---------------------------------------------------------------------------
-- Core side of the handshakes
-- ---------------------------------------------------------------------------

rule "core takes command"
  !core_reset & core_command = CC_IDLE & (armed | FAULT = 5) & core_request
  & (engine = EN_IDLE | (engine = EN_ISSUE_PROBE & promoting) | busy
     | (FAULT = 23 & promoting))
==>
begin
  if busy then
    error "command while the core is busy";
  endif;
  if software = SW_IDLE then
    error "core took a command the ring withdrew";
  endif;
  assert !isundefined(hold.op) "command register not stable";
  command := hold;
  ack := true;
  core_command := CC_ACK;
  busy := true;
  promoting := false;
  undefine promotion;
  dispatch();
end;

rule "core sees request low"
  !core_reset & core_command = CC_ACK & !core_request
==>
begin
  ack := false;
  core_command := CC_IDLE;
end;

rule "core posts status"
  !core_reset & engine = EN_POST & core_status = CS_IDLE & !core_status_ack
==>
begin
  status_bus.code := result;
  status_bus.op := command.op;
  status_bus.seq := command.seq;
  status_req := true;
  core_status := CS_REQ;
  engine := EN_IDLE;
  undefine command;
  undefine result;
end;

rule "core sees status ack"
  !core_reset & core_status = CS_REQ & core_status_ack
==>
begin
  status_req := false;
  undefine status_bus;
  core_status := CS_DONE;
  busy := false;
end;

rule "core sees status ack low"
  !core_reset & core_status = CS_DONE & !core_status_ack
==>
begin
  core_status := CS_IDLE;
end;

rule "core sees unexpected status ack"
  !core_reset & core_status = CS_IDLE & core_status_ack
==>
begin
  error "status ack without a request";
end;

-- ---------------------------------------------------------------------------
-- Install engine
-- ---------------------------------------------------------------------------

-- A promotion leaves the queue when its probe is issued, and a waiting
-- command takes the engine back before that.
rule "engine issues probe"
  !core_reset & engine = EN_ISSUE_PROBE & pipe_count < PIPE_DEPTH
  & !(promoting & command_waiting())
==>
var
  x : element_t;
begin
  if promoting then
    pop_queue();
  endif;
  undefine x;
  x.kind := PROBE;
  x.read := false;
  push(x);
  engine := EN_PROBE;
end;

rule "engine issues write"
  !core_reset & engine = EN_ISSUE_WRITE & pipe_count < PIPE_DEPTH
==>
var
  x : element_t;
begin
  undefine x;
  x.kind := WRITE;
  x.read := false;
  x.way := write_way;
  x.entry := write_entry;
  x.before := write_before;
  -- the key ID of an insert travels with the write for the checks
  if !promoting & command.op = INSERT then
    x.key := command.key;
  endif;
  push(x);
  undefine write_way;
  undefine write_entry;
  undefine write_before;
  if promoting then
    promoting := false;
    undefine promotion;
    engine := EN_IDLE;
  else
    finish(OK);
  endif;
end;

-- The matrix write starts the bank sweep at E4 of its own slot, behind every
-- earlier request, once a sweep still running has ended.
rule "engine issues matrix write"
  !core_reset & engine = EN_ISSUE_MATRIX & pipe_count < PIPE_DEPTH & !sweeping
==>
var
  x : element_t;
begin
  if FAULT = 9 then
    sweeping := true;
    sweep_way := 0;
    engine := EN_MATRIX;
  else
    undefine x;
    x.kind := MATRIX_OP;
    x.read := false;
    push(x);
    engine := EN_MATRIX;
  endif;
end;

rule "engine sees sweep done"
  !core_reset & engine = EN_MATRIX & !matrix_in_flight() & !sweeping
==>
begin
  finish(SWEPT);
end;

rule "engine enables"
  !core_reset & engine = EN_ENABLE
  & (FAULT = 6 | (!sweeping & !matrix_in_flight()))
==>
begin
  enable := true;
  finish(OK);
end;

rule "engine sees pipeline drained"
  !core_reset & engine = EN_DISABLE & (FAULT = 9 | pipe_count = 0)
==>
begin
  finish(OK);
end;

-- promotions give way to a waiting ring command
rule "engine takes promotion"
  !core_reset & engine = EN_IDLE & queue_count > 0 & enable & !command_waiting()
==>
begin
  promoting := true;
  promotion := queue[0];
  engine := EN_ISSUE_PROBE;
end;

-- ---------------------------------------------------------------------------
-- Lookups and the pipeline
-- ---------------------------------------------------------------------------

ruleset k : key_t do
  rule "frame arrives"
    !core_reset & !quiet & enable & !sweeping & pipe_count < PIPE_DEPTH
    & !lookup_in_flight()
  ==>
  var
    x : element_t;
  begin
    undefine x;
    x.kind := LOOKUP;
    x.read := false;
    x.key := k;
    push(x);
  end;
end;

-- E4 tag read or write, oldest slot first
rule "tag access"
  !core_reset & unread_elements()
==>
var
  i : pipe_n_t;
  w : way_t;
  e : entry_t;
begin
  i := 0;
  while pipe[i].read do
    i := i + 1;
  endwhile;

  alias x : pipe[i] do
    switch x.kind
    case LOOKUP:
      -- accepted frame, promotion request from a new slot
      x.promote := false;
      for v : way_t do
        for s : slot_t do
          if live(table[v], s) & s != table[v].cur & table[v].other = NEW then
            if table[v].key[s] = x.key then
              x.promote := true;
              x.way := v;
              x.slot := s;
            endif;
          endif;
        endfor;
      endfor;

    case PROBE:
      x.snapshot := table;

    case WRITE:
      w := x.way;
      e := x.entry;
      if e.valid & x.before.valid & !isundefined(x.key) then
        -- rekey keeps the current key unless it rewrites that slot
        if e.key[e.cur] != x.before.key[e.cur] then
          error "rekey overwrote the current key";
        endif;
        for s : slot_t do
          if s != e.cur & live(e, s) then
            if e.key[s] = x.key then
              assert e.other = NEW "rekey left its slot not new";
            endif;
          endif;
        endfor;
      endif;
      if e.valid & x.before.valid & isundefined(x.key) then
        assert x.before.other = NEW "promoted a slot that was not new";
        assert e.other = OLD & e.cur != x.before.cur "promoted slot not current with the other old";
      endif;
      table[w] := e;
      if !e.valid then
        undefine latest;
      elsif !isundefined(x.key) then
        latest := x.key;
      endif;
      undefine x.entry;
      undefine x.before;
      undefine x.key;
      undefine x.way;

    case MATRIX_OP:
      assert !enable & !sweeping "matrix write while enabled or sweeping";
      sweeping := true;
      sweep_way := 0;
    endswitch;
    x.read := true;
  endalias;

  -- a frame that asks for no promotion has no further effect
  if pipe[i].kind = LOOKUP & !pipe[i].promote then
    remove(i);
  endif;
end;

-- E10 results in order
rule "result"
  !core_reset & pipe_count > 0 & pipe[0].read
==>
begin
  alias x : pipe[0] do
    switch x.kind
    case LOOKUP:
      -- discarded while disabled, dropped when the queue is full
      if x.promote & enable & queue_count < QUEUE_DEPTH then
        queue[queue_count].way := x.way;
        queue[queue_count].slot := x.slot;
        queue[queue_count].key := x.key;
        queue_count := queue_count + 1;
      endif;
    case PROBE:
      if engine != EN_PROBE then
        error "probe result the engine did not expect";
      endif;
      probe_result(x.snapshot);
    else
    endswitch;
  endalias;
  remove(0);
end;

-- ---------------------------------------------------------------------------
-- Sweeps
-- ---------------------------------------------------------------------------

rule "sweep step"
  !core_reset & sweeping
==>
begin
  assert !unread_elements() "sweep while the pipeline uses the tag port";
  clear_entry(table[sweep_way]);
  undefine latest;
  if sweep_way = WAYS - 1 then
    sweeping := false;
    undefine sweep_way;
  else
    sweep_way := sweep_way + 1;
  endif;
end;

-- ---------------------------------------------------------------------------
-- Resets
-- ---------------------------------------------------------------------------

rule "core reset"
  !core_reset & !quiet
==>
begin
  core_reset := true;
  core_command := CC_IDLE;
  core_status := CS_DONE;
  armed := false;
  if FAULT != 14 then
    ack := false;
  endif;
  busy := false;
  -- the status bus has no reset and stays whole while the ring may sample it
  if !status_req then
    undefine status_bus;
  endif;
  status_req := false;
  engine := EN_IDLE;
  undefine command;
  promoting := false;
  undefine promotion;
  undefine result;
  undefine write_way;
  undefine write_entry;
  undefine write_before;
  enable := false;
  clear_queue();
  if FAULT != 16 then
    clear_pipe();
  endif;
  -- tag words are swept after release, so their content no longer matters
  for w : way_t do
    clear_entry(table[w]);
  endfor;
  sweeping := false;
  undefine sweep_way;
  undefine latest;
end;

-- The reset is long enough for the ring side to see it and for both sides'
-- synchronisers to settle.
rule "core reset release"
  core_reset & ring_in_reset
  & ring_ack = ack & ring_status_req = status_req & ring_busy = busy
  & core_status_ack = status_ack
==>
begin
  core_reset := false;
  armed := !core_request;
  sweeping := true;
  sweep_way := 0;
end;

-- a ring-side level lasts a ring cycle, which the faster core always samples
rule "ring reset"
  !ring_reset & !quiet
  & ((core_request = request & core_status_ack = status_ack) | FAULT = 10)
==>
begin
  ring_reset := true;
  request := false;
  ring_command := RC_DONE;
  outstanding := false;
  recovering := true;
  fresh := false;
  undefine register;
  status_ack := false;
  ring_status := RS_IDLE;
  if FAULT = 22 then
    undefine hold;
  endif;
  if FAULT = 21 then
    ring_busy := false;
    ring_ack := false;
    ring_status_req := false;
  endif;
  if software = SW_WAIT then
    software := SW_RECOVER;
  endif;
end;

-- The reset is long enough for both sides' synchronisers to settle.
rule "ring reset release"
  ring_reset
  & (FAULT = 21 | (ring_ack = ack & ring_status_req = status_req & ring_busy = busy))
  & ring_in_reset = core_reset
  & core_request = request & core_status_ack = status_ack
==>
begin
  ring_reset := false;
end;

-- from here on only commands, so a command that never ends is a deadlock
rule "quiet"
  !quiet
==>
begin
  quiet := true;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "one key ID in one slot"
  forall w : way_t do
    table[w].valid & table[w].other != EMPTY -> table[w].key[0] != table[w].key[1]
  endforall;

invariant "latest key current or new"
  !isundefined(latest) ->
    exists w : way_t do
      exists s : slot_t do
        live(table[w], s) & table[w].key[s] = latest
        & (s = table[w].cur | table[w].other = NEW)
      endexists
    endexists;

invariant "enable only after the sweep"
  enable -> !sweeping & !matrix_in_flight();
