Protocol models
===============

The collector's protocol is checked with two Murphi models before its RTL is
written. The message model (``model/protocol.m``) follows directory requests,
late sharer updates, responses and completions one message at a time. The
pipeline model (``model/pipeline.m``) follows one bank from B0 to B4 cycle by
cycle, with the top's TID map and entry credits. The second revision has a
model of each kind of its own (see `Second revision`_). All four are checked by
``make model`` with the explicit-state checker rumur (Debian package
``rumur``), whose generated C is built without state packing and compiled with
``-O2 -mcx16``. It runs on two threads unless ``MODEL_THREADS`` says otherwise.
``make model-faults`` builds each model again with one fix taken out and
expects the named assertion or a deadlock. Every run is a target of its own
(``model-run-NAME``), so ``make -k`` reports all of them. Neither target runs
in CI.

Properties
----------

Both models check the same four properties at every state or step.

========== ==============================================================
Property   Check
========== ==============================================================
Ownership  At most one live tracker entry matches a TID, and every live
           entry belongs to an outstanding request. In the pipeline model
           every entry credit is held exactly once (by the top, a request
           in flight, an entry or the credit return).
Data       A data completion carries the owner's line in both halves, so
           no beat from another agent or from a repeated response reached
           the held line. A completion is a data completion exactly when
           the owner's data response was counted.
Order      A completion leaves only when the count is zero, no update is
           awaited, every snooped agent has been counted and every older
           request to the same line has completed. A TID completes once per
           request.
