const
  AGENT_COUNT: 3;
  TID_COUNT: 2;
  ENTRY_COUNT: 2;
  LINE_COUNT: 1;
  BUSY_REQUESTS: 3;
  FAULT_BUDGET: 0;
  LATE_REQUESTS: true;
  SINGLE_UPDATE: false;
  EARLY_ENABLE_AT_START: true;
  EARLY_ENABLE_TOGGLES: false;

  -- design switches, each turned off once by make to show its counterexample
  EARLY_AFTER_PREDECESSOR: true;
  SENT_ON_FINAL: true;
  TAIL_KEEPS_EARLY_SELECTED: true;
  SECOND_COUNT_TAKES_BOTH: true;
  EARLY_NEEDS_ENABLE: true;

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
  Phase: enum {IDLE, ISSUED};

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
    data_counted: boolean;
  end;

  Request: record
    valid: boolean;
    tid: Tid;
    line: Line;
    requester: Agent;
    sharers: AgentSet;
    has_owner: boolean;
    owner: Agent;
    late: boolean;
  end;

  Update: record
    valid: boolean;
    tid: Tid;
    add: AgentSet;
    last: boolean;
    hit: boolean;
    entry: Entry;
  end;

  Response: record
    valid: boolean;
    tid: Tid;
    agent: Agent;
    kind: Kind;
    beat: Beat;
    value: LineValue;
    legit: boolean;
    hit: boolean;
    entry: Entry;
  end;

  Readout: record
    valid: boolean;
    early: boolean;
    entry: Entry;
    half: array[Beat] of boolean;
    data: array[Beat] of LineValue;
  end;

  Transaction: record
    phase: Phase;
    line: Line;
    requester: Agent;
    sharers: AgentSet;
    has_owner: boolean;
    owner: Agent;
    late: boolean;
    snooped: AgentSet;
    responded: AgentSet;
    counted: AgentSet;
    unannounced: AgentSet;
    owner_data: boolean;
    last_sent: boolean;
    last_applied: boolean;
    lines_delivered: 0..2;
    earlier: array[Tid] of boolean;
  end;

var
  -- bank tables
  entries: array[Entry] of TrackerEntry;
  sram: array[Entry] of array[Beat] of LineValue;

  -- top tables
  tid_map: array[Tid] of boolean;
  credits: 0..ENTRY_COUNT;
  credit_return: boolean;
  early_enable: boolean;

  -- pipeline registers
  b0_req: Request;
  b0_upd: Update;
  b0_rsp: Response;
  b1_req: Request;
  b1_upd: Update;
  b1_rsp: Response;
  b2_upd: Update;
  b2_rsp: Response;
  b4: Readout;

  -- directory and sockets
  txns: array[Tid] of Transaction;
  busy_requests: 0..BUSY_REQUESTS;
  faults_used: 0..FAULT_BUDGET;
  errors_counted: 0..FAULT_BUDGET + 1;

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

function live(e: Entry): boolean;
begin
  return entries[e].valid & !entries[e].done;
end;

function tid_hit(t: Tid): boolean;
begin
  return exists e: Entry do live(e) & entries[e].tid = t endexists;
end;

function tid_match(t: Tid): Entry;
var found: Entry;
begin
  undefine found;
  for e: Entry do
    if live(e) & entries[e].tid = t then
      assert isundefined(found) "two tracker entries match one TID";
      found := e;
    endif;
  endfor;
  return found;
end;

-- what the directory knows: a sharer other than the owner and the requester
function read_only_sharer(t: Tid; a: Agent): boolean;
begin
  return txns[t].sharers[a] & a != txns[t].requester
    & !(txns[t].has_owner & txns[t].owner = a);
end;

procedure clear_request(var r: Request);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_update(var u: Update);
begin
  undefine u;
  u.valid := false;
end;

procedure clear_response(var r: Response);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_txn(t: Tid);
begin
  undefine txns[t];
  txns[t].phase := IDLE;
