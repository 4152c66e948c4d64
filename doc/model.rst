Protocol models
===============

The collector's protocol is checked with two Murphi models before its RTL is
written. The message model (``model/protocol.m``) follows directory requests,
late sharer updates, responses and completions one message at a time. The
pipeline model (``model/pipeline.m``) follows one bank from B0 to B4 cycle by
cycle, with the top's TID map and entry credits. Both are checked by ``make
model`` with the explicit-state checker rumur (Debian package ``rumur``), whose
generated C is built with ``-O2 -mcx16`` and run on two threads. ``make
model-faults`` builds each model again with one fix taken out and expects the
named assertion or a deadlock. Neither target runs in CI.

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

The whole of ``make model`` took 7.5 minutes. The runs with a fix taken out
stop at their first counterexample, and their state counts change from run to
run because the two threads share the search.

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
