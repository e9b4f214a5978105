-- SIZES
const
  DEPTH      : 3;  -- queue entries, address bank is index mod 2
  ADDRS      : 2;  -- doublewords, SSBF bank is the address
  LANES      : 2;  -- commit request width
  RSLOTS     : 2;  -- re-execution slots and tags
  SSN_MOD    : 4;
  WINDOW     : 3;  -- F is newer than S when 1 <= (F - S) mod SSN_MOD < WINDOW
  STORES_OUT : 1;
  LIMIT      : 5;  -- verdict cycles after the request
  CLEAR_START: 0;  -- 1 lets the core start the background clear

-- Broken variants for make model-selftest, 0 for the design:
-- 1 checks do not compare against queued filter writes
-- 2 the clear wins the invalidation filter port
-- 3 a re-execution waits for ssn_committed to pass the stamp
-- 4 a load that loses its check slot stalls C1 for a cycle, not held
-- 5 an unflagged load is answered from C1 instead of with its group
-- 6 the release pointer also frees held loads
-- 7 the waiting rule samples ssn_committed at C3
-- 8 a squash frees re-execution slots whose request is out
  MUTANT : 0;

type
  entry_t : 0..DEPTH-1;
  count_t : 0..DEPTH;
  lane_t  : 0..LANES-1;
  lanes_t : 0..LANES;
  addr_t  : 0..ADDRS-1;
  rslot_t : 0..RSLOTS-1;
  ssn_t   : 0..SSN_MOD-1;
  wait_t  : 0..LIMIT+1;

  lq_state_t : enum { LQ_FREE, LQ_ALLOC, LQ_PIPE, LQ_WRITTEN, LQ_REQUESTED, LQ_RETIRE, LQ_HELD, LQ_DONE };
  lane_state_t : enum { L_RETIRE, L_HELD, L_CHECK, L_HIT, L_FLUSH, L_ANSWERED };
  rx_state_t : enum { RX_FREE, RX_WAIT, RX_SENT, RX_DROPPED, RX_BACK };

  entry_r : record
    state   : lq_state_t;
    stamp   : ssn_t;
    flagged : boolean;
    addr    : addr_t;
    differs : boolean;  -- memory now differs from the written-back value
    in_bank : boolean;  -- written into the value and address macros
    correct : boolean;  -- value equals the load's memory image
    wait    : wait_t;   -- cycles since the commit request
  end;

  group_r : record   -- C0 and C1
    count : lanes_t;
    base  : entry_t;
  end;

  lanes_r : record   -- C2, C3 and C4
    count : lanes_t;
    base  : entry_t;
    state : array [lane_t] of lane_state_t;
    queued: array [lane_t] of boolean;  -- C2 match on a queued filter write
  end;

  capture_r : record
    valid : boolean;
    bank  : addr_t;
    stamp : ssn_t;
  end;

  queue_r : record
    valid : boolean;
    stamp : ssn_t;
  end;

  rx_r : record
    state : rx_state_t;
    index : entry_t;
  end;

  tag_r : record   -- cache side of one tag
    busy  : boolean;
    addr  : addr_t;
    age   : 0..2;  -- cycles since the request
  end;

  resp_r : record   -- R0, R1, R2
    valid : boolean;
    slot  : rslot_t;
    ok    : boolean;
  end;

