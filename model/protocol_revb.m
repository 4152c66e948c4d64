const
  AGENT_COUNT: 3;
  TID_COUNT: 2;
  ENTRY_COUNT: 2;
  LINE_COUNT: 1;
  BUSY_REQUESTS: 3;
  FAULT_BUDGET: 0;
  LATE_REQUESTS: true;
  REQUESTER_IN_SHARERS: true;
  EARLY_ENABLE_AT_START: true;
  EARLY_ENABLE_TOGGLES: false;

  -- design switches, each turned off once by make to show its counterexample
  EARLY_AFTER_PREDECESSOR: true;
  SENT_ON_FINAL: true;
  DATA_SENT_FLAG: true;
  LATE_AGENTS_NOT_READ_ONLY: true;
  UPDATE_RAISES_SECOND_COUNT: true;
  EARLY_AFTER_LAST_UPDATE: true;
  TAIL_IS_YOUNGEST: true;
  EARLY_NEEDS_ENABLE: true;
  FINAL_IGNORES_ENABLE: true;

type
  Agent: scalarset(AGENT_COUNT);
  Tid: scalarset(TID_COUNT);
  Entry: scalarset(ENTRY_COUNT);
  Line: scalarset(LINE_COUNT);
  Count: -AGENT_COUNT..AGENT_COUNT;
  AgentSet: array[Agent] of boolean;
  Kind: enum {ACK, DATA};
  Beat: 0..1;
  LineValue: enum {OWNER_LINE, OTHER_LINE};
  Phase: enum {IDLE, OFFERED, ISSUED};

  TrackerEntry: record
    valid: boolean;
    done: boolean;
    sent: boolean;
    data_sent: boolean;
    tid: Tid;
    tag: Line;
    has_owner: boolean;
    owner: Agent;
    count: Count;
    other: Count;
    read_only: AgentSet;
    acked: AgentSet;
    await_update: boolean;
    pred: Entry;
    held: array[Beat] of LineValue;
    data_counted: boolean;
  end;

  Transaction: record
    phase: Phase;
    allocated: boolean;
    line: Line;
    requester: Agent;
    sharers: AgentSet;
    has_owner: boolean;
    owner: Agent;
    late: boolean;
    snooped: AgentSet;
    responded: AgentSet;
    owner_data: boolean;
    unannounced: AgentSet;
    update_pending: boolean;
    update_add: AgentSet;
    update_last: boolean;
    last_sent: boolean;
    last_applied: boolean;
    lines_delivered: 0..2;
    earlier: array[Tid] of boolean;
  end;

  SecondBeat: record
    valid: boolean;
    tid: Tid;
    agent: Agent;
    value: LineValue;
    legit: boolean;
    accepted: boolean;
  end;

var
  entries: array[Entry] of TrackerEntry;
  txns: array[Tid] of Transaction;
  beat1: SecondBeat;
  busy_requests: 0..BUSY_REQUESTS;
  faults_used: 0..FAULT_BUDGET;
  errors_counted: 0..FAULT_BUDGET + 1;
  early_enable: boolean;

function popcount(s: AgentSet): Count;
var n: Count;
begin
  n := 0;
  for a: Agent do
    if s[a] then n := n + 1; endif;
  endfor;
  return n;
end;

-- agents of s outside the read-only mask m
function popcount_other(s: AgentSet; m: AgentSet): Count;
var n: Count;
begin
  n := 0;
  for a: Agent do
    if s[a] & !m[a] then n := n + 1; endif;
  endfor;
  return n;
end;

function live(t: Tid): boolean;
begin
  return exists e: Entry do
    entries[e].valid & !entries[e].done & entries[e].tid = t
  endexists;
end;

function match(t: Tid): Entry;
var found: Entry;
begin
  undefine found;
  for e: Entry do
    if entries[e].valid & !entries[e].done & entries[e].tid = t then
      assert isundefined(found) "two tracker entries match one TID";
      found := e;
    endif;
  endfor;
  assert !isundefined(found) "match without a live entry";
  return found;
end;

function free_entry_exists(): boolean;
begin
  return exists e: Entry do !entries[e].valid endexists;
end;

function has_successor(p: Entry): boolean;
begin
  return exists f: Entry do
    entries[f].valid & !isundefined(entries[f].pred) & entries[f].pred = p
  endexists;
end;

-- what the directory knows: a sharer other than the owner and the requester
function read_only_sharer(t: Tid; a: Agent): boolean;
begin
  return txns[t].sharers[a] & a != txns[t].requester
    & !(txns[t].has_owner & txns[t].owner = a);
