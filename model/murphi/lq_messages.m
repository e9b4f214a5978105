-- SIZES
const
  DEPTH      : 3;  -- queue entries
  ADDRS      : 2;  -- doublewords, one line each
  RSLOTS     : 2;  -- re-execution slots and tags
  SSN_MOD    : 4;
  WINDOW     : 3;  -- F is newer than S when 1 <= (F - S) mod SSN_MOD < WINDOW
  STORES_OUT : 1;  -- dispatched stores not yet committed

-- Broken variants for make model-selftest, 0 for the design:
-- 1 store commit stamps the SSBF with its own SSN
-- 2 checks and re-executions ignore ssn_committed
-- 3 a squash frees a re-execution slot whose request is still out
-- 4 the check takes the youngest requested load first
-- 5 an unflagged load keeps its place in the check order after its verdict
-- 6 a re-execution waits for ssn_committed to pass the stamp
-- 7 plain greater-than in place of the wrap-aware stamp compare
-- 8 retire is held to the memory image at the commit request alone
  MUTANT : 0;

type
  entry_t : 0..DEPTH-1;
  count_t : 0..DEPTH;
  addr_t  : 0..ADDRS-1;
  rslot_t : 0..RSLOTS-1;
  ssn_t   : 0..SSN_MOD-1;
  value_t : 0..1;

  lq_state_t  : enum { LQ_FREE, LQ_ALLOC, LQ_WRITTEN, LQ_REQUESTED, LQ_RETIRE, LQ_HELD, LQ_DONE };
  rob_state_t : enum { ROB_FREE, ROB_ALLOC, ROB_WRITTEN, ROB_REQUESTED, ROB_HELD, ROB_RETIRE };
  rx_state_t  : enum { RX_FREE, RX_WAIT, RX_SENT, RX_DROPPED };

  entry_r : record
    state   : lq_state_t;
    stamp   : ssn_t;
    addr    : addr_t;
    value   : value_t;
    flagged : boolean;
    correct : boolean;  -- value equals the load's memory image
    literal : boolean;  -- value equals the image at the commit request (variant 8)
  end;

  rx_r : record
    state : rx_state_t;
    index : entry_t;
  end;

  cache_r : record
    busy : boolean;
    addr : addr_t;
  end;

var
  -- BLOCK
  lq            : array [entry_t] of entry_r;
  count         : count_t;
  requested     : count_t;  -- entries from the head that have a commit request
  decided       : count_t;  -- entries from the head that have a verdict
  ssn_now       : ssn_t;
  ssn_committed : ssn_t;
  ssbf          : array [addr_t] of ssn_t;
  invf          : ssn_t;  -- one slot, so both lines alias
  rx            : array [rslot_t] of rx_r;

  -- CORE
  rob           : array [entry_t] of rob_state_t;
  rob_requested : count_t;
  rob_decided   : count_t;
  ssn_dispatched: ssn_t;
  mem           : array [addr_t] of value_t;
  cache         : array [rslot_t] of cache_r;

-- STAMPS
function newer(f : ssn_t; s : ssn_t) : boolean;
begin
  if MUTANT = 7 then
    return f > s;
  endif;
  return (f + SSN_MOD - s) % SSN_MOD >= 1 & (f + SSN_MOD - s) % SSN_MOD < WINDOW;
end;

function event_stamp() : ssn_t;
begin
  return (ssn_now + 1) % SSN_MOD;
end;

function older_stores_seen(s : ssn_t) : boolean;
begin
  if MUTANT = 2 then
    return true;
  endif;
  if MUTANT = 6 then
    return newer(ssn_committed, s);
  endif;
  return !newer(s, ssn_committed);
end;

-- QUEUE POSITIONS
-- The queue is kept rotated so that the oldest entry is entry 0, and SSNs
-- are kept relative to ssn_committed, which stays 0. Both leave the compares
-- unchanged and cut the states by DEPTH * SSN_MOD.
function at(offset : count_t) : entry_t;
begin
  return offset;
end;

function position(e : entry_t) : count_t;
begin
  return e;
end;

function live(e : entry_t) : boolean;
begin
  return position(e) < count;
end;

procedure free_entry(e : entry_t);
begin
  lq[e].state := LQ_FREE;
  undefine lq[e].stamp;
  undefine lq[e].addr;
  undefine lq[e].value;
  undefine lq[e].flagged;
  undefine lq[e].correct;
  undefine lq[e].literal;
  rob[e] := ROB_FREE;