Deadlock   Every state with an outstanding request has a step that changes
           the state (rumur's stuttering deadlock check). The directory
           issues at most three requests per busy period, so every run ends
           in a state where all requests have completed.
========== ==============================================================

Both models also check the count at every state. For a live entry, the count plus the agents named in updates that have not yet reached
the bank equals the snooped agents less those already counted. The messages
that the directory and the other sockets send are marked as expected. An
expected message that the block drops, or a protocol error that it accepts, is
an assertion failure, so a message arriving in a state that does not expect it
is always reported.

Message model
-------------

The directory offers one request at a time, with any requester, any sharer
vector (with or without the requester), an owner or none, and ``dir_late`` set
or clear. The top accepts it only while an entry credit is held, and the
request is allocated in the same step, because the request, update and
response paths are equally long. A request with ``dir_late`` gets updates
that each add one agent, or every agent not yet snooped, and then an update
with ``upd_last``, which may add nobody. An added agent may answer before or
after the update that names it. The owner answers with data or with an
acknowledgment, every other snooped agent with an acknowledgment. The two
beats of a data response reach the bank in consecutive steps, and other
messages can come between them. A response and an update to one entry can
also arrive in one step, in which both adjust the count before the zero test.

Protocol errors are injected at most once per run: a duplicate response (after the
original), data from an agent other than the owner, and a response or update
to an unknown TID. Completion select takes any completed entry whose chain
predecessor has been selected, and the completion leaves the block in the
same step, after which the TID may be reused.

Pipeline model
--------------

Every rule of the pipeline model is either the directory or a socket loading
a port register (B0), or one clock edge. The top's port register and crossbar
register are left out, because they delay the request, update and response
paths alike. The TID map is written as a request enters B0 and read as an
update or response enters B0. Per cycle, one request, one update and one
response beat can enter, and beat 1 of a data response is loaded by the clock
edge that moves beat 0 on.

======= ===============================================================
Stage   What the model does in the cycle
======= ===============================================================
B1      TID match of the update and the response beat against valid,
        not completed entries. Free entry and chain tail for a request.
        The allocation is written at the clock edge, so an update one
        cycle behind its request matches.
B2      Count loop. The beat's match is checked again against the
        entry's current state, then the response and the update adjust
        the count together and the beat is written to its SRAM if
        accepted. Every live entry with a zero count and no awaited
        update is marked completed.
B3      Select from the completed bits at the start of the cycle, only
        while B4 is empty or empties in this cycle. Sets the sent bit and
        releases the successor at the clock edge.
B4      Reads each half of the line in a cycle when its SRAM is not
        written, then hands the completion to the packer, frees the entry
        and returns its credit, which the top sees one cycle later.
======= ===============================================================

The tables are the TID map, the entry credits, and in each entry the valid,
completed and sent bits, TID, tag, owner, signed count, acknowledged mask,
await-update flag, chain predecessor and the two held halves. Idle registers
and free entries are undefined. The B3 priority is left open (any ready entry
may be selected), so the result holds for any select order.

Sizes and results
-----------------

All runs use three agents and one line address, so that every pair of
requests collides. The figures were measured on two threads.

==================== ======== ==== ======= ====== ========== ====== ======
Run                  Model    TIDs Entries Errors States     Time   Result
==================== ======== ==== ======= ====== ========== ====== ======
protocol             message  2    2       0      1,393,123  128 s  pass
protocol_full_bank   message  2    1       0      60,539     5 s    pass
protocol_errors      message  1    1       1      1,473      1 s    pass
pipeline             pipeline 2    2       0      4,313,403  244 s  pass
pipeline_errors      pipeline 1    1       1      7,072      1 s    pass
==================== ======== ==== ======= ====== ========== ====== ======

The first revision's runs of ``make model`` took 7.5 minutes. The runs with a
fix taken out stop at their first counterexample, and their state counts change
from run to run because the two threads share the search. On one thread the
``pipeline`` run needs about 314 s of processor time, so it passes the
five-minute limit and must be run on two threads.

=============== ======== ========================== ========= ==========
Run             Model    Fix taken out              States    Result
=============== ======== ========================== ========= ==========
dr1_skid        message  ``CREDIT_BEFORE_ACCEPT``   528       assertion
dr5_protocol    message  ``WRITE_AFTER_CHECK``      1,202     assertion
update_not_late message  ``UPDATE_ONLY_WHEN_LATE``  2,809     assertion
dr4_sent        pipeline ``EXCLUDE_SENT``           493,033   deadlock
dr4_selected    pipeline ``EXCLUDE_SELECTED``       637,835   deadlock
dr5_pipeline    pipeline ``WRITE_AFTER_CHECK``      4,361     assertion
=============== ======== ========================== ========= ==========

The sizes were cut to keep each run under five minutes. The following is not
checked:

- Protocol errors meet only one outstanding request, so an error on one
  request while another request to the line is chained is not covered.
- The pipeline model takes the packer as always ready. A held staging
  register only lengthens the time that an entry stays sent, which the
  sent-bit exclusion already covers.
- The pipeline model leaves the requester out of the sharer vector. The
  message model covers it.
- Deadlock is checked with at most three requests in a busy period.
  Rumur's own liveness check was tried on the message model and took over
  five minutes at these sizes.
- One bank is modeled. Completions from different banks are not ordered
  against each other, and the TID map's bank field is not modeled.

Rules for the specification
---------------------------

Writing the models needed the following decisions. Each is a rule that the
interface specification must state.

1. The directory sends late updates only for a request with ``dir_late``,
   and none after the update with ``upd_last``.
2. An update may name no agent only when it carries ``upd_last``. An update
   never names the requester, an agent of the sharer vector or an agent of
   an earlier update.
3. A request whose count starts at zero and has no ``dir_late`` completes
   without any response.
4. An acknowledgment from the recorded owner is accepted and counted, and
   the completion then carries no data. A completion carries data exactly
   when the owner's data response was counted.
5. Both beats of a data response are checked alike, so a rejected response
   writes neither beat. Beat 0 is written but not counted, beat 1 is
   written and counted.
6. A protocol error is counted once per response, on its last beat.
7. A duplicate is detected only when it arrives after the original
   response. A response from an agent that was never snooped cannot be
   told from one that overtook its update, and it is counted, so the
   sockets must never send one.
8. Every response and update for a TID, erroneous ones included, reaches
   the block before the directory reuses the TID.
9. A request's entry (valid bit, TID, tag, count, mask, owner, await flag
   and chain predecessor) is written at the end of its B1 cycle, so an
   update or response may follow the request by one cycle.
10. The top writes the TID map in the stage in which updates and responses
    read it.
11. A beat matched in B1 is checked again in B2 against the entry's
    current valid and completed bits and TID. A beat whose entry
    completed in between is an unknown-TID error.
12. The zero test covers every live entry, so a newly allocated entry with
    a zero count completes in its first B2 cycle.
13. B3 selects from the completed bits at the start of the cycle. An entry
    that completes in B2 can be selected in the next cycle.
14. A request chains behind the one valid entry of its line that is not
    sent, not being selected in the same cycle and has no successor.
15. The sent bit is set at selection. The entry stays valid until its
    completion leaves B4, and its credit reaches the top one cycle after
    that.
16. The select order among ready entries is free. Order on one line comes
    from the chain alone.

Counterexamples
---------------

Each switch below restores a fault from the design review, and ``make
model-faults`` checks that it fails as stated.

DR-1, request waiting for a tracker (``CREDIT_BEFORE_ACCEPT``)
  With the credit check removed, a request is accepted into a one-entry skid
  buffer while the bank is full, and its snoops go out. The first
  acknowledgment reaches the bank before the request is allocated and is
  dropped as an unknown TID.

  .. code-block:: text

     Rule "directory offers a request", t: Tid_1, l: Line_0, r: Agent_1,
          o: Agent_2, role: 0, with_other: true, ... late: false fired.
     Rule "request accepted into the skid buffer", t: Tid_1 fired.
     Rule "acknowledgment reaches the bank", t: Tid_1, a: Agent_0 fired.
     Assertion failed: acknowledgment dropped although expected