end;

procedure free_entry(e: Entry);
begin
  undefine entries[e];
  entries[e].valid := false;
end;

procedure clear_txn(t: Tid);
begin
  undefine txns[t];
  txns[t].phase := IDLE;
end;

procedure release_successor(e: Entry);
begin
  for f: Entry do
    if entries[f].valid & !isundefined(entries[f].pred) then
      if entries[f].pred = e then undefine entries[f].pred; endif;
    endif;
  endfor;
end;

procedure zero_test();
begin
  for e: Entry do
    if entries[e].valid & !entries[e].done then
      if entries[e].count = 0 & !entries[e].await_update then
        entries[e].done := true;
      endif;
    endif;
  endfor;
end;

function early_eligible(e: Entry): boolean;
begin
  return entries[e].valid & !entries[e].done & entries[e].data_counted
    & entries[e].other = 0
    & (!DATA_SENT_FLAG | !entries[e].data_sent)
    & (!EARLY_AFTER_PREDECESSOR | isundefined(entries[e].pred))
    & (!EARLY_AFTER_LAST_UPDATE | !entries[e].await_update);
end;

-- nothing but an eligible entry reads the bit, so it is taken back to its
-- reset value while there is none, to keep the state count down
procedure settle_enable();
begin
  if EARLY_ENABLE_TOGGLES & !(exists e: Entry do early_eligible(e) endexists) then
    early_enable := false;
  endif;
end;

procedure end_of_step();
begin
  zero_test();
  settle_enable();
end;

procedure allocate(t: Tid);
var e: Entry;
var tail: Entry;
begin
  undefine e;
  for f: Entry do
    if !entries[f].valid then e := f; endif;
  endfor;
  assert !isundefined(e) "allocation without a free entry";

  -- chain behind the youngest entry of the line whose final completion is not selected
  undefine tail;
  for f: Entry do
    if entries[f].valid & !entries[f].sent & entries[f].tag = txns[t].line
       & (TAIL_IS_YOUNGEST -> !has_successor(f))
       & (!TAIL_IS_YOUNGEST -> isundefined(entries[f].pred)) then
      assert isundefined(tail) "two chain tails for one line";
      tail := f;
    endif;
  endfor;

  entries[e].valid := true;
  entries[e].done := false;
  entries[e].sent := false;
  entries[e].data_sent := false;
  entries[e].tid := t;
  entries[e].tag := txns[t].line;
  entries[e].has_owner := txns[t].has_owner;
  if txns[t].has_owner then entries[e].owner := txns[t].owner; endif;
  for a: Agent do
    entries[e].acked[a] := a = txns[t].requester;
    entries[e].read_only[a] := (txns[t].sharers[a] | !LATE_AGENTS_NOT_READ_ONLY)
      & a != txns[t].requester & !(txns[t].has_owner & txns[t].owner = a);
  endfor;
  entries[e].count := popcount(txns[t].sharers);
  if txns[t].sharers[txns[t].requester] then
    entries[e].count := entries[e].count - 1;
  endif;
  if txns[t].has_owner then
    entries[e].other := 1;
  else
    entries[e].other := 0;
  endif;
  entries[e].await_update := txns[t].late;
  if !isundefined(tail) then entries[e].pred := tail; endif;
  entries[e].data_counted := false;
  txns[t].allocated := true;
end;

procedure accept_request(t: Tid);
begin
  txns[t].phase := ISSUED;
  txns[t].allocated := false;
  for a: Agent do
    txns[t].snooped[a] := txns[t].sharers[a] & a != txns[t].requester;
    txns[t].responded[a] := false;
    txns[t].unannounced[a] := false;
  endfor;
  txns[t].owner_data := false;
  txns[t].update_pending := false;
  txns[t].last_sent := false;
  txns[t].last_applied := false;
  txns[t].lines_delivered := 0;
  for u: Tid do
    txns[t].earlier[u] := txns[u].phase = ISSUED & txns[u].line = txns[t].line & u != t;
  endfor;
end;