end;

procedure free_slot(t : rslot_t);
begin
  rx[t].state := RX_FREE;
  undefine rx[t].index;
end;

procedure rebase();
begin
  ssn_now := (ssn_now + SSN_MOD - 1) % SSN_MOD;
  ssn_dispatched := (ssn_dispatched + SSN_MOD - 1) % SSN_MOD;
  ssn_committed := (ssn_committed + SSN_MOD - 1) % SSN_MOD;
  for a : addr_t do
    ssbf[a] := (ssbf[a] + SSN_MOD - 1) % SSN_MOD;
  endfor;
  invf := (invf + SSN_MOD - 1) % SSN_MOD;
  for e : entry_t do
    if lq[e].state != LQ_FREE then
      lq[e].stamp := (lq[e].stamp + SSN_MOD - 1) % SSN_MOD;
    endif;
  endfor;
end;

-- The next store commits only when every load older than it has retired.
function store_can_commit() : boolean;
begin
  return ssn_committed != ssn_dispatched
       & !exists e : entry_t do
            live(e) & newer((ssn_committed + 1) % SSN_MOD, lq[e].stamp)
          endexists;
end;

-- SQUASH
-- The ROB sends the squash in the step that takes the flush.
procedure squash(e : entry_t);
var keep : count_t;
begin
  if lq[e].state = LQ_FREE | !live(e) then
    error "squash of an entry that is not allocated";
  endif;
  keep := position(e);

  for t : rslot_t do
    if rx[t].state = RX_WAIT & position(rx[t].index) >= keep then
      free_slot(t);
    elsif rx[t].state = RX_SENT & position(rx[t].index) >= keep then
      if MUTANT = 3 then
        free_slot(t);
      else
        rx[t].state := RX_DROPPED;
        undefine rx[t].index;
      endif;
    endif;
  endfor;

  for offset : count_t do
    if offset < DEPTH & offset >= keep & offset < count then
      free_entry(at(offset));
    endif;
  endfor;

  count := keep;
  if requested > keep then requested := keep; endif;
  if decided > keep then decided := keep; endif;
  if rob_requested > keep then rob_requested := keep; endif;
  if rob_decided > keep then rob_decided := keep; endif;
end;

-- VERDICT AT THE ROB
procedure deliver_verdict(e : entry_t; retire : boolean; flush : boolean);
begin
  if rob[e] != ROB_REQUESTED then
    error "second verdict for one request";
  endif;
  if rob_decided >= rob_requested | at(rob_decided) != e then
    error "verdict out of program order";
  endif;
  rob_decided := rob_decided + 1;

  if retire then
    if lq[e].flagged & !lq[e].correct then
      error "flagged load retires with a stale value";
    endif;
    rob[e] := ROB_RETIRE;
  elsif flush then
    squash(e);
  else
    rob[e] := ROB_HELD;
  endif;
end;

procedure deliver_result(e : entry_t; ok : boolean);
begin
  if rob[e] != ROB_HELD then
    error "re-execution result for a load that is not held";
  endif;
  if ok then
    if !lq[e].correct then
      error "flagged load retires with a stale value";
    endif;
    if MUTANT = 8 & !lq[e].literal then
      error "load retires with a value that differs from the image at its request";
    endif;
    rob[e] := ROB_RETIRE;
    lq[e].state := LQ_DONE;
  else
    squash(e);
  endif;
end;

-- STARTSTATE
startstate "reset"
  begin
    for e : entry_t do
      free_entry(e);
    endfor;
    count := 0;
    requested := 0;
    decided := 0;
    ssn_now := 0;
    ssn_committed := 0;
    ssn_dispatched := 0;
    for a : addr_t do
      ssbf[a] := 0;
    endfor;
    invf := 0;
    for t : rslot_t do
      free_slot(t);
      cache[t].busy := false;
      undefine cache[t].addr;
    endfor;
    rob_requested := 0;
    rob_decided := 0;
    for a : addr_t do
      mem[a] := 0;
    endfor;
  end;

-- CORE: STORE DISPATCH
rule "store dispatch"
  (ssn_dispatched + SSN_MOD - ssn_committed) % SSN_MOD < STORES_OUT
==>
begin
  ssn_dispatched := (ssn_dispatched + 1) % SSN_MOD;
end;