DR-4, release already fired, same cycle (``EXCLUDE_SELECTED``)
  Entry 1 (TID 1) completes and B3 selects it in the cycle in which the
  request for TID 0, to the same line, is in B1. The request links to entry
  1 after its release, and TID 0 is never selected. Every later request to
  the line chains behind it, and the bank deadlocks once its entries are
  used.

  .. code-block:: text

     Rule "clock", pick: Entry_1 fired.
     entries[Entry_0].tid:Tid_0
     entries[Entry_0].pred:Entry_1
     entries[Entry_1].sent:true
     b4.entry:Entry_1
     Rule "clock", pick: Entry_0 fired.
     entries[Entry_0].done:true
     entries[Entry_1].valid:false
     ...
     deadlock

DR-4, release already fired, sent entry (``EXCLUDE_SENT``)
  A request for the line reaches B1 while the earlier entry is sent and in
  B4. It links to that entry, which is freed at the same edge, and it waits
  for a release that never comes.

  .. code-block:: text

     Rule "clock", pick: Entry_1 fired.
     entries[Entry_1].sent:true
     b1_req.tid:Tid_1
     b4.entry:Entry_1
     Rule "clock", pick: Entry_0 fired.
     entries[Entry_0].tid:Tid_1
     entries[Entry_0].pred:Entry_1
     entries[Entry_1].valid:false
     ...
     deadlock

DR-5, rejected beat in the held line (``WRITE_AFTER_CHECK``)
  With the beat written at the TID match, before the checks, a rejected
  beat lands in the held line. In the message model a duplicate data
  response from the owner arrives after the owner's data was counted, and
  its beat 0 replaces half of the line. In the pipeline model a data
  response from agent 0, which is not the owner, does the same.

  .. code-block:: text

     Rule "owner's data beat 0 reaches the bank", t: Tid_0, a: Agent_2 fired.
     Rule "data beat 1 reaches the bank" fired.
     Rule "duplicate response", t: Tid_0, a: Agent_2, k: DATA fired.
     Rule "update reaches the bank", t: Tid_0 fired.
     Rule "completion selected", e: Entry_0 fired.
     Assertion failed: completion carries a line other than the owner's

Update without ``dir_late`` (``UPDATE_ONLY_WHEN_LATE``)
  A request with no sharers besides the requester and no ``dir_late``
  completes when it is allocated. An update that the directory then sends
  for it finds no entry. The same race lets a response from an added agent
  bring the count to zero before the update arrives. This gives rule 1.

  .. code-block:: text

     Rule "directory offers a request", t: Tid_1, ... role: 0,
          with_other: false, with_requester: false, late: false fired.
     Rule "request accepted and allocated", t: Tid_1 fired.
     Rule "directory sends an update", t: Tid_1, a: Agent_0, ... fired.
     Rule "update reaches the bank", t: Tid_1 fired.
     Assertion failed: update dropped although expected

Bench tests
-----------

Each counterexample and each collision case checked by the models becomes a
testbench sequence. Cycles are counted at the block's ports, and the
sequences hold for any bank, because the request, update and response paths
are equally long. Agent numbers are examples, and every data response is two
beats on one port in consecutive cycles.

====== ========================================================== ==============================
Case   Sequence                                                   Expected
====== ========================================================== ==============================
DR-1   Fill one bank's entries with requests to one hash. Offer   ``dir_ready`` is low until a
       request 0x21 (requester 1, sharers {0, 1, 2},              credit returns. 0x21 completes
       ``dir_late``) for that bank, its update (adds agent 3,     once, error count unchanged.
       ``upd_last``) one cycle after acceptance and
       acknowledgments from 0, 2 and 3.
DR-4a  TID 1 (requester 1, sharers {0}) with its acknowledgment   TID 1, 2 and 3 complete in
       from agent 0 at cycle n. Request TID 2 for the same line   request order.
       at cycle n+2, so that it is in B1 when TID 1 is selected,
       then TID 3 for the line. Sweep the offset from n to n+6.
DR-4b  As DR-4a with TID 1 a data completion and TID 2 offered    Same, and TID 1 carries the
       while TID 1's line is read (offsets n+3 and n+4).          owner's line.
DR-5a  Request (requester 1, owner 2, sharers {2}, ``dir_late``), Completion carries agent 2's
       owner data, update adding agent 0 with ``upd_last``,       line, error count +1.
       acknowledgment from 0, then data from agent 0 with a
       different line before the completion leaves.
DR-5b  As DR-5a, with a second data response from agent 2         Same.
       carrying a different line after the first.