end;

function quiet(): boolean;
begin
  return forall t: Tid do txns[t].phase = IDLE endforall;
end;

function owes(t: Tid; a: Agent): boolean;
begin
  return txns[t].phase = ISSUED & txns[t].snooped[a] & !txns[t].responded[a];
end;

-- the directory sends nothing more for a TID in the cycle of its request
function just_requested(t: Tid): boolean;
begin
  return b0_req.valid & b0_req.tid = t;
end;

function holders(): 0..ENTRY_COUNT + 3;
var n: 0..ENTRY_COUNT + 3;
begin
  n := 0;
  for e: Entry do
    if entries[e].valid then n := n + 1; endif;
  endfor;
  if credit_return then n := n + 1; endif;
  if b0_req.valid then n := n + 1; endif;
  if b1_req.valid then n := n + 1; endif;
  return n;
end;

function b4_frees(): boolean;
begin
  return !b4.valid | (b4.half[0] & b4.half[1]);
end;

-- B3 candidates, from the entry state at the start of the cycle
function final_ready(e: Entry): boolean;
begin
  return entries[e].valid & entries[e].done & isundefined(entries[e].pred)
    & (SENT_ON_FINAL -> !entries[e].sent)
    & (!SENT_ON_FINAL -> !(b4.valid & b4.entry = e & !b4.early));
end;

function early_eligible(e: Entry): boolean;
begin
  return live(e) & entries[e].data_counted & entries[e].other = 0
    & !entries[e].await_update & !entries[e].data_sent
    & (!EARLY_AFTER_PREDECESSOR | isundefined(entries[e].pred));
end;

function early_ready(e: Entry): boolean;
begin
  return early_eligible(e) & (early_enable | !EARLY_NEEDS_ENABLE);
end;

function selectable(e: Entry): boolean;
begin
  return b4_frees() & (final_ready(e) | early_ready(e));
end;

function port_free(): boolean;
begin
  return !b0_rsp.valid;
end;

procedure load_response(t: Tid; a: Agent; k: Kind; v: LineValue; legit: boolean);
begin
  b0_rsp.valid := true;
  b0_rsp.tid := t;
  b0_rsp.agent := a;
  b0_rsp.kind := k;
  b0_rsp.beat := 0;
  b0_rsp.value := v;
  b0_rsp.legit := legit;
end;

procedure release_successor(p: Entry);
begin
  for e: Entry do
    if entries[e].valid & !isundefined(entries[e].pred) then
      if entries[e].pred = p then undefine entries[e].pred; endif;
    endif;
  endfor;
end;

startstate
  for e: Entry do
    undefine entries[e];
    entries[e].valid := false;
  endfor;
  undefine sram;
  for t: Tid do
    tid_map[t] := false;
    clear_txn(t);
  endfor;
  credits := ENTRY_COUNT;
  credit_return := false;
  early_enable := EARLY_ENABLE_AT_START;
  clear_request(b0_req);
  clear_update(b0_upd);
  clear_response(b0_rsp);
  clear_request(b1_req);
  clear_update(b1_upd);
  clear_response(b1_rsp);
  clear_update(b2_upd);
  clear_response(b2_rsp);
  undefine b4;
  b4.valid := false;
  busy_requests := 0;
  faults_used := 0;
  errors_counted := 0;
endstartstate;