-- ALLOCATION
rule "allocate"
  count < DEPTH
==>
var e : entry_t;
begin
  e := at(count);
  if lq[e].state != LQ_FREE then
    error "allocation overwrites a live entry";
  endif;
  lq[e].state := LQ_ALLOC;
  lq[e].stamp := ssn_dispatched;
  ssn_now := ssn_dispatched;
  rob[e] := ROB_ALLOC;
  count := count + 1;
end;

-- WRITE-BACK
-- An unflagged load is written back only once its older stores have
-- committed, which stands in for store-to-load forwarding in the core. Its
-- address and value are never read by the block, so they stay undefined.
ruleset e : entry_t; a : addr_t; flagged : boolean do
  rule "write-back"
    rob[e] = ROB_ALLOC & (flagged | (a = 0 & !newer(lq[e].stamp, ssn_committed)))
  ==>
  begin
    if lq[e].state != LQ_ALLOC then
      error "write-back to an entry that does not expect one";
    endif;
    rob[e] := ROB_WRITTEN;
    lq[e].state := LQ_WRITTEN;
    lq[e].flagged := flagged;
    if flagged then
      lq[e].addr := a;
      lq[e].value := mem[a];
      lq[e].correct := true;
    endif;
    if MUTANT = 8 & flagged then
      lq[e].literal := true;
    endif;
  end;
endruleset;

-- COMMIT REQUEST
rule "commit request"
  rob_requested < count & rob[at(rob_requested)] = ROB_WRITTEN
==>
var e : entry_t;
begin
  e := at(rob_requested);
  rob[e] := ROB_REQUESTED;
  rob_requested := rob_requested + 1;

  if requested >= count | at(requested) != e then
    error "commit request out of order";
  endif;
  if lq[e].state != LQ_WRITTEN then
    error "commit request for a load that is not written back";
  endif;
  lq[e].state := LQ_REQUESTED;
  requested := requested + 1;
end;

-- CHECK AND VERDICT
-- A flagged load may be held for no visible reason (bank conflict, alias).
ruleset forced_hold : boolean do
  rule "check"
    decided < requested
  ==>
  var e : entry_t;
  var hit : boolean;
  var slot_found : boolean;
  var slot : rslot_t;
  begin
    e := at(decided);
    if MUTANT = 4 then
      e := at(requested - 1);
    endif;

    if !lq[e].flagged then
      hit := false;
    else
      hit := forced_hold
           | !older_stores_seen(lq[e].stamp)
           | newer(ssbf[lq[e].addr], lq[e].stamp)
           | newer(invf, lq[e].stamp);
    endif;

    if !(MUTANT = 5 & !lq[e].flagged) then
      decided := decided + 1;
    endif;

    if !hit then
      lq[e].state := LQ_RETIRE;
      deliver_verdict(e, true, false);
    else
      slot_found := false;
      for t : rslot_t do
        if !slot_found & rx[t].state = RX_FREE then
          slot_found := true;
          slot := t;
        endif;
      endfor;
      if slot_found then
        lq[e].state := LQ_HELD;
        rx[slot].state := RX_WAIT;
        rx[slot].index := e;
        deliver_verdict(e, false, false);
      else
        deliver_verdict(e, false, true);
      endif;
    endif;
  end;
endruleset;

-- RE-EXECUTION REQUEST
-- Requests leave in program order of their loads.
ruleset t : rslot_t do
  rule "re-execution request"
    rx[t].state = RX_WAIT
    & older_stores_seen(lq[rx[t].index].stamp)
    & !exists u : rslot_t do
         u != t & rx[u].state = RX_WAIT & position(rx[u].index) < position(rx[t].index)
       endexists
  ==>
  begin
    if cache[t].busy then
      error "tag reused while its response is out";
    endif;
    rx[t].state := RX_SENT;
    cache[t].busy := true;
    cache[t].addr := lq[rx[t].index].addr;
  end;
endruleset;