var
  -- QUEUE
  lq            : array [entry_t] of entry_r;
  head          : entry_t;
  count         : count_t;
  requested     : count_t;  -- entries from the head past the check pointer
  decided       : count_t;  -- entries from the head whose verdict the ROB has
  ssn_now       : ssn_t;
  ssn_committed : ssn_t;

  -- WRITE-BACK
  w0            : array [addr_t] of count_t;  -- entry + 1 per bank, 0 for none
  buffer        : array [addr_t] of count_t;  -- entry + 1 per bank, 0 for none

  -- COMMIT PIPELINE
  c0, c1        : group_r;
  c2, c3, c4    : lanes_r;
  c1_stalled    : boolean;  -- variant 4 only
  early         : count_t;  -- entry + 1 answered at C1, variant 5 only

  -- FILTERS
  ssbf          : array [addr_t] of ssn_t;
  ssbf_capture  : capture_r;
  ssbf_queue    : array [addr_t] of queue_r;
  invf          : ssn_t;  -- one slot, both lines alias
  invf_capture  : queue_r;
  clear_busy    : boolean;
  clear_done    : array [addr_t] of boolean;
  clear_invf    : boolean;
  clear_starved : array [addr_t] of boolean;

  -- RE-EXECUTION
  rx            : array [rslot_t] of rx_r;
  r0, r1, r2    : resp_r;
  r3            : resp_r;
  cache         : array [rslot_t] of tag_r;

  -- CORE
  ssn_dispatched: ssn_t;

-- STAMPS
function newer(f : ssn_t; s : ssn_t) : boolean;
begin
  return (f + SSN_MOD - s) % SSN_MOD >= 1 & (f + SSN_MOD - s) % SSN_MOD < WINDOW;
end;

function event_stamp() : ssn_t;
begin
  return (ssn_now + 1) % SSN_MOD;
end;

function fold(f : ssn_t) : ssn_t;
begin
  if newer(f, ssn_committed) then
    return f;
  endif;
  return ssn_committed;
end;

function may_send(s : ssn_t) : boolean;
begin
  if MUTANT = 3 then
    return newer(ssn_committed, s);
  endif;
  return !newer(s, ssn_committed);
end;

-- POSITIONS
function at(offset : count_t) : entry_t;
begin
  return (head + offset) % DEPTH;
end;

function position(e : entry_t) : count_t;
begin
  return (e + DEPTH - head) % DEPTH;
end;

function live(e : entry_t) : boolean;
begin
  return position(e) < count;
end;

function bank(e : entry_t) : addr_t;
begin
  return e % 2;
end;

-- BANK READ WITH BYPASS
function readable(e : entry_t) : boolean;
begin
  if lq[e].in_bank then
    return true;
  endif;
  return buffer[bank(e)] = e + 1;
end;

procedure free_entry(e : entry_t);
begin
  lq[e].state := LQ_FREE;
  undefine lq[e].stamp;
  undefine lq[e].flagged;
  undefine lq[e].addr;
  undefine lq[e].differs;
  undefine lq[e].in_bank;
  undefine lq[e].correct;
  undefine lq[e].wait;
end;

procedure free_slot(t : rslot_t);
begin
  rx[t].state := RX_FREE;
  undefine rx[t].index;
end;

procedure clear_group(var g : group_r);
begin
  g.count := 0;
  undefine g.base;
end;

procedure clear_lanes(var g : lanes_r);
begin
  g.count := 0;
  undefine g.base;
  undefine g.state;
  undefine g.queued;
end;

procedure clear_resp(var r : resp_r);
begin
  r.valid := false;
  undefine r.slot;
  undefine r.ok;
end;

-- Drop the lanes of a group from the first removed entry on.
procedure cut_group(var g : group_r; keep : count_t);
begin
  if g.count > 0 then
    if position(g.base) >= keep then
      clear_group(g);
    elsif position(g.base) + g.count > keep then
      g.count := keep - position(g.base);
    endif;
  endif;
end;

procedure cut_lanes(var g : lanes_r; keep : count_t);
begin
  if g.count > 0 then
    if position(g.base) >= keep then
      clear_lanes(g);
    elsif position(g.base) + g.count > keep then
      g.count := keep - position(g.base);
      for k : lane_t do
        if k >= g.count then
          undefine g.state[k];
          undefine g.queued[k];
        endif;
      endfor;
    endif;
  endif;
end;

procedure cut_resp(var r : resp_r; keep : count_t);
begin
  if r.valid then
    if rx[r.slot].state = RX_BACK & position(rx[r.slot].index) >= keep then
      free_slot(r.slot);
      clear_resp(r);
    endif;
  endif;
end;