-- directory request port; accepted only while an entry credit is held
ruleset t: Tid; l: Line; r: Agent; o: Agent; role: 0..2; with_other: boolean;
        late: boolean do
  rule "request"
    txns[t].phase = IDLE & o != r & !b0_req.valid & credits > 0
    & busy_requests < BUSY_REQUESTS & (LATE_REQUESTS | !late)
    & !(b0_rsp.valid & b0_rsp.tid = t)
  ==>
    b0_req.valid := true;
    b0_req.tid := t;
    b0_req.line := l;
    b0_req.requester := r;
    for a: Agent do
      b0_req.sharers[a] := (a = o & role > 0) | (with_other & a != r & a != o);
    endfor;
    b0_req.has_owner := role = 2;
    if role = 2 then b0_req.owner := o; endif;
    b0_req.late := late;
    credits := credits - 1;
    busy_requests := busy_requests + 1;
    tid_map[t] := true;

    txns[t].phase := ISSUED;
    txns[t].line := l;
    txns[t].requester := r;
    txns[t].sharers := b0_req.sharers;
    txns[t].has_owner := role = 2;
    if role = 2 then txns[t].owner := o; endif;
    txns[t].late := late;
    for a: Agent do
      txns[t].snooped[a] := b0_req.sharers[a] & a != r;
      txns[t].responded[a] := false;
      txns[t].counted[a] := false;
      txns[t].unannounced[a] := false;
    endfor;
    txns[t].owner_data := false;
    txns[t].last_sent := false;
    txns[t].last_applied := false;
    txns[t].lines_delivered := 0;
    for u: Tid do
      txns[t].earlier[u] := txns[u].phase = ISSUED & txns[u].line = l & u != t;
    endfor;
  endrule;
endruleset;

-- late sharer updates; all adds every agent not yet snooped
ruleset t: Tid; a: Agent; all: boolean; last: boolean do
  rule "update"
    txns[t].phase = ISSUED & txns[t].late & !txns[t].last_sent
    & (last | !SINGLE_UPDATE)
    & !txns[t].snooped[a] & a != txns[t].requester
    & !b0_upd.valid & !just_requested(t)
  ==>
    for x: Agent do
      b0_upd.add[x] := x = a
        | (all & !txns[t].snooped[x] & x != txns[t].requester);
    endfor;
    for x: Agent do
      if b0_upd.add[x] then
        txns[t].snooped[x] := true;
        txns[t].unannounced[x] := true;
      endif;
    endfor;
    b0_upd.valid := true;
    b0_upd.tid := t;
    b0_upd.last := last;
    if last then txns[t].last_sent := true; endif;
  endrule;
endruleset;

ruleset t: Tid do
  rule "empty last update"
    txns[t].phase = ISSUED & txns[t].late & !txns[t].last_sent
    & !b0_upd.valid & !just_requested(t)
  ==>
    b0_upd.valid := true;
    b0_upd.tid := t;
    for x: Agent do b0_upd.add[x] := false; endfor;
    b0_upd.last := true;
    txns[t].last_sent := true;
  endrule;
endruleset;

-- responses; beat 1 of a data response is loaded by the clock
ruleset t: Tid; a: Agent do
  rule "acknowledgment"
    owes(t, a) & port_free() & !just_requested(t)
  ==>
    load_response(t, a, ACK, OWNER_LINE, true);
    txns[t].responded[a] := true;
  endrule;

  rule "owner's data"
    owes(t, a) & port_free() & !just_requested(t)
    & txns[t].has_owner & txns[t].owner = a
  ==>
    load_response(t, a, DATA, OWNER_LINE, true);
    txns[t].responded[a] := true;
    txns[t].owner_data := true;
  endrule;

  rule "data from an agent that is not the owner"
    faults_used < FAULT_BUDGET & txns[t].phase = ISSUED & tid_map[t]
    & !(txns[t].has_owner & txns[t].owner = a)
    & port_free() & !just_requested(t)
  ==>
    faults_used := faults_used + 1;
    load_response(t, a, DATA, OTHER_LINE, false);
  endrule;

  rule "duplicate data from the owner"
    faults_used < FAULT_BUDGET & txns[t].phase = ISSUED & tid_map[t]
    & txns[t].has_owner & txns[t].owner = a & txns[t].responded[a]
    & port_free() & !just_requested(t)
  ==>
    faults_used := faults_used + 1;
    load_response(t, a, DATA, OTHER_LINE, false);
  endrule;