LATE1  Request (requester 0, sharers {1}, ``dir_late``).          Completes once, after the
       Acknowledgment from agent 2, then from agent 1 (count -1), update.
       then the update adding agent 2 with ``upd_last``.
LATE2  As LATE1 with the update first and agent 2's               Completes once, after agent
       acknowledgment last.                                       2's acknowledgment.
SAME   Request (requester 0, sharers {1}, ``dir_late``). Update   Completes once, after agent
       adding agent 2 with ``upd_last`` and the acknowledgment    2's acknowledgment.
       from 1 in the same cycle, then the acknowledgment from 2.
ZERO   Request (requester 0, sharers {0}, no ``dir_late``).       Data-less completion without
                                                                  any response.
OWNACK Request (requester 0, owner 1, sharers {1}).               Data-less completion.
       Acknowledgment from agent 1 instead of data.
ERR    Duplicate acknowledgment, data from an agent that is not   Each dropped and counted once,
       the owner, response and update to an unknown TID.          credit returned.
====== ========================================================== ==============================

Second revision
---------------

The second revision's early data completion is checked by
``model/protocol_revb.m`` and ``model/pipeline_revb.m``. Each is the first
revision's model of its kind with the additions below, and keeps its checks.
The design review asked for them under DR-26.

Each tracker entry gains a read-only mask, a second count and a data-sent flag.
The mask is the sharer vector less the owner and the requester. The second
count starts at 1 for a request with an owner and at 0 otherwise, rises with
every update by the number of agents added, and falls with every counted
response from an agent outside the mask. An entry is ready for early data when
it carries data, has not completed, awaits no update, has a second count of
zero, has no unreleased predecessor and has not sent its early data. Selecting
an early data completion sets only the data-sent flag. The sent bit, the
release of the successor and the freeing of the entry wait for the final
completion, which is a final acknowledgment when the flag is set.

Properties
~~~~~~~~~~

The second revision's models check these properties in addition to those of
the first revision.

=========== ===========================================================
Property    Check
=========== ===========================================================
Order       Every completion of a transaction, early data or final,
            leaves after the final completion of every older request to
            its line. A final acknowledgment leaves only after its
            transaction's early data completion.
Data        The requester gets the owner's line exactly once, either in
            the early data completion or in a data completion, and both
            halves are the owner's.
Read-only   An early data completion is selected only while every agent
            that still owes a response is a read-only sharer. The agents
            that owe include those named by an update that has not yet
            reached the bank.
Count       For a live entry, the second count plus the agents outside
            the mask that are named in updates not yet applied equals the
            snooped agents outside the mask less those counted.
=========== ===========================================================

Message model
~~~~~~~~~~~~~

The early data completion and the final completion are separate rules, and
each leaves the block in the step that selects it, so the order of the steps is
the order on the link. An entry that is ready for early data may be selected
in any later step, or not at all before it completes, so every order of early
data against acknowledgments, updates and other transactions' completions is
covered. A request allocated while an older entry of its line has sent early
data but not its final completion chains behind the youngest such entry.

Pipeline model
~~~~~~~~~~~~~~

B2 applies a response and an update to both counts of an entry in the same
step. B3 selects one entry a cycle, from the complete and the early-ready
entries as they stand at the start of the cycle, and only while B4 is empty or
empties in that cycle. This is the same as the early-data ready bit that B2
writes from the loop's next values, because the bit is a function of the
registers written at the same edge. An early data completion is read through
B4 like a data completion, and B4 hands it over without freeing the entry. A
final acknowledgment reads no SRAM. The tag match in B1 leaves out sent entries
and the entry whose final completion is selected in the same cycle, but not an
entry whose early data completion is selected in that cycle. There are no other
stalls or bypasses.

Early data enable
~~~~~~~~~~~~~~~~~

CONTROL bit 4 enables early data completion and is clear after reset. Both
models of the second revision hold it in ``early_enable``, which only the
early-ready term reads. An entry that is eligible while the bit is clear is not
selected for early data. It completes with one data completion, as in the base
revision, unless the bit is set before it completes. An entry that has sent its
early data before the bit clears still ends with its final acknowledgment (rule
22). Every check of the second revision is kept, and one assertion is added: no
early data completion is selected while the bit is clear.

With ``EARLY_ENABLE_TOGGLES`` the bit starts clear, and a rule inverts it in
any state in which some entry is eligible apart from the bit. A change at any
other time is not seen before the next such state, so every sequence of values
is covered. A rule that could always fire would hide every deadlock, since the
checker reports a deadlock only where no rule changes the state. In the
pipeline model the bit stands for the value that the entries' early-ready
registers take at the clock edge. The delay from the CONTROL write to the banks
is left out, because software can write at any time and the banks can
therefore see any sequence of values. Both models also return the bit to clear
after a step (in the pipeline model, a clock edge) that leaves no entry
eligible, which keeps the state count close to that of the run without the bit.