-- SQUASH
-- Taken at the edge that ends the cycle in which the ROB sees the flush.
procedure squash(e : entry_t);
var keep : count_t;
begin
  keep := position(e);

  cut_resp(r0, keep);
  cut_resp(r1, keep);
  cut_resp(r2, keep);
  cut_resp(r3, keep);
  for t : rslot_t do
    if rx[t].state = RX_WAIT & position(rx[t].index) >= keep then
      free_slot(t);
    elsif rx[t].state = RX_SENT & position(rx[t].index) >= keep then
      if MUTANT = 8 then
        free_slot(t);
      else
        rx[t].state := RX_DROPPED;
        undefine rx[t].index;
      endif;
    endif;
  endfor;

  cut_group(c0, keep);
  cut_group(c1, keep);
  cut_lanes(c2, keep);
  cut_lanes(c3, keep);
  cut_lanes(c4, keep);
  if c1.count = 0 then c1_stalled := false; endif;
  if early > 0 then
    if position(early - 1) >= keep then early := 0; endif;
  endif;

  for b : addr_t do
    if w0[b] > 0 then
      if position(w0[b] - 1) >= keep then w0[b] := 0; endif;
    endif;
    if buffer[b] > 0 then
      if position(buffer[b] - 1) >= keep then buffer[b] := 0; endif;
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
end;

-- STAMP REBASE
-- SSNs are kept relative to ssn_committed, which stays 0, and stamps that no
-- live or later load can read as newer are folded onto it. Neither changes a
-- compare, and together they cut the states by about SSN_MOD.
procedure rebase();
begin
  ssn_now := (ssn_now + SSN_MOD - 1) % SSN_MOD;
  ssn_dispatched := (ssn_dispatched + SSN_MOD - 1) % SSN_MOD;
  ssn_committed := (ssn_committed + SSN_MOD - 1) % SSN_MOD;
  for e : entry_t do
    if lq[e].state != LQ_FREE then
      lq[e].stamp := (lq[e].stamp + SSN_MOD - 1) % SSN_MOD;
    endif;
  endfor;
  for a : addr_t do
    ssbf[a] := fold((ssbf[a] + SSN_MOD - 1) % SSN_MOD);
    if ssbf_queue[a].valid then
      ssbf_queue[a].stamp := fold((ssbf_queue[a].stamp + SSN_MOD - 1) % SSN_MOD);
    endif;
  endfor;
  if ssbf_capture.valid then
    ssbf_capture.stamp := fold((ssbf_capture.stamp + SSN_MOD - 1) % SSN_MOD);
  endif;
  invf := fold((invf + SSN_MOD - 1) % SSN_MOD);
  if invf_capture.valid then
    invf_capture.stamp := fold((invf_capture.stamp + SSN_MOD - 1) % SSN_MOD);
  endif;
end;

-- CORE: VERDICTS AND RESULTS
-- The ROB takes the verdict lanes of C4 and the result of R3 on the pins,
-- and squashes from the oldest flush in the same cycle.
procedure take_verdict(e : entry_t; s : lane_state_t; var flush : count_t);
begin
  if s = L_ANSWERED then
    return;
  endif;
  if flush > 0 then
    if position(e) >= position(flush - 1) then
      return;
    endif;
  endif;
  if lq[e].state != LQ_REQUESTED then
    error "second verdict for one request";
  endif;
  if decided >= requested | at(decided) != e then
    error "verdict out of program order";
  endif;
  decided := decided + 1;

  if s = L_RETIRE then
    if lq[e].flagged & !lq[e].correct then
      error "flagged load retires with a stale value";
    endif;
    lq[e].state := LQ_RETIRE;
    undefine lq[e].wait;
    undefine lq[e].differs;
    undefine lq[e].correct;
  elsif s = L_HELD then
    lq[e].state := LQ_HELD;
    undefine lq[e].wait;
  else
    -- the squash at the end of this cycle removes the load
    if flush = 0 then
      flush := e + 1;
    elsif position(e) < position(flush - 1) then
      flush := e + 1;
    endif;
  endif;
end;