-- one response beat at the bank; returns whether it was accepted
function receive(t: Tid; a: Agent; k: Kind; b: Beat; v: LineValue): boolean;
var e: Entry;
var ok: boolean;
begin
  undefine e;
  if !live(t) then
    ok := false;
  else
    e := match(t);
  endif;

  if isundefined(e) then
    ok := false;
  elsif entries[e].acked[a] then
    ok := false;
  elsif k = DATA & (!entries[e].has_owner | entries[e].owner != a) then
    ok := false;
  else
    ok := true;
  endif;

  if ok & k = DATA then
    entries[e].held[b] := v;
  endif;

  if ok & (k = ACK | b = 1) then
    entries[e].count := entries[e].count - 1;
    if !entries[e].read_only[a] then
      entries[e].other := entries[e].other - 1;
    endif;
    entries[e].acked[a] := true;
    if k = DATA then entries[e].data_counted := true; endif;
  endif;

  if !ok & (k = ACK | b = 1) then
    errors_counted := errors_counted + 1;
  endif;
  return ok;
end;

procedure apply_update(t: Tid; add: AgentSet; last: boolean; legit: boolean);
var e: Entry;
begin
  if !live(t) then
    assert !legit "update dropped although expected";
    errors_counted := errors_counted + 1;
  else
    e := match(t);
    assert legit "an update to an unknown TID was applied";
    entries[e].count := entries[e].count + popcount(add);
    if UPDATE_RAISES_SECOND_COUNT & LATE_AGENTS_NOT_READ_ONLY then
      entries[e].other := entries[e].other + popcount(add);
    endif;
    if last then entries[e].await_update := false; endif;
  endif;
end;

procedure deliver_update(t: Tid);
begin
  apply_update(t, txns[t].update_add, txns[t].update_last, true);
  for a: Agent do
    if txns[t].update_add[a] then txns[t].unannounced[a] := false; endif;
  endfor;
  if txns[t].update_last then txns[t].last_applied := true; endif;
  txns[t].update_pending := false;
  undefine txns[t].update_add;
  undefine txns[t].update_last;
end;

function quiet(): boolean;
begin
  return forall t: Tid do txns[t].phase = IDLE endforall;
end;

function owes(t: Tid; a: Agent): boolean;
begin
  return txns[t].phase = ISSUED & txns[t].snooped[a] & !txns[t].responded[a];
end;

function early_ready(e: Entry): boolean;
begin
  return early_eligible(e) & (early_enable | !EARLY_NEEDS_ENABLE);
end;

procedure legit_response(t: Tid; a: Agent; k: Kind);
var ok: boolean;
begin
  if k = ACK then
    ok := receive(t, a, ACK, 1, OWNER_LINE);
    assert ok "acknowledgment dropped although expected";
    txns[t].responded[a] := true;
  else
    ok := receive(t, a, DATA, 0, OWNER_LINE);
    assert ok "first data beat dropped although expected";
    beat1.valid := true;
    beat1.tid := t;
    beat1.agent := a;
    beat1.value := OWNER_LINE;
    beat1.legit := true;
    beat1.accepted := ok;
  endif;
end;

procedure faulty_response(t: Tid; a: Agent; k: Kind);
var ok: boolean;
begin
  faults_used := faults_used + 1;
  if k = ACK then
    ok := receive(t, a, ACK, 1, OTHER_LINE);
    assert !ok "a faulty acknowledgment was counted";
  else
    ok := receive(t, a, DATA, 0, OTHER_LINE);
    beat1.valid := true;
    beat1.tid := t;
    beat1.agent := a;
    beat1.value := OTHER_LINE;
    beat1.legit := false;
    beat1.accepted := ok;
  endif;
end;

procedure second_beat();
var ok: boolean;
begin
  ok := receive(beat1.tid, beat1.agent, DATA, 1, beat1.value);
  assert ok = beat1.accepted "the two beats of one data response were judged apart";
  assert ok = beat1.legit "a data response was judged wrongly";
  if beat1.legit then
    txns[beat1.tid].responded[beat1.agent] := true;
    txns[beat1.tid].owner_data := true;
  endif;
  undefine beat1;
  beat1.valid := false;
end;

startstate
  for e: Entry do free_entry(e); endfor;
  for t: Tid do clear_txn(t); endfor;
  undefine beat1;
  beat1.valid := false;
  busy_requests := 0;
  faults_used := 0;
  errors_counted := 0;
  early_enable := EARLY_ENABLE_AT_START;
endstartstate;