The defaults (``EARLY_ENABLE_AT_START`` true and ``EARLY_ENABLE_TOGGLES``
false) hold the bit set, and the earlier runs keep their state counts.

The message model gains few new orders from the bit, because its early data
selection could already wait any number of steps or not happen at all. Its
runs with the bit changing confirm the new assertion and the deadlock check
under the bit. The pipeline model's B3 selects a ready entry in every cycle in
which B4 frees, so there the bit adds orders that the runs without it do not
reach, such as an entry that completes with one data completion although it
was eligible for early data.

Fault runs show the new checks failing. With ``FINAL_IGNORES_ENABLE`` off,
the final completion also waits for the bit, as it does for a hold bit. A
request with no sharers completes at allocation and is never selected while the
bit stays clear, and the checker reports a deadlock, which shows that the rule
that changes the bit leaves the deadlock check working. With
``EARLY_NEEDS_ENABLE`` off, early data is selected while the bit is clear, in
both models. The message model gives this trace.

.. code-block:: text

   Rule "directory offers a request", t: Tid_1, l: Line_0, r: Agent_1,
        o: Agent_2, role: 2, with_other: true, ... late: false fired.
   Rule "request accepted and allocated", t: Tid_1 fired.
   Rule "owner's data beat 0 reaches the bank", t: Tid_1, a: Agent_2 fired.
   Rule "data beat 1 reaches the bank" fired.
   Rule "early data completion selected", e: Entry_1 fired.
   Assertion failed: early data completion while the enable bit is clear

Sizes and results
~~~~~~~~~~~~~~~~~

All runs use three agents and one line. These figures were measured on one
thread, on a processor core that other jobs were also using, so the times are
upper bounds.

================================ ======== ==== ======= ====== ======================= ========= ====== ======
Run                              Model    TIDs Entries Errors Requests                States    Time   Result
================================ ======== ==== ======= ====== ======================= ========= ====== ======
protocol_revb                    message  2    2       0      all                     1,409,179 174 s  pass
protocol_revb_full_bank          message  2    1       0      all                     62,099    7 s    pass
protocol_revb_errors             message  1    1       1      all                     1,513     0 s    pass
protocol_revb_three              message  3    3       0      no ``dir_late``, no     312,146   53 s   pass
                                                              requester in sharers
pipeline_revb                    pipeline 2    2       0      no ``dir_late``         68,212    5 s    pass
pipeline_revb_late               pipeline 2    2       0      one update each, two    1,587,641 133 s  pass
                                                              in a busy period
pipeline_revb_errors             pipeline 1    1       1      all                     11,381    1 s    pass
protocol_revb_enable             message  2    2       0      all                     1,426,855 165 s  pass
protocol_revb_enable_full_bank   message  2    1       0      all                     62,879    6 s    pass
protocol_revb_enable_errors      message  1    1       1      all                     1,533     0 s    pass
protocol_revb_enable_three       message  3    3       0      no ``dir_late``, no     332,906   57 s   pass
                                                              requester in sharers
pipeline_revb_enable             pipeline 2    2       0      no ``dir_late``         72,102    5 s    pass
pipeline_revb_enable_late        pipeline 2    2       0      one update each, two    1,612,961 138 s  pass
                                                              in a busy period
pipeline_revb_enable_errors      pipeline 1    1       1      all                     11,466    1 s    pass
================================ ======== ==== ======= ====== ======================= ========= ====== ======

The runs whose names contain ``enable`` change CONTROL bit 4 (see `Early data
enable`_). The second revision's runs of ``make model`` took 373 s together
without them and 372 s for them, not counting the generation and compilation
of the verifiers. Each run with a fix taken out
stops at its first counterexample, within 20 s on one thread.

======================== ======== ================================ ========= ==========
Run                      Model    Fix taken out                    States    Result
======================== ======== ================================ ========= ==========
dr15_first_protocol      message  ``EARLY_AFTER_PREDECESSOR``      85,926    assertion
dr15_second_protocol     message  ``SENT_ON_FINAL``                339,994   assertion
data_sent_flag           message  ``DATA_SENT_FLAG``               71,290    assertion
late_agent_read_only     message  ``LATE_AGENTS_NOT_READ_ONLY``    61,725    assertion
second_count_update      message  ``UPDATE_RAISES_SECOND_COUNT``   2,135     invariant
early_update_awaited     message  ``EARLY_AFTER_LAST_UPDATE``      61,741    assertion
dr25_tail                message  ``TAIL_IS_YOUNGEST``             49,492    assertion
dr15_first_pipeline      pipeline ``EARLY_AFTER_PREDECESSOR``      31,886    assertion
dr15_second_pipeline     pipeline ``SENT_ON_FINAL``                33,181    assertion
dr15_tail_pipeline       pipeline ``TAIL_KEEPS_EARLY_SELECTED``    36,358    assertion
second_count_same_cycle  pipeline ``SECOND_COUNT_TAKES_BOTH``      451       invariant
enable_guard_protocol    message  ``EARLY_NEEDS_ENABLE``           25,427    assertion
enable_guard_pipeline    pipeline ``EARLY_NEEDS_ENABLE``           10,038    assertion
enable_holds_final       message  ``FINAL_IGNORES_ENABLE``         8,185     deadlock
======================== ======== ================================ ========= ==========