-- COMMIT REQUEST AND C0
procedure request(n : lanes_t);
begin
  if n > 0 then
    c0.count := n;
    c0.base := at(requested);
    for k : lane_t do
      if k < n then
        lq[at(requested + k)].state := LQ_REQUESTED;
        lq[at(requested + k)].wait := 0;
      endif;
    endfor;
    requested := requested + n;
  else
    clear_group(c0);
  endif;
end;

-- C1: PAIRING
-- At most two checks, one per address bank and one per SSBF bank. A flagged
-- load that finds no check slot, or whose older stores have not all been
-- seen, is answered held.
function c1_conflict() : boolean;
var e : entry_t;
var checks : 0..3;
var addr_bank_used : array [addr_t] of boolean;
var ssbf_bank_used : array [addr_t] of boolean;
begin
  checks := 0;
  for b : addr_t do
    addr_bank_used[b] := false;
    ssbf_bank_used[b] := false;
  endfor;
  for k : lane_t do
    if k < c1.count then
      e := (c1.base + k) % DEPTH;
      if lq[e].flagged & !newer(lq[e].stamp, ssn_committed) then
        if checks < 2 & !addr_bank_used[bank(e)] & !ssbf_bank_used[lq[e].addr] then
          checks := checks + 1;
          addr_bank_used[bank(e)] := true;
          ssbf_bank_used[lq[e].addr] := true;
        else
          return true;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

function stalls() : boolean;
begin
  return MUTANT = 4 & c1.count > 0 & !c1_stalled & c1_conflict();
end;

procedure stage_c1(var next : lanes_r);
var e : entry_t;
var checks : 0..2;
var addr_bank_used : array [addr_t] of boolean;
var ssbf_bank_used : array [addr_t] of boolean;
begin
  clear_lanes(next);
  early := 0;
  if c1.count > 0 then
    next.count := c1.count;
    next.base := c1.base;
    checks := 0;
    for b : addr_t do
      addr_bank_used[b] := false;
      ssbf_bank_used[b] := false;
    endfor;

    for k : lane_t do
      if k < c1.count then
        e := (c1.base + k) % DEPTH;
        next.queued[k] := false;
        if !lq[e].flagged then
          next.state[k] := L_RETIRE;
          if MUTANT = 5 & early = 0 then
            next.state[k] := L_ANSWERED;
            early := e + 1;
          endif;
        elsif MUTANT != 7 & newer(lq[e].stamp, ssn_committed) then
          next.state[k] := L_HELD;
        elsif checks < 2 & !addr_bank_used[bank(e)] & !ssbf_bank_used[lq[e].addr] then
          next.state[k] := L_CHECK;
          checks := checks + 1;
          addr_bank_used[bank(e)] := true;
          ssbf_bank_used[lq[e].addr] := true;
        else
          next.state[k] := L_HELD;
        endif;
      endif;
    endfor;
  endif;
end;

-- C2: ADDRESS READ AND QUEUED WRITE COMPARE
procedure stage_c2(var next : lanes_r);
var e : entry_t;
begin
  next := c2;
  for k : lane_t do
    if k < c2.count then
      e := (c2.base + k) % DEPTH;
      if c2.state[k] = L_CHECK then
        if !readable(e) then
          error "address read of an entry that is not written";
        endif;
        if MUTANT != 1 then
          next.queued[k] := (ssbf_capture.valid & ssbf_capture.bank = lq[e].addr)
                          | ssbf_queue[lq[e].addr].valid
                          | invf_capture.valid;
        endif;
      endif;
    endif;
  endfor;
end;

-- C3: FILTER READ AND COMPARE
procedure stage_c3(var next : lanes_r);
var e : entry_t;
begin
  for k : lane_t do
    if k < c3.count then
      e := (c3.base + k) % DEPTH;
      if c3.state[k] = L_CHECK then
        if c3.queued[k]
           | newer(ssbf[lq[e].addr], lq[e].stamp)
           | newer(invf, lq[e].stamp)
           | (MUTANT = 7 & newer(lq[e].stamp, ssn_committed)) then
          next.state[k] := L_HIT;
        else
          next.state[k] := L_RETIRE;
        endif;
      endif;
    endif;
  endfor;