-- CACHE RESPONSE
-- The cache reads memory in the step that answers, so the load is performed
-- again there once every older store has committed.
ruleset t : rslot_t do
  rule "cache response"
    cache[t].busy
  ==>
  var data : value_t;
  var e : entry_t;
  begin
    data := mem[cache[t].addr];
    cache[t].busy := false;

    if rx[t].state = RX_DROPPED then
      free_slot(t);
    elsif rx[t].state != RX_SENT then
      error "cache response for a tag that is not out";
    else
      e := rx[t].index;
      free_slot(t);
      if lq[e].state != LQ_HELD then
        error "cache response for a load that is not held";
      endif;
      if cache[t].addr = lq[e].addr & !newer(lq[e].stamp, ssn_committed) then
        lq[e].correct := data = lq[e].value;
      endif;
      deliver_result(e, data = lq[e].value);
    endif;
    undefine cache[t].addr;
  end;
endruleset;

-- RELEASE
function release_ready() : boolean;
begin
  return count > 0 & decided > 0 & (lq[0].state = LQ_RETIRE | lq[0].state = LQ_DONE);
end;

rule "release"
  release_ready()
==>
begin
  if rob[0] != ROB_RETIRE then
    error "release of a load that the ROB has not retired";
  endif;
  for e : entry_t do
    if e < DEPTH - 1 then
      lq[e] := lq[e + 1];
      rob[e] := rob[e + 1];
    endif;
  endfor;
  free_entry(DEPTH - 1);
  for t : rslot_t do
    if rx[t].state = RX_WAIT | rx[t].state = RX_SENT then
      rx[t].index := rx[t].index - 1;
    endif;
  endfor;
  count := count - 1;
  requested := requested - 1;
  decided := decided - 1;
  rob_requested := rob_requested - 1;
  rob_decided := rob_decided - 1;
end;

-- SQUASH BY THE CORE
-- A branch or exception squash never reaches a load that the ROB has asked
-- to commit, because every older instruction is then complete.
ruleset e : entry_t do
  rule "squash"
    rob[e] = ROB_ALLOC | rob[e] = ROB_WRITTEN
  ==>
  begin
    squash(e);
  end;
endruleset;

-- STORE COMMIT
ruleset a : addr_t; v : value_t do
  rule "store commit"
    store_can_commit()
  ==>
  begin
    ssn_committed := (ssn_committed + 1) % SSN_MOD;
    mem[a] := v;

    -- Fold stamps that no live or later load can read as newer.
    for b : addr_t do
      if !newer(ssbf[b], ssn_committed) then
        ssbf[b] := ssn_committed;
      endif;
    endfor;
    if !newer(invf, ssn_committed) then
      invf := ssn_committed;
    endif;

    if MUTANT = 1 then
      ssbf[a] := ssn_committed;
    else
      ssbf[a] := event_stamp();
    endif;

    for e : entry_t do
      if live(e) & lq[e].state != LQ_ALLOC & lq[e].state != LQ_RETIRE & lq[e].state != LQ_DONE then
        if lq[e].flagged & lq[e].addr = a then
          lq[e].correct := lq[e].value = v;
          if MUTANT = 8 then
            lq[e].literal := lq[e].value = v;
          endif;
        endif;
      endif;
    endfor;

    if MUTANT != 7 then
      rebase();
    endif;
  end;
endruleset;

-- INVALIDATION
-- Another agent's write changes the image of loads not yet requested.
ruleset a : addr_t; v : value_t do
  rule "invalidation"
    true
  ==>
  begin
    mem[a] := v;
    invf := event_stamp();
    for e : entry_t do
      if live(e) & lq[e].state = LQ_WRITTEN then
        if lq[e].flagged & lq[e].addr = a then
          lq[e].correct := lq[e].value = v;
          if MUTANT = 8 then
            lq[e].literal := lq[e].value = v;
          endif;
        endif;
      endif;
    endfor;
  end;
endruleset;

-- PROPERTIES
invariant "tag reused while its response is out"
  forall t : rslot_t do
    cache[t].busy -> (rx[t].state = RX_SENT | rx[t].state = RX_DROPPED)
  endforall;

invariant "queue counts in order"
  decided <= requested & requested <= count
  & rob_decided <= rob_requested & rob_requested <= count;

-- A requested load always has its check enabled and a sent request always
-- has its response enabled, so a deadlock can only be a held load whose
-- request cannot leave while no response is due, no store can commit and no
-- load can release.
invariant "held load can make progress"
  (forall t : rslot_t do rx[t].state != RX_WAIT endforall)
  | (exists t : rslot_t do
       rx[t].state = RX_WAIT & older_stores_seen(lq[rx[t].index].stamp)
     endexists)
  | (exists t : rslot_t do cache[t].busy endexists)
  | store_can_commit()
  | release_ready();