The sizes were cut to keep each run under five minutes on one thread, and the
following is not checked:

- The pipeline model with two entries and late updates grows fastest. Taking
  every update sequence at two requests in a busy period gave 5,783,594 states
  in 459 s, so ``pipeline_revb`` takes no ``dir_late`` requests and
  ``pipeline_revb_late`` gives each late request exactly one update, the one
  with ``upd_last``, which may add no agent, one or all. Longer update
  sequences meet early data in the pipeline model only with one entry, and
  in the message model with two.
- Three requests on one line (DR-25) are checked only by the message model,
  without ``dir_late`` and with the requester never in the sharer vector. With
  these it took 403 s and 2,475,531 states when the requester could be a
  sharer, and the pipeline model at three entries, without ``dir_late``, ran
  for more than 15 minutes.
- With three agents a late update can add only one agent that was not already
  snooped, so the DR-17 case (two added agents, one answering before its
  update) is not reached. The fault run ``early_update_awaited`` shows the same
  rule failing with one added agent.
- Neither model has a notion of time, so the 12-cycle bound of the early data
  completion and the ready bit of DR-21 are not checked.
- Header fields other than the kind and the line are not modeled, nor are the
  packer, the header kind encoding and the link. Completions of one bank are
  taken to reach the link in the order in which B4 hands them over.
- The pipeline model's B3 selects whenever an entry is ready, so a CONTROL hold
  is not modeled there. The message model, whose selection may wait any number
  of steps, covers it.
- The TID map is cleared only by a final completion in the pipeline model, but
  responses there are matched by the tracker alone, so the DR-18 fault cannot
  show.
- A core reset with an early data completion outstanding (L-8) is not modeled,
  nor is the clearing of CONTROL bit 4 by a core reset.
- The path of CONTROL bit 4 from the AHB-Lite write to the banks, and its
  latency, are not modeled. The models take any sequence of values of the bit
  as the entries see it.

Rules for the specification, second revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

17. Early data waits until no update is awaited. Without this, early data
    leaves while an agent named by an update that is still on its way owes a
    response (``early_update_awaited``, and DR-17).
18. An entry whose early data completion is selected in a cycle stays a chain
    tail for a request matched in that cycle. Only the entry whose final
    completion is selected is left out, as in rule 14.
19. The data-sent flag is part of the early-ready term, so the line is sent
    once, and it turns the final completion into a final acknowledgment that
    reads no SRAM.
20. The owner's term in the second count adds nothing to the data condition,
    because the owner's data is counted exactly when the owner's response
    is. A model with the owner in the read-only mask and the second
    count starting at zero passed the ``protocol_revb`` size with the same
    1,409,179 states. The term costs little, but its loss cannot be seen at the
    ports, so a mutant that removes it survives every test.
21. An agent outside the sharer vector whose response arrives before the
    update that names it is taken as not read-only. Its response lowers the
    second count and the update raises it again.
22. CONTROL bit 4 gates only the early-ready term. The zero test, the final
    completion and the chain release do not read it, so an entry that has
    sent early data ends with its final acknowledgment after the bit clears,
    and an eligible entry that the bit held back ends with one data
    completion.

Counterexamples, second revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cycles are counted at the block's ports from the first request of each case.
Agent and TID numbers are examples. Every data response is two beats on one port
in consecutive cycles.

DR-15, early data behind an unreleased predecessor (``EARLY_AFTER_PREDECESSOR``)
  Request A (requester 1, sharers {0}, no owner) at cycle 0 and request B to
  the same line (requester 1, owner 2, sharers {0, 2}) at cycle 1. Agent 2
  sends B's data at cycles 2 and 3. B's early data completion is selected in
  the third cycle after beat 1 while A still waits for agent 0, so B's data
  leaves before A's completion. The message model finds the same with a predecessor whose count
  starts at zero and whose completion has not yet been selected. Case DR15A.

  .. code-block:: text

     Rule "directory offers a request", t: Tid_1, l: Line_0, r: Agent_1,
          o: Agent_2, role: 0, with_other: false, ... late: false fired.
     Rule "request accepted and allocated", t: Tid_1 fired.
     Rule "directory offers a request", t: Tid_0, l: Line_0, r: Agent_0,
          o: Agent_2, role: 2, with_other: true, ... late: false fired.
     Rule "request accepted and allocated", t: Tid_0 fired.
     Rule "owner's data beat 0 reaches the bank", t: Tid_0, a: Agent_2 fired.
     Rule "data beat 1 reaches the bank" fired.
     Rule "early data completion selected", e: Entry_0 fired.
     Assertion failed: completion overtook an older request to its line