-- directory request; role 0 leaves o out, 1 makes it a sharer, 2 the owner
ruleset t: Tid; l: Line; r: Agent; o: Agent; role: 0..2; with_other: boolean;
        with_requester: boolean; late: boolean do
  rule "directory offers a request"
    txns[t].phase = IDLE & o != r & busy_requests < BUSY_REQUESTS
    & (LATE_REQUESTS | !late) & (REQUESTER_IN_SHARERS | !with_requester)
    & !(exists u: Tid do txns[u].phase = OFFERED endexists)
    & !(beat1.valid & beat1.tid = t)
  ==>
    txns[t].phase := OFFERED;
    busy_requests := busy_requests + 1;
    txns[t].line := l;
    txns[t].requester := r;
    for a: Agent do
      txns[t].sharers[a] := (a = o & role > 0) | (with_other & a != r & a != o)
        | (with_requester & a = r);
    endfor;
    txns[t].has_owner := role = 2;
    if role = 2 then txns[t].owner := o; endif;
    txns[t].late := late;
  endrule;
endruleset;

ruleset t: Tid do
  rule "request accepted and allocated"
    txns[t].phase = OFFERED & free_entry_exists()
  ==>
    accept_request(t);
    allocate(t);
    end_of_step();
  endrule;
endruleset;

-- late sharer updates
ruleset t: Tid; a: Agent; all: boolean; last: boolean do
  rule "directory sends an update"
    txns[t].phase = ISSUED & txns[t].late
    & !txns[t].last_sent & !txns[t].update_pending
    & !txns[t].snooped[a] & a != txns[t].requester
  ==>
    for x: Agent do
      txns[t].update_add[x] := x = a
        | (all & !txns[t].snooped[x] & x != txns[t].requester);
    endfor;
    for x: Agent do
      if txns[t].update_add[x] then
        txns[t].snooped[x] := true;
        txns[t].unannounced[x] := true;
      endif;
    endfor;
    txns[t].update_last := last;
    txns[t].update_pending := true;
    if last then txns[t].last_sent := true; endif;
  endrule;
endruleset;

ruleset t: Tid do
  rule "directory sends an empty last update"
    txns[t].phase = ISSUED & txns[t].late
    & !txns[t].last_sent & !txns[t].update_pending
  ==>
    for x: Agent do txns[t].update_add[x] := false; endfor;
    txns[t].update_last := true;
    txns[t].update_pending := true;
    txns[t].last_sent := true;
  endrule;

  rule "update reaches the bank"
    txns[t].phase = ISSUED & txns[t].update_pending
  ==>
    deliver_update(t);
    end_of_step();
  endrule;
endruleset;

-- responses from the other sockets
ruleset t: Tid; a: Agent do
  rule "acknowledgment reaches the bank"
    !beat1.valid & owes(t, a)
  ==>
    legit_response(t, a, ACK);
    end_of_step();
  endrule;

  rule "owner's data beat 0 reaches the bank"
    !beat1.valid & owes(t, a) & txns[t].has_owner & txns[t].owner = a
  ==>
    legit_response(t, a, DATA);
    end_of_step();
  endrule;
endruleset;

rule "data beat 1 reaches the bank"
  beat1.valid
==>
  second_beat();
  end_of_step();
endrule;

-- a response and an update on one entry in one cycle
ruleset t: Tid; a: Agent do
  rule "acknowledgment and update in one cycle"
    !beat1.valid & owes(t, a) & txns[t].update_pending
  ==>
    legit_response(t, a, ACK);
    deliver_update(t);
    end_of_step();
  endrule;
endruleset;

ruleset t: Tid do
  rule "data beat 1 and update in one cycle"
    beat1.valid & beat1.tid = t & txns[t].phase = ISSUED & txns[t].update_pending
  ==>
    second_beat();
    deliver_update(t);
    end_of_step();
  endrule;
endruleset;

-- protocol errors from the other sockets
ruleset t: Tid; a: Agent; k: Kind do
  rule "duplicate response"
    faults_used < FAULT_BUDGET & !beat1.valid
    & txns[t].phase = ISSUED & txns[t].responded[a]
  ==>
    faulty_response(t, a, k);
    end_of_step();
  endrule;

  rule "response to an unknown TID"
    faults_used < FAULT_BUDGET & !beat1.valid & txns[t].phase = IDLE
  ==>
    faulty_response(t, a, k);
    end_of_step();
  endrule;
endruleset;

ruleset t: Tid; a: Agent do
  rule "data from an agent that is not the owner"
    faults_used < FAULT_BUDGET & !beat1.valid & txns[t].phase = ISSUED
    & !(txns[t].has_owner & txns[t].owner = a)
  ==>
    faulty_response(t, a, DATA);
    end_of_step();
  endrule;
endruleset;

ruleset t: Tid do
  rule "update to an unknown TID"
    faults_used < FAULT_BUDGET & txns[t].phase = IDLE
  ==>
    var none: AgentSet;
  begin
    for x: Agent do none[x] := false; endfor;
    faults_used := faults_used + 1;
    apply_update(t, none, true, false);
  endrule;