end;

-- C4: SLOT ALLOCATION AND VERDICT REGISTER
procedure stage_c4(var next : lanes_r);
var e : entry_t;
var found : boolean;
begin
  for k : lane_t do
    if k < next.count then
      e := (next.base + k) % DEPTH;
      if next.state[k] = L_HIT | next.state[k] = L_HELD then
        found := false;
        for t : rslot_t do
          if !found & rx[t].state = RX_FREE then
            found := true;
            rx[t].state := RX_WAIT;
            rx[t].index := e;
          endif;
        endfor;
        if found then
          next.state[k] := L_HELD;
        else
          next.state[k] := L_FLUSH;
        endif;
      endif;
    endif;
  endfor;
end;

-- STARTSTATE
startstate "reset"
begin
  for e : entry_t do
    free_entry(e);
  endfor;
  head := 0;
  count := 0;
  requested := 0;
  decided := 0;
  ssn_now := 0;
  ssn_committed := 0;
  ssn_dispatched := 0;
  for a : addr_t do
    w0[a] := 0;
    buffer[a] := 0;
    ssbf[a] := 0;
    ssbf_queue[a].valid := false;
    undefine ssbf_queue[a].stamp;
    clear_done[a] := false;
    clear_starved[a] := false;
  endfor;
  clear_group(c0);
  clear_group(c1);
  clear_lanes(c2);
  clear_lanes(c3);
  clear_lanes(c4);
  c1_stalled := false;
  early := 0;
  ssbf_capture.valid := false;
  undefine ssbf_capture.bank;
  undefine ssbf_capture.stamp;
  invf := 0;
  invf_capture.valid := false;
  undefine invf_capture.stamp;
  clear_busy := false;
  clear_invf := false;
  for t : rslot_t do
    free_slot(t);
    cache[t].busy := false;
    undefine cache[t].addr;
    undefine cache[t].age;
  endfor;
  clear_resp(r0);
  clear_resp(r1);
  clear_resp(r2);
  clear_resp(r3);
end;