DR-15, release on the early data completion (``SENT_ON_FINAL``)
  Request A (requester 1, owner 2, sharers {0, 2}) at cycle 0 and request B to
  the same line (requester 1, no sharers) at cycle 1, with agent 2's data for
  A at cycles 1 and 2. B completes at once and waits for A. A's early data
  completion sets the sent bit and releases B, and B's completion leaves before
  A's final acknowledgment, which still waits for agent 0. Case DR15B.

  .. code-block:: text

     Rule "directory offers a request", t: Tid_1, l: Line_0, r: Agent_1,
          o: Agent_2, role: 2, with_other: true, ... late: false fired.
     Rule "request accepted and allocated", t: Tid_1 fired.
     Rule "directory offers a request", t: Tid_0, l: Line_0, r: Agent_2,
          o: Agent_1, role: 0, with_other: false, ... late: false fired.
     Rule "request accepted and allocated", t: Tid_0 fired.
     Rule "owner's data beat 0 reaches the bank", t: Tid_1, a: Agent_2 fired.
     Rule "data beat 1 reaches the bank" fired.
     Rule "early data completion selected", e: Entry_1 fired.
     Rule "final completion selected", e: Entry_0 fired.
     Assertion failed: completion overtook an older request to its line

DR-15, tag match in the cycle of early data (``TAIL_KEEPS_EARLY_SELECTED``)
  Request A (requester 1, owner 2, sharers {0, 2}) at cycle 0, agent 2's data
  at cycles 1 and 2, and request B to the same line (requester 2, no sharers)
  at cycle 4. B is in B1 in the cycle in which B3 selects A's early data, and a
  tag match that leaves out the selected entry whatever its kind gives B no
  predecessor. B's completion leaves before A's final acknowledgment. Case
  DR15C.

Early data sent twice (``DATA_SENT_FLAG``)
  Request (requester 1, owner 2, sharers {0, 2}) and agent 2's data. Without
  the flag in the early-ready term the entry stays ready after its early data
  completion and sends the line again. Case EARLY.

Added agent taken as read-only (``LATE_AGENTS_NOT_READ_ONLY``)
  With every agent but the owner and the requester in the mask, and updates
  not counted in the second count: request (requester 1, owner 2, sharers {2},
  ``dir_late``), an update adding agent 0 with ``upd_last`` in the cycle of
  beat 1 of agent 2's data. Early data is selected while agent 0 owes. This is
  case LATEB below.

Update not counted in the second count (``UPDATE_RAISES_SECOND_COUNT``)
  Request (requester 1, no owner, no sharers, ``dir_late``) and an update
  adding agent 0. The second count stays at zero while agent 0 owes, and the
  count invariant fails as the update is applied. At the ports the effect is
  the one of the case above.

Early data while an update is awaited (``EARLY_AFTER_LAST_UPDATE``)
  This is the early-ready term without the awaited update. Request
  (requester 1, owner 2, sharers {2}, ``dir_late``), the directory sends an
  update adding agent 0 without ``upd_last``, and agent 2's data reaches the
  bank before that update. The second count is zero, so early data is selected
  while agent 0 owes. At the ports the update simply arrives after the data, as
  in case AWAIT below.

  .. code-block:: text

     Rule "directory offers a request", t: Tid_1, l: Line_0, r: Agent_1,
          o: Agent_2, role: 2, with_other: false, ... late: true fired.
     Rule "request accepted and allocated", t: Tid_1 fired.
     Rule "directory sends an update", t: Tid_1, a: Agent_0, all: false,
          last: false fired.
     Rule "owner's data beat 0 reaches the bank", t: Tid_1, a: Agent_2 fired.
     Rule "data beat 1 reaches the bank" fired.
     Rule "early data completion selected", e: Entry_1 fired.
     Assertion failed: early data while an agent that is not read-only still owes

Update lost in the second count (``SECOND_COUNT_TAKES_BOTH``)
  With the second count taking only the response when a response and an update
  reach one entry in one cycle: request (requester 1, no owner, no sharers,
  ``dir_late``), then an update adding agent 2 and agent 2's acknowledgment in
  the same cycle. The second count falls to -1, and the count invariant fails.
  At the ports this is case LATEB below at offset zero, where the lost update
  lets early data leave while agent 0 owes.