endruleset;

-- CONTROL bit 4
-- The bit changes only while some entry is eligible apart from it, because nothing
-- else reads it. A change that is always possible would hide every deadlock.
rule "software changes the early data enable"
  EARLY_ENABLE_TOGGLES & exists e: Entry do early_eligible(e) endexists
==>
  early_enable := !early_enable;
endrule;

-- completion select; each completion leaves the block in the step that selects it
ruleset e: Entry do
  rule "early data completion selected"
    early_ready(e)
  ==>
    var t: Tid;
  begin
    t := entries[e].tid;

    assert early_enable "early data completion while the enable bit is clear";
    assert txns[t].phase = ISSUED & txns[t].allocated "completion for a TID that is not outstanding";
    assert forall u: Tid do !txns[t].earlier[u] endforall "completion overtook an older request to its line";
    assert forall a: Agent do owes(t, a) -> read_only_sharer(t, a) endforall "early data while an agent that is not read-only still owes";
    assert txns[t].owner_data "early data without the owner's data";
    assert entries[e].held[0] = OWNER_LINE & entries[e].held[1] = OWNER_LINE "completion carries a line other than the owner's";
    assert txns[t].lines_delivered = 0 "the owner's line reached the requester twice";

    txns[t].lines_delivered := 1;
    entries[e].data_sent := true;
    if !SENT_ON_FINAL then
      entries[e].sent := true;
      release_successor(e);
    endif;
    settle_enable();
  endrule;

  rule "final completion selected"
    entries[e].valid & entries[e].done & isundefined(entries[e].pred)
    & (FINAL_IGNORES_ENABLE | early_enable)
  ==>
    var t: Tid;
  begin
    t := entries[e].tid;

    assert txns[t].phase = ISSUED & txns[t].allocated "completion for a TID that is not outstanding";
    assert entries[e].count = 0 & !entries[e].await_update "completion before its count reached zero";
    assert forall a: Agent do txns[t].snooped[a] -> txns[t].responded[a] endforall "completion before every snooped agent answered";
    assert !txns[t].late | txns[t].last_applied "completion before its last update";
    assert forall u: Tid do !txns[t].earlier[u] endforall "completion overtook an older request to its line";
    assert entries[e].data_counted = txns[t].owner_data "completion type differs from the data received";
    if entries[e].data_sent then
      assert txns[t].lines_delivered = 1 "final acknowledgment before its early data";
    elsif entries[e].data_counted then
      assert entries[e].held[0] = OWNER_LINE & entries[e].held[1] = OWNER_LINE "completion carries a line other than the owner's";
      txns[t].lines_delivered := txns[t].lines_delivered + 1;
    endif;
    assert (txns[t].lines_delivered = 1) = txns[t].owner_data "the owner's line reached the requester other than once";

    release_successor(e);
    for u: Tid do
      if txns[u].phase = ISSUED then txns[u].earlier[t] := false; endif;
    endfor;
    free_entry(e);
    clear_txn(t);
    if quiet() then busy_requests := 0; endif;
    settle_enable();
  endrule;
endruleset;

invariant "one tracker entry per live TID"
  forall e: Entry do forall f: Entry do
    (e != f & entries[e].valid & entries[f].valid & !entries[e].done & !entries[f].done)
      -> entries[e].tid != entries[f].tid
  endforall endforall;

invariant "a live entry belongs to an outstanding request"
  forall e: Entry do
    (entries[e].valid & !entries[e].done)
      -> (txns[entries[e].tid].phase = ISSUED & txns[entries[e].tid].allocated)
  endforall;

invariant "count equals the responses still owed less those ahead of their update"
  forall e: Entry do
    (entries[e].valid & !entries[e].done)
      -> entries[e].count + popcount(txns[entries[e].tid].unannounced)
         = (popcount(txns[entries[e].tid].snooped)
            - popcount(txns[entries[e].tid].responded))
  endforall;

invariant "second count equals the responses still owed by agents that are not read-only"
  forall e: Entry do
    (entries[e].valid & !entries[e].done)
      -> entries[e].other + popcount_other(txns[entries[e].tid].unannounced, entries[e].read_only)
         = popcount_other(txns[entries[e].tid].snooped, entries[e].read_only)
           - popcount_other(txns[entries[e].tid].responded, entries[e].read_only)
  endforall;

invariant "every protocol error is dropped and counted"
  beat1.valid | errors_counted = faults_used;