endruleset;

-- CONTROL bit 4 as the entries' early-ready registers take it
-- The bit changes only while some entry is eligible apart from it, because nothing
-- else reads it. A change that is always possible would hide every deadlock.
rule "early data enable changes"
  EARLY_ENABLE_TOGGLES & exists e: Entry do early_eligible(e) endexists
==>
  early_enable := !early_enable;
endrule;

-- one clock edge; pick stands for the select priority so that it stays free
-- of entry numbers
ruleset pick: Entry do
  rule "clock"
    !(exists e: Entry do selectable(e) endexists) | selectable(pick)
  ==>
    var selected: Entry;
    var early: boolean;
    var rsp_ok: boolean;
    var rsp_hit_update: boolean;
    var write_beat: boolean;
    var written: array[Beat] of boolean;
    var slot: Entry;
    var tail: Entry;
    var t: Tid;
  begin
    written[0] := false;
    written[1] := false;
    if credit_return then
      credits := credits + 1;
      credit_return := false;
    endif;

    -- B3: completion select from the state at the start of the cycle
    undefine selected;
    early := false;
    if selectable(pick) then
      selected := pick;
      early := early_ready(pick);
    endif;
    if !isundefined(selected) & early then
      t := entries[selected].tid;
      assert early_enable "early data completion while the enable bit is clear";
      assert forall a: Agent do
          (txns[t].snooped[a] & !txns[t].counted[a]) -> read_only_sharer(t, a)
        endforall "early data while an agent that is not read-only still owes";
    endif;

    -- B1: free entry and chain tail for a request
    if b1_req.valid then
      undefine slot;
      for e: Entry do
        if !entries[e].valid then slot := e; endif;
      endfor;
      assert !isundefined(slot) "request reached B1 without a free entry";

      undefine tail;
      for e: Entry do
        if entries[e].valid & entries[e].tag = b1_req.line
           & !entries[e].sent
           & !(!isundefined(selected) & e = selected
               & (!early | !TAIL_KEEPS_EARLY_SELECTED))
           & !(exists f: Entry do entries[f].valid & !isundefined(entries[f].pred)
                 & entries[f].pred = e endexists) then
          assert isundefined(tail) "two chain tails for one line";
          tail := e;
        endif;
      endfor;
    endif;

    -- B1: TID match for the update and the response beat
    if b1_upd.valid then
      b1_upd.hit := tid_hit(b1_upd.tid);
      if b1_upd.hit then b1_upd.entry := tid_match(b1_upd.tid); endif;
    endif;
    if b1_rsp.valid then
      b1_rsp.hit := tid_hit(b1_rsp.tid);
      if b1_rsp.hit then b1_rsp.entry := tid_match(b1_rsp.tid); endif;
    endif;

    -- B2: count loop, re-qualified with the entry's current state
    rsp_ok := false;
    rsp_hit_update := false;
    write_beat := false;
    if b2_rsp.valid then
      if b2_rsp.hit then
        if !live(b2_rsp.entry) | entries[b2_rsp.entry].tid != b2_rsp.tid then
          rsp_ok := false;
        elsif entries[b2_rsp.entry].acked[b2_rsp.agent] then
          rsp_ok := false;
        elsif b2_rsp.kind = DATA
              & (!entries[b2_rsp.entry].has_owner
                 | entries[b2_rsp.entry].owner != b2_rsp.agent) then
          rsp_ok := false;
        else
          rsp_ok := true;
        endif;
      endif;
      assert rsp_ok = b2_rsp.legit "response judged wrongly in B2";
      if rsp_ok & b2_rsp.kind = DATA then
        write_beat := true;
      endif;
      if rsp_ok & (b2_rsp.kind = ACK | b2_rsp.beat = 1) then
        entries[b2_rsp.entry].count := entries[b2_rsp.entry].count - 1;
        if !entries[b2_rsp.entry].read_only[b2_rsp.agent] then
          entries[b2_rsp.entry].other := entries[b2_rsp.entry].other - 1;
        endif;
        entries[b2_rsp.entry].acked[b2_rsp.agent] := true;
        if b2_rsp.kind = DATA then entries[b2_rsp.entry].data_counted := true; endif;
        txns[b2_rsp.tid].counted[b2_rsp.agent] := true;
        rsp_hit_update := b2_upd.valid & b2_upd.hit & b2_upd.entry = b2_rsp.entry;
      endif;
      if !rsp_ok & (b2_rsp.kind = ACK | b2_rsp.beat = 1) then
        errors_counted := errors_counted + 1;
      endif;
    endif;

    if b2_upd.valid then
      if b2_upd.hit then
        assert live(b2_upd.entry) & entries[b2_upd.entry].tid = b2_upd.tid "update lost its entry between B1 and B2";
        entries[b2_upd.entry].count := entries[b2_upd.entry].count + popcount(b2_upd.add);
        if SECOND_COUNT_TAKES_BOTH | !rsp_hit_update then
          entries[b2_upd.entry].other := entries[b2_upd.entry].other + popcount(b2_upd.add);
        endif;
        if b2_upd.last then entries[b2_upd.entry].await_update := false; endif;
        for x: Agent do
          if b2_upd.add[x] then txns[b2_upd.tid].unannounced[x] := false; endif;
        endfor;
        if b2_upd.last then txns[b2_upd.tid].last_applied := true; endif;
      else
        assert false "update dropped although expected";
      endif;
    endif;

    for e: Entry do
      if live(e) then
        if entries[e].count = 0 & !entries[e].await_update then
          entries[e].done := true;
        endif;
      endif;
    endfor;

    if write_beat then
      sram[b2_rsp.entry][b2_rsp.beat] := b2_rsp.value;
      written[b2_rsp.beat] := true;
    endif;

    -- B4: read each half whose SRAM is not written this cycle, then hand over
    if b4.valid then
      if b4.half[0] & b4.half[1] then
        t := entries[b4.entry].tid;
        assert txns[t].phase = ISSUED "completion for a TID that is not outstanding";
        assert forall u: Tid do !txns[t].earlier[u] endforall "completion overtook an older request to its line";
        if b4.early then
          assert txns[t].owner_data "early data without the owner's data";
          assert b4.data[0] = OWNER_LINE & b4.data[1] = OWNER_LINE "completion carries a line other than the owner's";
          assert txns[t].lines_delivered = 0 "the owner's line reached the requester twice";
          txns[t].lines_delivered := 1;
        else
          assert entries[b4.entry].count = 0 & !entries[b4.entry].await_update "completion before its count reached zero";
          assert forall a: Agent do txns[t].snooped[a] -> txns[t].counted[a] endforall "completion before every snooped agent answered";
          assert !txns[t].late | txns[t].last_applied "completion before its last update";
          assert entries[b4.entry].data_counted = txns[t].owner_data "completion type differs from the data received";
          if entries[b4.entry].data_sent then
            assert txns[t].lines_delivered = 1 "final acknowledgment before its early data";
          elsif entries[b4.entry].data_counted then
            assert b4.data[0] = OWNER_LINE & b4.data[1] = OWNER_LINE "completion carries a line other than the owner's";
            txns[t].lines_delivered := txns[t].lines_delivered + 1;
          endif;
          assert (txns[t].lines_delivered = 1) = txns[t].owner_data "the owner's line reached the requester other than once";
          for u: Tid do
            if txns[u].phase = ISSUED then txns[u].earlier[t] := false; endif;
          endfor;
          clear_txn(t);
          if quiet() then busy_requests := 0; endif;
          tid_map[t] := false;
          undefine entries[b4.entry];
          entries[b4.entry].valid := false;
          undefine sram[b4.entry];
          credit_return := true;
        endif;
        undefine b4;
        b4.valid := false;
      else
        for h: Beat do
          if !b4.half[h] & !written[h] then
            b4.half[h] := true;
            b4.data[h] := sram[b4.entry][h];
          endif;
        endfor;
      endif;
    endif;

    -- clock edge: B3 select sets the data-sent flag, or the sent bit with the chain release
    if !isundefined(selected) then
      if early then
        entries[selected].data_sent := true;
      endif;
      if !early | !SENT_ON_FINAL then
        entries[selected].sent := true;
        release_successor(selected);
      endif;
      b4.valid := true;
      b4.early := early;
      b4.entry := selected;
      b4.half[0] := !early & (!entries[selected].data_counted | entries[selected].data_sent);
      b4.half[1] := b4.half[0];
    endif;

    -- clock edge: B1 allocation, written after the release of the same cycle
    if b1_req.valid then
      entries[slot].valid := true;
      entries[slot].done := false;
      entries[slot].sent := false;
      entries[slot].data_sent := false;
      entries[slot].tid := b1_req.tid;
      entries[slot].tag := b1_req.line;
      entries[slot].has_owner := b1_req.has_owner;
      if b1_req.has_owner then entries[slot].owner := b1_req.owner; endif;
      for a: Agent do
        entries[slot].acked[a] := a = b1_req.requester;
        entries[slot].read_only[a] := b1_req.sharers[a] & a != b1_req.requester
          & !(b1_req.has_owner & b1_req.owner = a);
      endfor;
      entries[slot].count := popcount(b1_req.sharers);
      if b1_req.sharers[b1_req.requester] then
        entries[slot].count := entries[slot].count - 1;
      endif;
      if b1_req.has_owner then
        entries[slot].other := 1;
      else
        entries[slot].other := 0;
      endif;
      entries[slot].await_update := b1_req.late;
      if !isundefined(tail) then entries[slot].pred := tail; endif;
      entries[slot].data_counted := false;
    endif;

    -- nothing but an eligible entry reads the bit, so it is taken back to its
    -- reset value while there is none, to keep the state count down
    if EARLY_ENABLE_TOGGLES & !(exists e: Entry do early_eligible(e) endexists) then
      early_enable := false;
    endif;

    -- clock edge: shift the registers
    b2_upd := b1_upd;
    b2_rsp := b1_rsp;
    b1_req := b0_req;
    b1_upd := b0_upd;
    b1_rsp := b0_rsp;
    clear_request(b0_req);
    clear_update(b0_upd);
    clear_response(b0_rsp);

    -- beat 1 follows beat 0 on the same port in the next cycle
    if b1_rsp.valid & b1_rsp.kind = DATA & b1_rsp.beat = 0 then
      b0_rsp := b1_rsp;
      b0_rsp.beat := 1;
    endif;
  endrule;
endruleset;

invariant "one tracker entry per live TID"
  forall e: Entry do forall f: Entry do
    (e != f & live(e) & live(f)) -> entries[e].tid != entries[f].tid
  endforall endforall;

invariant "a live entry belongs to an outstanding request"
  forall e: Entry do
    live(e) -> txns[entries[e].tid].phase = ISSUED
  endforall;

invariant "every entry credit is held once"
  credits + holders() = ENTRY_COUNT;

invariant "count equals the responses still owed less those ahead of their update"
  forall e: Entry do
    live(e) -> entries[e].count + popcount(txns[entries[e].tid].unannounced)
               = popcount(txns[entries[e].tid].snooped)
                 - popcount(txns[entries[e].tid].counted)
  endforall;

invariant "second count equals the responses still owed by agents that are not read-only"
  forall e: Entry do
    live(e) -> entries[e].other + popcount_other(txns[entries[e].tid].unannounced, entries[e].read_only)
               = popcount_other(txns[entries[e].tid].snooped, entries[e].read_only)
                 - popcount_other(txns[entries[e].tid].counted, entries[e].read_only)
  endforall;