Chain tail at the head of the line (``TAIL_IS_YOUNGEST``)
  Three data-less requests to one line, A, B and C, each with no sharers. B
  chains behind A, and C, taking the entry without a predecessor as its tail,
  also chains behind A. A's final completion releases both, and C's completion
  leaves before B's (DR-25). Case CHAIN3 has early data in A.

Bench tests, second revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample above and each case where early data meets another event
is meant to become a testbench sequence of the second revision. Cycles are
counted from the first request of each case, and ``n`` is the cycle of beat 1
of the owner's data.

The second revision's testbench covers EARLY, DR15A and DR15B (the DR-15
sequences of the chain run, on one line and on separate lines), CHAIN3 (the
second DR-15 sequence, whose third request is taken after the early data has
left), AWAIT2 (the last update from 3 cycles before to 3 after the data), RACE
(the last read-only acknowledgment from 6 cycles before to 14 after) and DUPB
(the errors run), LATEB (an update adding an agent that is not read-only from
3 cycles before the data's second beat to 3 after, in the late run) and DR15C
(a data-less request to the line offered 0 to 8 cycles after one that sends
early data, in the chain run). AWAIT is covered in part, by an update adding an
agent that answers late and by the DR-17 sequence.

====== ========================================================== ==============================
Case   Sequence                                                   Expected
====== ========================================================== ==============================
EARLY  Request (requester 1, owner 2, sharers {0, 2}). Data from  Kind 3 with one data flit,
       agent 2, acknowledgment from agent 0 at n+30.              then kind 2 after agent 0's
                                                                  acknowledgment. One data flit
                                                                  for the TID.
DR15A  Request A (requester 1, sharers {0}) at cycle 0, request   A kind 0, then B kind 3, then
       B for the same line (requester 1, owner 2, sharers         B kind 2.
       {0, 2}) at cycle 1. Data from agent 2 for B at cycles 2
       and 3. Acknowledgment from agent 0 for A at cycle 20 and
       for B at cycle 40.
DR15B  Request A (requester 1, owner 2, sharers {0, 2}) at cycle  A kind 3, A kind 2, then B
       0, request B for the same line (requester 1, no sharers)   kind 0.
       at cycle 1. Data from agent 2 for A at cycles 1 and 2.
       Acknowledgment from agent 0 for A at cycle 30.
DR15C  As DR15B, with B offered at cycle 4 instead of cycle 1.    Same as DR15B.
       Sweep B's request from cycle 2 to cycle 8, so that it is
       matched in the cycle in which A's early data is selected.
LATEB  Request (requester 1, owner 2, sharers {2}, ``dir_late``). No completion before agent 0's
       Update adding agent 0 with ``upd_last`` in the cycle of    acknowledgment, then one kind
       beat 1 of agent 2's data, so that both reach both counts   1 completion.
       in one cycle, and swept from 3 cycles before to 3 after.
       Acknowledgment from agent 0 at n+30.
AWAIT  Request (requester 1, owner 2, sharers {2}, ``dir_late``). No completion before agent 0's
       Data from agent 2. Update adding agent 0 without           acknowledgment, then one kind
       ``upd_last`` at n+20, empty update with ``upd_last`` at    1 completion.
       n+25, acknowledgment from agent 0 at n+30.
AWAIT2 Request (requester 1, owner 2, sharers {0, 2},             Kind 3 only after the update,
       ``dir_late``). Data from agent 2, empty update with        then kind 2 after agent 0's
       ``upd_last`` at n+20, acknowledgment from agent 0 at n+40. acknowledgment.
RACE   Request (requester 1, owner 2, sharers {0, 2}). Data from  Either one kind 1, or kind 3
       agent 2 and the acknowledgment from agent 0 with offsets   then kind 2. One data flit.
       from -3 to +3 cycles around beat 1.
DUPB   As EARLY, with a second data response from agent 2         Counted once in ERR_DUPLICATE.
       carrying a different line between the early data and the   Kind 3 carries the first
       acknowledgment from agent 0.                               line, kind 2 follows.
CHAIN3 Request A (requester 1, owner 2, sharers {0, 2}) and       A kind 3, A kind 2, B kind 0,
       agent 2's data. After A's early data, requests B and C     C kind 0, in this order.
       for the same line (requester 1, no sharers), one cycle
       apart. Acknowledgment from agent 0 for A at n+40.
ENABLE As EARLY with CONTROL bit 4 clear. Then as EARLY with      First one kind 1 with one data
       the bit set, clearing it after the kind 3 header has left  flit. Then kind 3 and, after
       and before agent 0's acknowledgment.                       agent 0's acknowledgment,
                                                                  kind 2.
====== ========================================================== ==============================