-- ONE CYCLE
-- Inputs of the cycle: a commit request of n loads, one core event, and the
-- cache answer (t + 1 answers tag t). Load pipe 2 is taken as idle, so the
-- queue sends whenever its oldest request may leave. A later send only moves
-- the cache read, which the free answer time already covers.
--
-- Core events:
--   0       none
--   1..4    allocate, flagged = (event - 1) / 2, address = (event - 1) % 2
--
-- C1 answers an unflagged load without reading any table, so unflagged loads
-- are allocated only in variant 5, which breaks that answer.
--   5..8    write-back of entry event - 5
--   9, 10   write-backs of entries 0 and 2, or 1 and 3, in one cycle
--   11, 12  store commit to address event - 11
--   13      store dispatch
--   14      clear start (reset or CTRL.CLEAR)
--   15, 16  invalidation of line event - 15
--
-- Every store and invalidation changes the data, so a load keeps one bit for
-- memory differing from its value in place of the values themselves.
ruleset n : lanes_t; event : 0..16; port : 0..RSLOTS do
  rule "cycle"
    -- commit request: loads written back two cycles before, in order
    (n = 0 | (!stalls() & requested + n <= count
              & forall k : lane_t do
                  k >= n | lq[at(requested + k)].state = LQ_WRITTEN
                endforall))
    -- core events
    & (event = 0
       | (event <= 4 & count < DEPTH & (event >= 3 | MUTANT = 5))
       | (event >= 5 & event <= 8 & event - 5 < DEPTH & live(event - 5) & lq[event - 5].state = LQ_ALLOC
          & w0[bank(event - 5)] = 0 & buffer[bank(event - 5)] = 0)
       | ((event = 9 | event = 10) & event - 7 < DEPTH & live(event - 9) & live(event - 7)
          & lq[event - 9].state = LQ_ALLOC & lq[event - 7].state = LQ_ALLOC
          & w0[event - 9] = 0 & buffer[event - 9] = 0)
       | (event >= 11 & event <= 12
          & ssn_committed != ssn_dispatched
          & (!ssbf_capture.valid | !ssbf_queue[ssbf_capture.bank].valid)
          & !exists e : entry_t do
               live(e) & newer((ssn_committed + 1) % SSN_MOD, lq[e].stamp)
             endexists)
       | (event = 13 & (ssn_dispatched + SSN_MOD - ssn_committed) % SSN_MOD < STORES_OUT)
       | (event = 14 & CLEAR_START = 1 & !clear_busy)
       | event >= 15)
    -- cache port
    & (port = 0 | (cache[port - 1].busy & cache[port - 1].age = 2))
  ==>
  var flush : count_t;
  var e : entry_t;
  var a : addr_t;
  var next2, next3, next4 : lanes_r;
  var store_now : boolean;
  var store_bank : addr_t;
  var inv_now : boolean;
  var took : boolean;
  var oldest : count_t;
  begin
    -- ROB SIDE OF THE PINS
    flush := 0;
    if early > 0 then
      take_verdict(early - 1, L_RETIRE, flush);
    endif;
    for k : lane_t do
      if k < c4.count then
        take_verdict((c4.base + k) % DEPTH, c4.state[k], flush);
      endif;
    endfor;
    if r3.valid then
      e := rx[r3.slot].index;
    endif;
    if r3.valid & flush > 0 then
      if position(e) >= position(flush - 1) then
        free_slot(r3.slot);
        clear_resp(r3);
      endif;
    endif;
    if r3.valid then
      if lq[e].state != LQ_HELD then
        error "re-execution result for a load that is not held";
      endif;
      if r3.ok then
        if !lq[e].correct then
          error "flagged load retires with a stale value";
        endif;
        lq[e].state := LQ_DONE;
        undefine lq[e].differs;
        undefine lq[e].correct;
      elsif flush = 0 then
        flush := e + 1;
      elsif position(e) < position(flush - 1) then
        flush := e + 1;
      endif;
      free_slot(r3.slot);
    endif;

    -- LATENCY
    for x : entry_t do
      if lq[x].state = LQ_REQUESTED then
        if lq[x].wait >= LIMIT then
          error "verdict later than five cycles after the request";
        endif;
        lq[x].wait := lq[x].wait + 1;
      endif;
    endfor;

    -- PIPELINE STAGES
    -- Each stage reads the registers of this cycle, the later stage first.
    next4 := c3;
    stage_c3(next4);
    stage_c4(next4);
    c4 := next4;
    stage_c2(next3);
    c3 := next3;
    if stalls() then
      c1_stalled := true;
      clear_lanes(c2);
      early := 0;
    else
      stage_c1(next2);
      c2 := next2;
      c1_stalled := false;
      c1 := c0;
      request(n);
    endif;

    -- RE-EXECUTION RESPONSE PIPE
    r3 := r2;
    r2 := r1;
    if r1.valid then
      e := rx[r1.slot].index;
      if !readable(e) then
        error "value read of an entry that is not written";
      endif;
    endif;
    r1 := r0;
    clear_resp(r0);

    -- RE-EXECUTION REQUESTS AND RESPONSES
    for t : rslot_t do
      if cache[t].busy then
        if cache[t].age < 2 then cache[t].age := cache[t].age + 1; endif;
      endif;
    endfor;
    if port >= 1 then
      a := cache[port - 1].addr;
      cache[port - 1].busy := false;
      undefine cache[port - 1].addr;
      undefine cache[port - 1].age;
      if rx[port - 1].state = RX_DROPPED then
        free_slot(port - 1);
      elsif rx[port - 1].state != RX_SENT then
        error "cache response for a tag that is not out";
      else
        e := rx[port - 1].index;
        r0.valid := true;
        r0.slot := port - 1;
        r0.ok := a = lq[e].addr & !lq[e].differs;
        rx[port - 1].state := RX_BACK;
        if a = lq[e].addr & !newer(lq[e].stamp, ssn_committed) then
          lq[e].correct := !lq[e].differs;
        endif;
      endif;
    endif;

    -- oldest waiting load, once its older stores have all been seen
    oldest := DEPTH;
    for t : rslot_t do
      if rx[t].state = RX_WAIT then
        if position(rx[t].index) < oldest then
          oldest := position(rx[t].index);
        endif;
      endif;
    endfor;
    for t : rslot_t do
      if rx[t].state = RX_WAIT then
        if position(rx[t].index) = oldest & may_send(lq[rx[t].index].stamp) then
          if cache[t].busy then
            error "tag reused while its response is out";
          endif;
          rx[t].state := RX_SENT;
          cache[t].busy := true;
          cache[t].addr := lq[rx[t].index].addr;
          cache[t].age := 0;
        endif;
      endif;
    endfor;

    -- WRITE-BACK W1 AND WRITE BUFFER
    for b : addr_t do
      took := false;
      if buffer[b] > 0 then
        lq[buffer[b] - 1].in_bank := true;
        buffer[b] := 0;
        took := true;
      endif;
      if w0[b] > 0 then
        e := w0[b] - 1;
        lq[e].state := LQ_WRITTEN;
        if took then
          buffer[b] := e + 1;
        else
          lq[e].in_bank := true;
        endif;
        w0[b] := 0;
      endif;
    endfor;

    -- SSBF WRITE PORTS AND CLEAR
    for b : addr_t do
      if clear_busy & !clear_done[b] & (!ssbf_queue[b].valid | clear_starved[b]) then
        ssbf[b] := event_stamp();
        clear_done[b] := true;
        clear_starved[b] := false;
      elsif ssbf_queue[b].valid then
        ssbf[b] := ssbf_queue[b].stamp;
        ssbf_queue[b].valid := false;
        undefine ssbf_queue[b].stamp;
        if clear_busy & !clear_done[b] then
          clear_starved[b] := true;
        endif;
      endif;
    endfor;
    if ssbf_capture.valid then
      if !ssbf_queue[ssbf_capture.bank].valid then
        ssbf_queue[ssbf_capture.bank].valid := true;
        ssbf_queue[ssbf_capture.bank].stamp := ssbf_capture.stamp;
        ssbf_capture.valid := false;
        undefine ssbf_capture.bank;
        undefine ssbf_capture.stamp;
      endif;
    endif;

    -- INVALIDATION FILTER PORT AND CLEAR
    if clear_busy & !clear_invf & (!invf_capture.valid | MUTANT = 2) then
      invf := event_stamp();
      clear_invf := true;
      if invf_capture.valid then
        -- no room left behind the clear: the invalidation is lost
        invf_capture.valid := false;
        undefine invf_capture.stamp;
      endif;
    elsif invf_capture.valid then
      invf := invf_capture.stamp;
      invf_capture.valid := false;
      undefine invf_capture.stamp;
    endif;
    if clear_busy & clear_invf & clear_done[0] & clear_done[1] then
      clear_busy := false;
      clear_invf := false;
      for b : addr_t do
        clear_done[b] := false;
        clear_starved[b] := false;
      endfor;
    endif;

    -- CORE EVENT AT THE PINS
    store_now := false;
    inv_now := false;
    if event >= 1 & event <= 4 then
      e := at(count);
      if lq[e].state != LQ_FREE then
        error "allocation overwrites a live entry";
      endif;
      lq[e].state := LQ_ALLOC;
      lq[e].stamp := ssn_dispatched;
      lq[e].flagged := (event - 1) / 2 = 1;
      if lq[e].flagged then
        lq[e].addr := (event - 1) % 2;
      endif;
      ssn_now := ssn_dispatched;
      count := count + 1;
    elsif event >= 5 & event <= 10 then
      for x : entry_t do
        if (event <= 8 & x = event - 5) | (event >= 9 & (x = event - 9 | x = event - 7)) then
          lq[x].state := LQ_PIPE;
          lq[x].in_bank := false;
          if lq[x].flagged then
            lq[x].differs := false;
            lq[x].correct := true;
          endif;
          w0[bank(x)] := x + 1;
        endif;
      endfor;
    elsif event >= 11 & event <= 12 then
      a := event - 11;
      store_now := true;
      store_bank := a;
      for x : entry_t do
        if live(x) & lq[x].state != LQ_ALLOC & lq[x].state != LQ_RETIRE & lq[x].state != LQ_DONE then
          if lq[x].flagged & lq[x].addr = a then
            lq[x].differs := !lq[x].differs;
            lq[x].correct := !lq[x].differs;
          endif;
        endif;
      endfor;
    elsif event = 13 then
      ssn_dispatched := (ssn_dispatched + 1) % SSN_MOD;
    elsif event = 14 then
      clear_busy := true;
    endif;

    -- INVALIDATION AT THE PINS
    if event >= 15 then
      a := event - 15;
      inv_now := true;
      for x : entry_t do
        if live(x) & lq[x].state != LQ_ALLOC & lq[x].state != LQ_RETIRE & lq[x].state != LQ_DONE then
          if lq[x].flagged & lq[x].addr = a then
            lq[x].differs := !lq[x].differs;
            if lq[x].state = LQ_PIPE | lq[x].state = LQ_WRITTEN then
              lq[x].correct := !lq[x].differs;
            endif;
          endif;
        endif;
      endfor;
    endif;

    -- CAPTURE REGISTERS
    if inv_now then
      invf_capture.valid := true;
      invf_capture.stamp := event_stamp();
    endif;
    if store_now then
      if ssbf_capture.valid then
        error "store captured while the capture register is full";
      endif;
      ssbf_capture.valid := true;
      ssbf_capture.bank := store_bank;
      ssbf_capture.stamp := event_stamp();
      ssn_committed := (ssn_committed + 1) % SSN_MOD;
      rebase();
    endif;

    -- SQUASH AND RELEASE
    if flush > 0 then
      squash(flush - 1);
    endif;
    while count > 0 & decided > 0
          & (lq[head].state = LQ_RETIRE | lq[head].state = LQ_DONE
             | (MUTANT = 6 & lq[head].state = LQ_HELD)) do
      free_entry(head);
      head := (head + 1) % DEPTH;
      count := count - 1;
      requested := requested - 1;
      decided := decided - 1;
    endwhile;
  end;
endruleset;

-- PROPERTIES
-- Checks and responses always move on, so a deadlock can only be a held load
-- whose request cannot leave while no store can commit and no load release.
invariant "held load can make progress"
  (forall t : rslot_t do rx[t].state != RX_WAIT endforall)
  | (exists t : rslot_t do
       rx[t].state = RX_WAIT & may_send(lq[rx[t].index].stamp)
       & forall u : rslot_t do
           rx[u].state != RX_WAIT | position(rx[u].index) >= position(rx[t].index)
         endforall
     endexists)
  | (ssn_committed != ssn_dispatched
     & !exists e : entry_t do
          live(e) & newer((ssn_committed + 1) % SSN_MOD, lq[e].stamp)
        endexists)
  | (count > 0 & (lq[head].state = LQ_RETIRE | lq[head].state = LQ_DONE))
  | (exists t : rslot_t do cache[t].busy endexists)
  | c4.count > 0 | r0.valid | r1.valid | r2.valid | r3.valid;

invariant "tag reused while its response is out"
  forall t : rslot_t do
    cache[t].busy -> (rx[t].state = RX_SENT | rx[t].state = RX_DROPPED)
  endforall;

invariant "held load keeps its entry until its result"
  forall t : rslot_t do
    (rx[t].state = RX_WAIT | rx[t].state = RX_SENT | rx[t].state = RX_BACK)
    -> (live(rx[t].index)
        & (lq[rx[t].index].state = LQ_HELD | lq[rx[t].index].state = LQ_REQUESTED))
  endforall;
