Verification
============

The top-level testbench ``zorilla_rsp_tb`` drives every port of ``zorilla_rsp`` by the rules of the interface specification and checks every output against a reference model written from that page alone.
It has no access to the design's internals, uses no DPI, writes no files and overrides no parameter.
The banks are tested where they stand, through the top.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/zorilla_model_pkg.sv``
     - reference model of the transactions, the register counts and the completion flit stream, the random source and the failure report
   * - ``tb/zorilla_traffic_pkg.sv``
     - directory, update sender, the two response senders with their credit counters, and the link partner
   * - ``tb/zorilla_ahb_pkg.sv``
     - AHB-Lite master with wait states, back-to-back transfers and a second slave that can hold ``hready`` low
   * - ``tb/zorilla_rsp_tb.sv``
     - clocks, resets, the design, the per-cycle checks and the runs

Running
-------

Each run is selected by plusargs and ends with the line ``BENCH PASS``, or prints ``BENCH FAIL`` with the cycle and the reason of the first failed check.
``clk`` takes its period from ``+period_ns`` (1.25 ns unless given) and ``hclk`` runs at 5.0 ns with a 0.3 ns offset.
At 1.25 ns and at 1.0 ns the two clocks never share an edge, and every expectation that ties one clock to the other holds at any ratio of the two (see `Clock ratios`_).
Random choices come from the bench's own generator, seeded by ``+seed``, so a seed gives the same traffic in every simulator.
A run fails once it has run past a count of ``clk`` cycles of its own and the time of that count at 1.25 ns (the watchdog), and every drain of traffic has a bound.
For debugging, ``+max_fail=N`` keeps going to the Nth failure, ``+trace_tid=N`` prints every event of one TID, ``+trace_latency=N`` prints every completion that waited longer than N cycles, ``+trace_from=A +trace_to=B`` prints the response and completion ports cycle by cycle, and ``+trace_short`` prints every register transfer around the short core resets.

The sign-off command builds the bench with Verilator (``--binary --timing``) and runs it from the project's root.
The same files also run in the team's simulator in four-state mode (tools/ names it and gives its command line).
The testbench sets its own time unit (1 ns, with 1 ps precision), so that the simulator runs the same clock periods as Verilator and does not round the delays to whole nanoseconds.

Reference model
---------------

The model takes each transfer at the clock edge at which it is seen on the pins.
A request creates a transaction with its outstanding count (sharers other than the requester) and its acknowledged mask (the requester's bit).
An update adds its agents to the count and ends the wait for updates when ``upd_last`` is set.
Each response beat is judged alone by the five rules of the specification, in their order, and every drop is counted in the model's copy of the error register it belongs to, saturating at 65,535.
Beat 0 of a data response is kept in the model's line only from the owner with its bit still clear, and beat 1 only when it is counted.
When beat 0 of a counted data response was itself dropped, the first half of the line is marked unspecified and is not compared.
A transaction completes in the model when its count is zero and no update is awaited.

The model applies events in pin order, while the design applies them a few cycles later and may take two ports' beats for one bank in either order.
The outcome is the same in every order for legal traffic, because a response and an update commute and each agent answers once.
Beats that the design must drop could meet their transaction in a different state, so every such beat is sent alone: no other event for its TID is sent in the 16 cycles before or after it.
An error beat either can never be counted or repeats an answer that will come anyway, so the count stays right whatever the order.
Of an answer and its repeat, either may arrive first and be counted, so the answer is sent alone too.

Scoreboard
~~~~~~~~~~

Every flit on ``cmp_flit`` is checked when ``cmp_valid`` is high:

- A header flit holds one to twelve headers filled from position 0 with no gap, every later position is zero, and bits 127 and 126 of each slot are zero.
- Each header has its valid bit, kind 0 or 1, zero reserved bits, and exactly the model's TID, requester, acknowledged mask, ``dirty``, ``shared``, ``error``, ``trace`` and bank.
- The TID is live and its transaction has completed, so a completion comes exactly once and never early.
- No older live transaction on the same line remains, so completions to one line leave in request order. Completions to different lines and the grouping into flits are free.
- One data flit follows for each data header, in position order, and matches the model's line in its specified halves.
- While a CONTROL hold bit is set, no completion arrives for its bank from a transaction that completed after the write that set it.

At the end of every drain the model must hold no live transaction, and each sender must hold exactly four credits.

Drivers
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Behaviour
   * - Directory
     - offers a request with a TID that is not live and has no event pending, holds ``dir_valid`` until it is taken, and drops it at a core reset; the first request is offered in the first cycle after the core reset ends
   * - Updates
     - only after the request's cycle, only for requests with ``dir_late``, naming only agents not yet snooped and never the requester, the last one with ``upd_last``
   * - Responses
     - one counter per port, zero while ``rst_n`` is low and counting credits from the first edge after ``rst_n`` rises, or from a later edge that the release sequence of the reset run sets for each port, up to the 23rd (a credit before it is lost, as at a sender still in reset); a credit seen at an edge is spent at the earliest on the beat of the next cycle; a data response starts only with two credits so that its beats are consecutive; each agent of the snoop set answers once, the owner with data or an acknowledgment
   * - Link
     - returns completion credits from the sixth rising edge of ``clk`` after ``rst_n`` rises, or from a later edge that the release sequence of the reset run sets, never more than 127 outstanding, at a rate and limit set by the run
   * - AHB-Lite
     - transfers on ``hclk`` with single or back-to-back address phases, IDLE, BUSY and SEQ transfers, transfers to another slave that inserts wait states, and a transfer left on the bus during a register reset
   * - Other inputs
     - ``pass_in`` and every idle data field carry new random values in every cycle; ``scan_en``, ``test_mode`` and ``scan_in`` are low

Checks in every cycle
---------------------

.. list-table::
   :header-rows: 1

   * - Check
     - When
   * - ``pass_out`` equals ``pass_in`` of two ``clk`` edges earlier
     - every edge after the second, in reset too
   * - ``dir_ready``, ``upd_ready``, both ``rspN_credit`` and ``cmp_valid`` change only at a rising edge of ``clk``
     - every change of any of them, at any time after the first edge
   * - the same outputs are low
     - from the fifth edge after ``rst_n`` falls (the latest that the specification allows; power-up counts as a fall before the first edge) until the fifth edge after it rises, where the core reset ends; in test mode from the second edge after the fall until the rise
   * - the same outputs are known (not X)
     - from the sixth edge after ``rst_n`` rises
   * - ``upd_ready`` is high
     - from the seventh edge after ``rst_n`` rises
   * - no response credit
     - before the 23rd edge after ``rst_n`` rises (the 18th in test mode)
   * - each port has granted four credits
     - by the 30th edge after ``rst_n`` rises (the 25th in test mode)
   * - a sender never holds more than four credits
     - every credit
   * - ``cmp_valid`` only while the block holds a link credit by the specification's count
     - every flit
   * - STATUS bit 0 high
     - in every STATUS read taken from the fourth ``hclk`` edge after ``rst_n`` falls until the fourth after it rises
   * - STATUS bit 0 low
     - in every STATUS read taken from the fifth ``hclk`` edge after ``rst_n`` rises (the sixth if the rise is less than 0.1 ns ahead of an ``hclk`` edge or at the same time as one) until the next fall, in functional mode
   * - ``hreadyout`` high and ``hresp`` low
     - every ``hclk`` edge while ``hresetn`` is low
   * - ERROR takes two cycles, the first with ``hreadyout`` low; an IDLE transfer to the slave gets a zero-wait OKAY
     - every data phase
   * - ID and STATUS answer with no wait state, other registers with at least one
     - every OKAY transfer

Edges are counted from the first edge after ``rst_n`` changes.
A pulse of ``rst_n`` that falls and rises between two edges of ``clk`` counts as a core reset at the next edge, which is then also the first edge after the rise.
The 0.1 ns before an ``hclk`` edge stand in for the recovery time of the register side's synchronizer, which a simulation without timing does not have.
At some clock ratios ``rst_n`` changes at the same time as an ``hclk`` edge, and the simulator may take either first.
Such an edge is not counted after a fall, and after a rise it counts as the first edge, whose recovery time the rise meets.
Either order then gives the register side both of the outcomes that the interface specification allows (Core reset alone: STATUS bit 0 rises within three ``hclk`` cycles, and falls at the fourth edge or, within the recovery time, the fifth).

Register values are compared whole when the traffic has drained, because the counts are then exact: ID, STATUS, CONTROL, the four error counts, LIVE, FLITS (buffer empty, link credits as counted) and COMPLETIONS.
Writes of any value to the RC registers must clear them.

Runs
----

The runs are named by their plusargs, as the sign-off command names them.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``test=traffic,seed=1`` to ``seed=3``
     - nine phases of random traffic with knobs drawn from the seed: request rate, sharer count, late updates, owners and data, hot lines, response delays, port choice, bank mix, sender pauses and link credit (withheld, trickled or free); seed 3 adds error beats; registers are checked and cleared at drains
   * - ``test=late``
     - updates ahead of and after the responses they add; for offsets from -3 to +3 cycles a response and an update on one entry, two responses and an update on one entry, a response ahead of the update that adds its agent (count below zero), and a response and an update to two entries of one bank in one cycle; the cases LATE1, LATE2, SAME and OWNACK on every bank
   * - ``test=chain``
     - three back-to-back requests to one line with the first completing from 5 cycles before to 5 cycles after the second is taken, in three shapes (no response, acknowledgment, owner data) and with the second and third completing before the first; a chain behind a held completion; hot-line traffic
   * - ``test=full``
     - every bank filled with requests whose late update follows in the next cycle while their responses wait, then released; one bank filled while a request to another waits, with ``dir_ready`` checked low; hot lines in one bank with late updates; the case DR-1 on every bank; stale TIDs in every entry but entry 0 of every bank (see below)
   * - ``test=nocredit``
     - the link stops while all four banks complete until the directory stalls, with the flit buffer checked full; then single credits now and then, so that the buffer drains while the packer could bypass it, and bursts of credit
   * - ``test=errors``
     - each rule alone: reserved bits on an acknowledgment, on beat 0 and on beat 1 of the owner's data; unknown TIDs for beats, data and updates; 144 unknown TIDs in 48 cycles, an acknowledgment on each port and an update in every cycle, all for TIDs whose last request went to one bank, each of which ERR_UNKNOWN must count, with the burst taking no more than 60 cycles; beats and an update for a completed TID, sent and held; a second acknowledgment; responses from the requester; data from non-owners before and after the owner's, and for a transaction without an owner; data from an agent that has acknowledged; a second data response from the owner; on every bank the held-line cases DR-5a and DR-5b, each with the drops that the model must count; then random errors in traffic, a duplicate acknowledgment still queued when its TID is used again (the stale beat sequence below) and a flood of bad headers that saturates ERR_HEADER
   * - ``test=contend``
     - both ports stream data responses into bank 0, then bank 3: first data alone, faster than a bank completes, which fills the bank and must show it holding 32 to 64 transactions, then data among acknowledgments with every completion bound to leave within the bound derived below (306 cycles with 48 entries)
   * - ``test=reset``
     - ``rst_n`` alone four times in mid-traffic, falling at 0.1, 0.35, 0.6 and 0.85 of the period and held for 1, 3, 9 and 96 edges, with a CONTROL read crossing as it falls; AHB-Lite transfers during the longest; a request and a CONTROL access in the first cycle after each; full-rate traffic after each; register writes crossing short pulses of ``rst_n`` (the crossing write sequence below); three CONTROL writes crossing a short pulse with two ``hclk`` edges held back (the held ``hclk`` sequence below); four core resets shorter than one ``hclk`` cycle under a stream of register reads, in which a CONTROL read may be served only if it was taken after the edge at which STATUS bit 0 falls; the STATUS and sub-cycle sequences below; then ``hresetn`` alone three times at three phases with a CONTROL write crossing as it falls, a write left on the bus during it and a read in the first cycle after; then both resets twice with ``test_mode`` high and ``scan_en`` low (see below), a core reset in test mode with ``rst_n`` low at exactly two ``clk`` edges and across one ``hclk`` edge in mid-traffic with two banks held, and an ordinary reset of both back to functional mode
   * - ``test=registers``
     - writes to read-only registers; CONTROL bits; every wrong size, misaligned and unmapped offset for reads and writes; IDLE, BUSY, SEQ and unselected transfers; a write behind another slave's 0 to 3 wait states; back-to-back reads, one behind an ERROR; each hold bit alone with traffic, and all four until the directory stalls; counters read and cleared
   * - ``test=workload``
     - the three figures below, then sustained mixed traffic for the activity of power
   * - ``test=reset``, STATUS sequence
     - one core reset in mid-traffic for each ``clk`` cycle that begins in an ``hclk`` cycle (four at 1.25 ns, five at 1.0 ns), each rising in its own one of those cycles, with STATUS read at every ``hclk`` edge from before the fall until two edges after bit 0 falls; every read is held to the STATUS checks above, and reads at the fourth and fifth edges after the rise must have been made (see `Clock ratios`_)
   * - ``test=reset``, sub-cycle sequence
     - four pulses of ``rst_n`` between two ``clk`` edges, 0.25, 0.45, 0.2 and 0.05 of the period long, the second placed to span an ``hclk`` edge at any clock ratio; each meets traffic with drops counted, a bank held by CONTROL for the last 20 cycles and a link that returns a credit in 40% of cycles, and the bench checks at the pulse that open and completed transactions, pending beats, counted drops and completions are all present. After each pulse the five control outputs must be low at the fourth and fifth edges, ``dir_ready`` and ``upd_ready`` high at the sixth, a request offered for the sixth edge must be taken there, and an acknowledgment waiting on each port must be sent on the first credit and seen at the 24th edge. STATUS is read at every ``hclk`` edge until bit 0 falls, and a CONTROL read taken at the next edge must be served and read zero. The model is cleared at the pulse, so after more traffic and a drain every register must match the transactions taken since
   * - ``test=reset``, release sequence at its end
     - six core resets in mid-traffic, after each of which the two senders start to count credits at edges of their own after ``rst_n`` rises, from the first to the 23rd (both at the 23rd, one at the first and one at the 23rd, one at the 23rd and one at the sixth, then drawn), and the link starts to return credits at the sixth edge or at one drawn up to the 30th; no credit may come before a sender counts, and after full-rate traffic each sender must hold four credits and FLITS must show the link's count
   * - ``test=errors``, stale beat sequence
     - on every bank, one transaction with fourteen sharers whose acknowledgments and their repeats come two a cycle on both ports for 16 cycles, so that both ports queue for the bank, and a second with one sharer whose acknowledgment completes it; a duplicate of that acknowledgment, with ``dirty`` and ``trace`` set, is sent on port 1 6 to 10 cycles after the second request, and the second's TID is requested again in the cycle after its header flit, with a new acknowledgment 16 cycles later. The duplicate must be dropped and counted in ERR_UNKNOWN, the repeats in ERR_DUPLICATE, and the new transaction must complete only on its own acknowledgment and carry that beat's flags. In at least one of the five placements on each bank the duplicate's credit must come back three or more edges after the new request was taken, so that it was still queued then
   * - ``test=reset``, crossing write sequence
     - 24 register writes, each with a pulse of ``rst_n`` 0.1 to 3 ns long that falls 0.1 to 4.8 ns after the write's address phase, moved later where an edge of the pulse would lie within 0.08 of a period of a ``clk`` edge: 14 CONTROL writes of one hold bit, spread over the whole ``hclk`` cycle, and 7 clearing writes to ERR_UNKNOWN and 3 to COMPLETIONS, mostly early in it. The write may end with either response. A CONTROL read taken at the first ``hclk`` edge after STATUS bit 0 falls, or behind the write if that is still waiting, must be served and return zero. After a clearing write, 16 updates with unknown TIDs and 8 requests that complete at once are sent from the first edge at which the core takes them, and after a drain ERR_UNKNOWN and COMPLETIONS must count every one of them
   * - ``test=reset``, held ``hclk`` sequence
     - three CONTROL writes of one hold bit, each taken and in its wait for the core when a pulse of ``rst_n`` 0.3 ns long falls 0.9, 2.6 or 4.3 ns after that ``hclk`` edge, with the next two rising edges of ``hclk`` held back, as a clock gate ahead of the block may hold them, so that the low phase lasts 12.5 ns and the edges after it keep their phase. The register side raises its request at the first edge after the gap, the first at which it can see the reset, when the core has already left it. The write may end with either response, must not be abandoned, and a CONTROL read taken at the first ``hclk`` edge after STATUS bit 0 falls must be served and return zero
   * - ``test=nocredit``, gap sequence at its start
     - completions with data held in all four banks while the link returns no credit, until the block has spent its credits and the flit buffer is full; then credits return in every cycle, and once the 64 buffered flits have left the flit rate over the next 80 cycles must be at least 0.99

A failing check of the model or the bench itself is found the same way as one of the design, so a failure is first repeated with ``+max_fail`` and a trace before it is called a design fault.

Bound of the contend run
~~~~~~~~~~~~~~~~~~~~~~~~

In the second half of the contend run one bank takes every request.
Each transaction has an owner that sends data and two to five agents that acknowledge, and every response goes to either port at random.
A completion is ready at the pin cycle of its last counted beat or, when it waits behind an earlier transaction on its line, at the cycle in which that transaction's header flit left.
Its last flit must leave within a bound made of three parts.

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
     - Rule of the specification
   * - the completion's own path
     - 12
     - the uncontended latency (interface, Throughput and latency)
   * - its last beat held behind the other port
     - 12
     - two ports that send to one bank take it in turn, and a data response holds the bank for both beats (interface, Throughput and latency); a sender holds at most four beats of one port (interface, Response beats)
   * - every other entry of the bank going first
     - 6 for each
     - round-robin choice of a ready entry (specification, Levels and units); two packer credits for each bank (interface, Ports of ``collector_bank``)

Before each of the four beats that its port can queue, the other port takes one turn of at most two beats, so the last beat reaches the bank at most 4 x 3 = 12 cycles late.

Ready entries are chosen round-robin, so each other entry of the bank goes first at most once, whether for a final completion or, in the second revision, for early data.
Each completion takes one of the bank's two packer credits, and, as in the full run, a credit is taken to return within the 12 cycles of an uncontended completion, which is one completion every 6 cycles.
The traffic can complete a transaction every four beats at one beat a cycle, which is faster than that rate, so every entry of the bank can be ready at once.

With E entries the bound is 12 + 12 + 6 x (E - 1) cycles.
The run takes E as the most transactions that the bank held in its first half, which fills the bank, and fails unless E lies within the accepted range of 32 to 64.
With 48 entries the bound is 12 + 12 + 47 x 6 = 306 cycles.
The full run takes the same bound, 306 cycles with 48 entries.

Design review coverage
----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Run
     - How it is shown
   * - DR-1
     - ``test=full``
     - late updates one cycle behind requests that fill every bank, and hot lines in one bank; request 0x21 held off by each full bank and then taken with its update in the next cycle; every completion and count must match the model
   * - DR-2
     - ``test=nocredit``, ``test=full``
     - all banks completing with the link stopped and the flit buffer full; no completion may be lost or repeated
   * - DR-3
     - ``test=reset``
     - four credits per port by the 30th edge after each core reset, never more than four held, exactly four at rest after full-rate traffic
   * - DR-4
     - ``test=chain``
     - the second request taken in each cycle from 4 before to 6 after the first one's last response, with an acknowledgment and with owner data; the chain must complete in order
   * - DR-5
     - ``test=errors``
     - non-owner and repeated owner data between the owner's data and the completion, also after the transaction has completed and while CONTROL holds its completion; the data flit must hold the owner's line
   * - DR-6
     - ``test=contend``
     - both ports streaming data into one bank; completions must leave within the bound derived from the specification's arbitration (306 cycles) while data streams
   * - DR-7
     - ``test=workload``
     - every uncontended completion must leave within 12 cycles of its last response beat
   * - DR-8
     - ``test=reset``
     - transfers during a core reset end with ERROR, ID and STATUS are served, a transfer crossing as the reset falls ends, and one in the first cycle after ends; after core resets shorter than one ``hclk`` cycle, core registers are refused while the core is in reset and served again
   * - DR-9
     - ``test=reset``
     - replaced by DR-14
   * - DR-13
     - ``test=reset`` (release sequence)
     - senders released as late as the 23rd edge and the link from the sixth; every credit must reach its sender and the link's count must match FLITS. On the RTL of 29a8211 the sequence, then a run of its own, lost four credits of a sender released at edge 19 and hung
   * - DR-14
     - every run
     - the assertion that the control outputs change only at a rising edge of ``clk``, with ``rst_n`` falling at 0.1 to 0.9 of the period in the reset run, and the outputs held low from the fifth edge after the fall. On the RTL of 29a8211 it failed in the reset run and in the release sequence, then a run of its own, ``dir_ready`` falling 0.125 to 0.188 ns after an edge
   * - DR-15
     - ``test=chain`` of the second revision
     - the DR-15 sequences of the second revision's test plan below, on every bank and on one line and on separate lines; they pass on the second revision, and fail on a copy whose early data ignores the chain wait and on one whose early data releases the successor
   * - DR-16
     - ``test=nocredit`` (gap sequence)
     - the flit rate after a credit gap, 1.000 flits a cycle on the RTL of 29a8211 and after

Cases of the protocol models
----------------------------

Every case of the bench tests of the protocol models is a directed sequence, checked against the reference model, in the run below.
The cases use the agents of the case table, except where an existing sequence already covers a case and is named instead.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Sequence in the testbench
   * - DR-1
     - ``test=full``
     - For each bank, as many requests as the bank has entries, with their responses held back, then request 0x21 (requester 1, sharers 0 to 2, ``dir_late``). ``dir_ready`` must stay low for 60 cycles. The held responses are then released, and 0x21 must be taken only after that, with its update (agent 3, ``upd_last``) in the next cycle and acknowledgments from agents 0, 2 and 3. It must complete once, with no drop counted.
   * - DR-4a
     - ``test=chain``
     - Already covered by the acknowledgment shape of the three-request sequence: the first request (requester 0, sharers 0 and 1) gets its acknowledgment from agent 1 at cycle n, and the second request is taken at cycles n-4 to n+6, followed at once by the third. Offsets 0 to 6 are the case's sweep.
   * - DR-4b
     - ``test=chain``
     - Already covered by the owner-data shape of the same sequence, with beat 1 of the owner's data at cycle n and the second request at n-5 to n+5, which takes in n+3 and n+4. The data flit is compared with the owner's line.
   * - DR-5a
     - ``test=errors``
     - On each bank, a request (requester 1, owner 2, sharers 2, ``dir_late``), the owner's data, an update adding agent 0 with ``upd_last`` and agent 0's acknowledgment, with data from agent 0 placed three ways: before its acknowledgment (ERR_OWNER +1), one to three cycles after it on the same port (ERR_UNKNOWN +2), and 30 cycles after it with the bank held by CONTROL (ERR_UNKNOWN +2).
   * - DR-5b
     - ``test=errors``
     - The same request with a second data response from agent 2, while the transaction is open (ERR_DUPLICATE +1) and after it has completed with the bank held (ERR_UNKNOWN +2).
   * - LATE1, LATE2, SAME, OWNACK
     - ``test=late``
     - As in the case table, on each bank, with the two ports alternating.
   * - ZERO
     - ``test=chain``
     - Already covered by the first request of the zero-count shape (requester 0, sharers 0, no ``dir_late``, no response), sent 11 times.
   * - ERR
     - ``test=errors``
     - Already covered by the cases for a second acknowledgment, data from agents other than the owner, and beats and updates for unknown TIDs. Each drop must be counted once in the model and in its register, and each sender must hold four credits at the drain that follows.

The case table counts one error for DR-5a, as the protocol model counts one error per response.
The interface specification judges each beat alone, so a data response for a transaction that has already completed is counted twice in ERR_UNKNOWN, and the testbench expects that.

Stale TIDs
~~~~~~~~~~

An entry keeps its TID when it is freed.
The full run fills a bank with requests, lets them complete, then reuses the TID of entry k for a request placed in entry k-1 and sends that TID's updates and acknowledgments in the cycle in which entry k is allocated to a new request, and in the cycle after.
An update or beat matched to a free entry by its old TID then lands on the new request, whose count stays above zero.
The sequence relies on the lowest free entry being allocated first, which the interface specification leaves open, and is run twice on each bank to cover odd and even entries.
Entry 0 can't be reached this way.

Second revision: test plan for early data completion
----------------------------------------------------

The second revision's testbench is this testbench with a patch applied to a copy, as its RTL is.
It keeps the twelve runs and their sequences and adds no run, so each case below is a sequence inside one of them, run on every bank.

The reference model gains each transaction's read-only sharers and second count, and the four header kinds of the interface specification (Second revision).
The scoreboard accepts a header of kind 3 only from a transaction that carries data, has not completed, awaits no update, has no earlier transaction on its line still waiting for its final completion and whose second count has been zero at some cycle since its data was counted, and only once.
Its acknowledged mask must hold the requester and the owner and lie within the final completion's mask, its ``dirty``, ``shared``, ``error`` and ``trace`` must be the OR of the responses of the agents in that mask, and the owner's line must follow in its data flit.
A final completion must be kind 2 after a kind 3 and kind 0 or 1 otherwise, with the fields of the base revision.
Where the ending is free the model accepts either, and a case that needs the split holds one read-only acknowledgment back until the data flit has been seen.
The model keeps the second count in pin order, so a sequence that sends a response ahead of the update that names it keeps that port free of contention.
ID must read 0x5A52_0002 and COMPLETIONS must equal the number of headers.

.. list-table::
   :header-rows: 1

   * - Run
     - Sequences added
   * - ``test=chain``
     - T1 and T2 on one line, T2 chained behind T1 while T1's owner still owes its response, and T2's owner sending both beats while a read-only sharer of T2 still owes; no completion of T2 may leave before T1's final completion (DR-15, first case). T1 with its early data sent and its final acknowledgment owed; T2 chained behind it must not complete before T1's final completion, and a request for the line taken after T1's early data left must still chain behind T1 (DR-15, second case). The same two cases on different lines, where early data must leave at once. Three requests on one line with the second split and the first and third not, the second's data sent from 5 cycles before to 5 cycles after the first's last response; a data-less request to the line offered 0 to 8 cycles after one that sends early data, so that it is matched around the cycle in which that early data is selected (model case DR15C), on every bank
   * - ``test=late``
     - early data with no update, and with ``dir_late`` held back until the update with ``upd_last``; that update taken at offsets from -3 to +3 cycles from beat 1 of the owner's data, which by the latency table of the specification puts it before, in and after the cycle in which early data could first be selected; an update adding an agent that is not read-only and one adding only agents that answer at once; the owner and an added agent each still owing a response, with no early data allowed; an update adding an agent that is not read-only from 3 cycles before the data's second beat to 3 after (model case LATEB), so that both counts take both steps in one cycle; the case of design review DR-17, a response ahead of the update that names it while an agent of an earlier update still owes, with no early data allowed; an update adding an agent after the early data completion has left, against the directory's rules, with the final acknowledgment waiting for that agent; the last read-only acknowledgment from 6 cycles before to 14 cycles after beat 1 of the owner's data, the offsets spread over the four banks, where the ending is free near the data but one answered 6 cycles ahead must end with one data completion and one answered 14 cycles after must be split
   * - ``test=full``
     - every entry of every bank split, one bank at a time. The bank is filled with as many requests as it has entries, each with an owner, a read-only sharer that answers at once and one whose acknowledgment is held. The owners' data is held until the bank is full, so that no entry is freed and used again before all are in use, whatever order the bank allocates them in, and LIVE is read with the bank full. Each held acknowledgment is released once its transaction's early data flit has left, and every transaction must end split. The 12-cycle bound does not apply, because the bank's 96 completions share its two packer credits, so the wait is bounded by the bank's completion rate instead: ready entries are chosen round-robin, so at most the 47 other entries go first, and each credit is taken to return within the 12 cycles of an uncontended completion, which is one completion every 6 cycles. With 12 cycles for a beat held behind the other port's beats (the contend run's derivation below), each early data flit must leave within 12 + 12 + 47 x 6 = 306 cycles of beat 1 of the owner's data, and each final acknowledgment within 306 cycles of the held acknowledgment on its port. On the second revision's RTL each bank sent its 96 completions in 321 cycles, the early data flits at most 89 cycles after the data and the final acknowledgments at most 156 cycles after the last response
   * - ``test=errors``
     - a second acknowledgment and repeated data from the owner after its early data completion, each counted in ERR_DUPLICATE, with the final completion unchanged
   * - ``test=registers``
     - a hold bit set while a transaction of its bank is eligible, with no completion until the release and kind 1 or 2 after it; LIVE read while each bank holds transactions that have sent early data and owe their final acknowledgment; COMPLETIONS counting two for each split transaction
   * - ``test=traffic``, all seeds
     - read-only sharers in the random mix, so that most data transactions may split
   * - ``test=reset``
     - ``rst_n`` alone in mid-traffic while early data completions have been sent and their final acknowledgments are owed, with a request reusing one of their TIDs in the first cycle after the core reset ends; ``hresetn`` alone in mid-traffic with early data outstanding, whose final acknowledgments must still arrive, and a register transfer in the first cycle after the register reset ends
   * - ``test=workload``
     - the figure ``early_data_latency_cycles``

The workload run prints ``FIGURE early_data_latency_cycles N`` after the base figures.
N is the largest number of edges from beat 1 of the owner's data on its response port to the last flit of the early data completion on ``cmp_flit``, over transactions sent one at a time on every bank and both ports, each holding back a read-only acknowledgment until that flit has left.
The limit is 12.

Early data enable
-----------------

The early data enable patch adds CONTROL bit 4 to the second revision.
Its testbench is the second revision's with one more patch, applied to the same copy after the RTL patches.
It keeps the twelve runs, so every sequence below lies inside one of them.

The model keeps the bit as last written and the cycles in which the banks may follow it.
A write that changes the bit may act on the banks from the start of its transfer, and must act on every completion select that ends after the eighth rising edge of ``clk`` after the write's acknowledgment.
The bench starts no second change of the bit until that edge has passed.
An early data completion fails the run unless the bit may have been set at a completion select that ended between two edges.
The first is the latest of three: six edges after the pin cycle in which the transaction became eligible, six edges after its predecessor on the line completed, and the start of the write that ended a CONTROL hold of its bank.
The last is three edges before its header flit.
The six and three edges come from the latency table of the specification (B3 at cycle 6, the header flit at cycle 9).
After a clear, a transaction that becomes eligible three or more edges after the acknowledgment, or whose bank is held until then, must therefore end with one completion.
In directed sequences without contention, a transaction that stays eligible for more than 12 cycles while the bit must be set has to split, as in the second revision.
Every early data completion must be followed by its final acknowledgment, whatever the bit is by then.

.. list-table:: Bit 4 in each run
   :header-rows: 1

   * - Runs
     - Bit 4
   * - ``test=traffic,seed=1``, ``test=nocredit``
     - Never set. No header of kind 2 or 3 may arrive, and every other completion is checked with the base revision's fields. The run counts the transactions that were eligible but for the bit, and fails if there are none.
   * - ``test=reset``
     - Clear in every sequence of the base revision, and set only ahead of some core resets, by the CONTROL writes that cross a short core reset, and for the register resets (below), so that the traffic after every core reset runs with the bit clear.
   * - the other nine
     - Set after power-up and kept in every CONTROL write, as a read, modify and write by software keeps it (design review E-1).

.. list-table:: Sequences for the enable bit
   :header-rows: 1

   * - Run
     - Sequences added
   * - the nine runs that set the bit after power-up
     - Before the bit is set, a transaction that could split (owner data, and one read-only acknowledgment held until 40 cycles after the data) must end with one data completion. The bit is then set and read back, and a transaction of the same shape must split.
   * - ``test=traffic``, seeds 2 and 3
     - In each phase, with even odds drawn from the seed, the bit is cleared in mid-traffic and set again, and each write is read back.
   * - ``test=registers``
     - Writes of 0xFFFF_FFF5, 0xA, 0xFFFF_FFE0 and 0x10 must read 0x15, 0xA, 0 and 0x10. The SEQ write and the writes behind another slave's wait states carry bit 4, and refused or untaken writes of 0xF must leave 0x10. In mid-traffic the bit is cleared while each bank has sent early data and owes its final acknowledgment, and while a second transaction in each bank waits for its owner's data: the first must send its final acknowledgment with the bit clear, and the second, whose data comes after the eighth edge, must end with one data completion. The bit is then set again in mid-traffic, and a transaction in each bank must split. In each bank, a transaction that becomes eligible while CONTROL holds the bank, with the bit cleared before the hold is released, must end with one data completion. Last, the owner's data is placed from 56 cycles before to 52 cycles after the start of a write that clears the bit, and of one that sets it, in steps of 6 cycles at 1.25 ns and of as much time at a faster clock (see `Clock ratios`_). Data that comes 8 or more cycles after the acknowledgment must end with one data completion after a clear, and split after a set.
   * - ``test=reset``
     - CONTROL is written 0x15 ahead of the second and fourth core resets in mid-traffic. The read crossing as ``rst_n`` falls must return 0x15 or ERROR, the read in the first cycle after the reset must return 0, and the full-rate traffic after it runs with the bit clear. The 14 CONTROL writes of the crossing write sequence carry bit 4, seven alone and seven with a hold bit. The short core resets write 0x19, the sub-cycle resets write their hold bit with bit 4, and CONTROL must read 0 after each. The register resets alone run with the bit set: the write crossing as ``hresetn`` falls carries it, the read after each reset must return it, and early data must go on through them. In the core reset with early data outstanding the bit is set: CONTROL reads 0 after the reset, the request that reuses a TID must end with one data completion, 300 cycles of traffic follow with the bit clear, and once it is set again a transaction must split. In the register reset with early data outstanding the bit is set too: CONTROL must read 0x10 in the first cycle after it, and a transaction after it must split.
   * - ``test=workload``
     - ``early_data_latency_cycles`` is measured with the bit set

Each check was seen to fail on a copy of the patched RTL with one fault, run with all twelve runs in Verilator.

.. list-table:: Faults and the runs that caught them
   :header-rows: 1

   * - Fault
     - Runs that fail, and the first message
   * - Bit 4 ignored by the entries, so that early data is always enabled
     - all twelve, at the first early data completion (in the nine runs that set the bit, the one sent after power-up): "early data completion for TID 109, selected at edge 432 or later while CONTROL bit 4 was clear in the banks"
   * - Reset value 1
     - all twelve, at power-up: "CONTROL reads 00000010, expected 00000000 after power-on"
   * - Bit 4 not cleared by the core reset
     - ``test=reset``: "CONTROL reads 00000010 just after the core reset"
   * - Bit 4 cleared by a register reset
     - ``test=reset``: "CONTROL reads 00000000 after the register reset, expected 00000010 or 00000016"
   * - Bit 4 read as 0
     - the ten runs that set it: "CONTROL reads 00000000, expected 00000010 after bit 4 was written"
   * - The banks' port register tied to 0
     - the nine runs that set it after power-up: "the first transaction after bit 4 is set: no early data in 400 cycles". ``test=reset``: "no early data completion through the register resets"
   * - An entry's ready bit kept once set, so that a clear stops only transactions not yet eligible
     - ``test=registers``, in the sequence with a held bank, and ``test=traffic,seed=3``: "early data completion for TID 94, selected at edge 14922 or later while CONTROL bit 4 was clear in the banks"
   * - No final acknowledgment after early data while the bit is clear
     - ``test=registers``: "TID 25 sent early data before bit 4 was cleared and no final acknowledgment after". ``test=reset``, once the register resets clear the bit: "register resets: not drained (4 live, 0 events pending, 0 data flits due)"
   * - The bit delayed by 22 more cycles on its way into the banks
     - ``test=registers``, in the sweep of a clear: "early data completion for TID 150, selected at edge 18856 or later while CONTROL bit 4 was clear in the banks"

Delays of 12 and 16 more cycles pass, since on the patched RTL a write acts on the banks about ten cycles before its acknowledgment.
In the sweeps, a clear stops early data for owner data that comes 12 cycles or less before the acknowledgment, and data 18 or more cycles before it still splits.
After a set, every transaction whose read-only acknowledgment was still held when the write acted split.

On the patched RTL all twelve runs pass in Verilator and in the team's simulator in four-state mode.
In Verilator every run also passes with seeds 2 and 3, the traffic run with seeds 4 to 12, and the registers and reset runs at clock periods of 0.9 and 2.0 ns.
The registers run grows from 16,626 cycles with the second revision's testbench to 26,854, and the twelve runs took 18.5 s of Verilator time together in the sign-off command's bench check.
The bit-clear runs counted 324 (``test=traffic,seed=1``) and 164 (``test=nocredit``) transactions that were eligible but for the bit.

The sign-off command's coverage and mutant checks pass at both levels of the patched sources with these sequences.
At the top every line is reached and 203 of 204 branches, and in the bank every line and 57 of 58 branches.
At both levels the branch not reached is the saturation of the tracker's backlog of unknown-TID drops (``unknown_backlog``), which no sequence of this patch touches.
The top caught all 30 mutants of its general draw and 19 of the 20 of control logic, and the bank the same, with one more control mutant proved equivalent.
Each survivor is one that the mutant survivors above already show not to be visible at the ports: the clock gate of bank 1, entry 44, not opened during reset, at the top, and the bank's ``cmp_tid`` loaded while ``cmp_valid`` is low.
The bank's draw held the bank's copy of the bit stuck at 1, which ``test=nocredit`` caught because it leaves the bit clear.

Not covered: a write that changes bit 4 while ``hresetn`` falls, which may or may not take effect, and the exact edge at which a change acts, which the model bounds but does not fix.

Resets in test mode
-------------------

With ``test_mode`` high each reset pin acts on its domain without the synchronizer.
The reset run raises ``test_mode`` inside a reset of both domains, releases ``rst_n`` and then ``hresetn`` with ``scan_en`` low, and does this again in mid-traffic with ``test_mode`` held high.
Every edge of ``rst_n`` is at least a quarter of a ``clk`` period from a ``clk`` edge, and every edge of ``hresetn`` at least 0.5 ns from an ``hclk`` edge.

The core is taken to work from the first edge of ``clk`` after ``rst_n`` rises.
The ready and credit outputs must be low from the second edge at which ``rst_n`` is low, may be high from the first edge after it rises, and ``dir_ready`` must be high by the third.
A request waiting at the release must be taken and complete, each port must get its four credits, and STATUS bit 0 must fall, after which CONTROL is read, written and read again and every register is compared with the model.
The register side is held to the exact edge: an ID read whose address phase is at the second edge of ``hclk`` after ``hresetn`` rises must be served with no wait state.
The test-mode resets end with the shortest core reset that the interface specification allows in test mode, in mid-traffic with ``hresetn`` high: ``rst_n`` low at exactly two ``clk`` edges and at one ``hclk`` edge, which lies at least a quarter of a ``clk`` period inside the pulse.
The run fails if the pulse meets another number of ``clk`` edges or no ``hclk`` edge; the second check fails at 1.0 ns with the pulse started at the first ``clk`` edge that comes, as it was before the interface specification asked for the ``hclk`` edge.
With this placement the reset run passes in all three revisions in Verilator at 0.7, 0.9, 1.0, 1.1, 1.23, 1.25, 1.6, 2.0 and 3.0 ns, and in the four-state simulator at 1.25 and 1.0 ns.

On the current RTL ``dir_ready`` and ``upd_ready`` are first seen high at the second edge, since their registers take the pin at the first.

The testbench writes ``rst_n``, ``hresetn`` and ``test_mode`` in its runs and copies them to the pins in processes of its own.
When the runs drove the pins directly, Verilator kept the bypass term of the core reset at its value from time zero, so the core never left reset, while the team's simulator ran it correctly.

Clock ratios
------------

The specification counts core events in ``clk`` edges and register events in ``hclk`` edges, and leaves the ratio of the two clocks open.
Every expectation of the bench that ties one clock to the other holds at any ratio, and the twelve runs pass with ``clk`` at 1.25 ns and at 1.0 ns.
The expectations below were tied to the ratio of 4 to 1 and now follow the periods.

.. list-table::
   :header-rows: 1

   * - Expectation
     - At the ratio of 4 to 1
     - At any ratio
   * - watchdog
     - a count of ``clk`` cycles, which a run of register accesses overruns at a fast enough clock, because each access takes its time on ``hclk`` (interface, Registers)
     - a run fails once past its count of ``clk`` cycles and the time of that count at 1.25 ns
   * - STATUS sequence of the reset run
     - four rises, one in each ``clk`` cycle of an ``hclk`` cycle at 1.25 ns, which at 1.0 ns met four of the five
     - one rise in each ``clk`` cycle that begins in an ``hclk`` cycle, as many as the ``hclk`` period over the ``clk`` period rounded up, placed from the times of the edges; a rise that would fall within the recovery time of an ``hclk`` edge is made a quarter of a period earlier, so that STATUS is held to its exact edge
   * - sub-cycle pulse across an ``hclk`` edge
     - the second pulse spanned an ``hclk`` edge only at 1.25 ns, and at 1.0 ns none of the four did
     - the second pulse is moved within the ``clk`` cycle that holds the next ``hclk`` edge, keeping its length, so that it spans that edge
   * - ``rst_n`` changing at the same time as an ``hclk`` edge
     - counted in whichever order the simulator took the two, so that at 3.0 ns a sub-cycle pulse that rose on an ``hclk`` edge failed the first CONTROL read after it
     - counted as given under `Checks in every cycle`_
   * - ``hclk`` edge of the first CONTROL read after a sub-cycle pulse
     - computed from the time of the rise, which disagreed with the STATUS count when the two coincided
     - the STATUS count at the edge at which the read is taken
   * - CONTROL read served around a short core reset
     - taken after the fifth ``clk`` edge after the rise
     - taken after the edge at which STATUS bit 0 falls (interface, Core reset alone: a transfer to a core register is served once STATUS bit 0 has fallen), which is the stricter of the two unless ``clk`` is so slow that its fifth edge comes after that ``hclk`` edge
   * - ``hresetn`` rising at power-on
     - 0.4 of a ``clk`` period after a ``clk`` edge, which at 1.0 ns is 0.1 ns after an ``hclk`` edge
     - at least 0.5 ns from every ``hclk`` edge, as in the test-mode resets
   * - ``rst_n`` kept off ``clk`` edges in the short core resets
     - moved 0.2 ns earlier when within 0.1 ns of an edge
     - moved 0.16 of a period earlier when within 0.08 of a period, which is the same at 1.25 ns
   * - owner data around a write of CONTROL bit 4, in the second revision with the enable bit
     - from 56 ``clk`` cycles before to 52 after the start of the write, which at 0.6 ns ended 13 cycles before the write's acknowledgment, so that no outcome was checked
     - the same offsets in periods of 1.25 ns, from 70 cycles before to 65 after at 1.0 ns
   * - bound of the contend run
     - 64 cycles, the bench's own
     - derived from the specification (`Bound of the contend run`_)

These were checked and left as they were, since each depends on one clock only or holds at any ratio:

- the edges of the core reset, the credits and the link, counted in ``clk`` edges from ``rst_n``
- the register reset, counted in ``hclk`` edges from ``hresetn``
- the test-mode resets, with ``rst_n`` a quarter of a ``clk`` period from every ``clk`` edge and ``hresetn`` 0.5 ns from every ``hclk`` edge
- the edge by which a write of CONTROL bit 4 must have acted, the eighth ``clk`` edge after its acknowledgment, while the specification puts the action more than 15 ns ahead of the acknowledgment
- the CONTROL access in the first cycle after each core reset of the reset run, which may end with ERROR or read zero
- the drains and waits for traffic, counted in ``clk`` cycles, and the waits for register transfers, counted in ``hclk`` cycles

The short core resets stay shorter than one ``hclk`` cycle only while ``clk`` is faster than about 3 ns, and ``hclk`` must stay the slower clock for the reset run's sequences to keep their meaning.

Runs at both periods
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Revision
     - 1.25 ns
     - 1.0 ns
   * - base
     - the configurations of both levels
     - ``make bench-periods``
   * - second revision
     - its configurations of both levels
     - ``make bench-periods``
   * - second revision with the enable bit
     - its configurations of both levels
     - the 1 GHz grade's configurations of both levels

``make bench-periods`` (``tests/bench_periods.mk``) writes copies of the base and second revision's design descriptions with ``clk`` at 1.0 ns, and configurations that include each level's limits of the 1 GHz grade, which give ``clk`` at 1.0 ns, all under the build folder.
It then runs the sign-off command's lock, design and bench checks on each, and fails if any fails.
Before that it runs its copy on a description without a ``clk`` entry (``tests/cases/bench_period_no_clk.json``), which must fail.

Mutant survivors
----------------

The sign-off mutant runs left five survivors.
Three are now caught, and the other two change nothing that the ports of ``zorilla_rsp`` can show.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Level
     - Answer
   * - Update match of bank 0, entry 32, not qualified by the entry's valid bit
     - bank
     - Caught by the stale-TID sequence of the full run (bank 0, even entries): the request placed in entry 32 takes the old TID's update and never completes.
   * - Test-mode bypass input of the reset synchronizer (``B2`` of ``u_bypass``, since the bypass moved into its wrapper ``u_bypass.g_lane[0].u_select``) stuck at 0
     - top
     - Caught by the test-mode resets of the reset run: with ``test_mode`` high the core never leaves reset, so ``upd_ready`` stays low, no credit is granted, no request is taken and STATUS bit 0 stays high. The ID read in the first cycle after the register reset also fails.
   * - Clock gate of the allocation-only fields of bank 1, entry 44, not opened during reset
     - top
     - Not visible. Those fields have no reset and are written at allocation before they are read, so whether their clock runs during reset changes no value that is ever used. Only clock power differs.
   * - First stage of the ``hclk`` copy of the core reset never reset
     - top
     - Caught by the STATUS checks, since the interface specification now gives the edge at which STATUS bit 0 falls. In the mutant the register side lets go of the core reset one ``hclk`` edge sooner, so the bit falls at the third edge after ``rst_n`` rises and a STATUS read taken at the fourth returns it low. The sign-off command's mutants of this flop, stuck at 1 and never reset, fail at power-up in every run. A copy of the RTL in which only this flop's reset is removed starts like the design, and fails at every core reset of the STATUS and sub-cycle sequences.
   * - Completion header of a bank (``cmp_tid``) loaded while the bank's ``cmp_valid`` is low
     - bank
     - Not visible. The packer takes the header only with ``cmp_valid``, so no output of ``zorilla_rsp`` depends on ``cmp_tid`` in other cycles. A testbench of ``collector_bank`` alone would see it, but the bank's mutant runs use this top-level testbench.

Each mutant was run with the sign-off command's own mutant build and all twelve runs of this testbench as it then stood.
With the STATUS and sub-cycle sequences, the top's mutant run caught all 30 mutants of its general draw and all 20 of control logic. It proved the clock gate mutant of bank 1, entry 44, equivalent, and set aside one that changes only an SRAM's idle pins.

The top's draw changed with the RTL of 9d563ce, and with the stale beat and crossing write sequences one of its mutants survives in every revision: the test-mode input of lane 0 of the core reset's bypass (``A2`` of ``u_core_reset.u_bypass.g_lane[0].u_select``) stuck at 1.
With ``test_mode`` high the core reset is then the pin ORed with the synchronized reset, which follows a fall of ``rst_n`` only from the third edge, so a test-mode reset with ``rst_n`` low at exactly two ``clk`` edges, which the interface specification allows, would not reset the core.
The test-mode resets of the reset run now end with that shortest reset, in mid-traffic with two banks held, after which CONTROL must read zero and every register must match the traffic taken since, and the mutant is caught.
The one mutant of the draw in the repaired logic, the register side's copy of the core reset stuck at 0 on its way into the core registers, is caught.

With the two-edge test-mode reset, the record runs of the four repaired tops left one general survivor in each: ``core_rst_n_taken`` never reset, so that it falls only at the first ``hclk`` edge after ``rst_n`` falls instead of with it.
With ``hclk`` running at its 5 ns period that edge comes before the core leaves even the shortest reset (6.25 ns after the fall at the earliest), so the core sees the copy low in both designs and no sequence at that period tells them apart.
With ``hclk`` edges held back across the reset, the mutant's copy is still high when the core leaves reset, the core lets its request synchronizer go, and the register side's request, raised at the first edge after the gap, is served after the reset.
The held ``hclk`` sequence of the reset run makes that case; on a copy of the base revision's RTL with only that flop's reset removed, the reset run fails in Verilator at 1.25 and 1.0 ns at its first write ("CONTROL reads 00000001 after a CONTROL write waiting for the core, rst_n low 0.90 ns after its hclk edge and the next two edges held back", 1.00 ns at 1.0 ns, where the fall was moved off a ``clk`` edge), and the twelve runs of the four top configurations pass on the repaired RTL.
With one edge held back the same copy passed, because the request then rose 9.1 ns after the fall, a clock edge before the mutant's core let its synchronizer go.

The second revision's mutant run on the bank left three survivors.
No run then required a split from every tracker entry, because the directed cases that must split use a few entries and random traffic accepts either ending.
The full run's sequence of early data from every entry (see the second revision's test plan above) was added for them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Level
     - Answer
   * - Sign bit of entry 18's second count inverted in the sum taken when a response counts (``other_count + counted_step``)
     - bank
     - Caught by the full run. The owner's data takes that entry's second count to 32 instead of zero, so its transaction never becomes eligible for early data, and the early data flit of the transaction placed there does not leave within the bound of 306 cycles.
   * - Data-sent term of entry 19's early data request inverted (``~data_sent`` taken as ``data_sent``)
     - bank
     - Caught by the full run in the same way, since entry 19 is never eligible for early data.
   * - Completion header of a bank (``cmp_tid``) loaded while the bank's ``cmp_valid`` is low
     - bank
     - Not visible, as in the base revision.

Each of the first two was also applied by hand to a copy of the second revision's RTL, in its own entry only.
On each copy the full run fails at the first bank in Verilator and in the team's simulator, with one transaction that sends no early data, and the other eleven runs pass in Verilator.
With ``+max_fail`` the full run shows exactly one such transaction in each of the four banks.
The testbench without the sequence passes all twelve runs on both copies.
With the sequence, the sign-off command's bench and mutant checks on the bank pass: all 30 mutants of the general draw are caught, and 19 of the 20 of control logic, the other being the ``cmp_tid`` survivor. One mutant of a clock gate was proved equivalent and replaced.
The twelve runs took 18 to 21 s of Verilator time together in two such checks on a loaded machine.

Figures
-------

The workload run prints three figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Window
     - Limit
   * - ``responses_per_cycle``
     - 400 cycles in which port 0 answers 60 transactions in banks 0 and 1 and port 1 answers 60 in banks 2 and 3, each with 15 responders and half of the owners sending data; beats sent over both ports divided by the window
     - at least 1.98
   * - ``flits_per_cycle``
     - all banks held by CONTROL while 120 data transactions complete, then released with 127 link credits held and one returned for each flit; flits in the 80 cycles from the first one
     - at least 0.99
   * - ``completion_latency_cycles``
     - 40 transactions sent one at a time, in five shapes over all banks and both ports; edges from the last counted beat on its port to the last flit of the completion, the largest taken
     - at most 12

The run also prints the response rate with acknowledgments only, for comparison.

Results
-------

The runs below were made on the RTL of commit 29a8211, whose reset synchronizer builds its test bypass from kit cells, with the testbench of commit 41a24fc.
Verilator times are its own CPU seconds for the run, built as the sign-off command builds the bench (``-O1``, about 50 s to build), with three runs at a time on a loaded machine.
The team's simulator ran the same files in four-state mode, and its times include its compile from a warm cache.
Both use the project's models of the SRAM macro, the clock gate cell and the inverter and AO22 cells of the reset synchronizer.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Verilator (s)
     - Simulator (s)
   * - ``test=traffic,seed=1``
     - pass
     - 1.26
     - 3.7
   * - ``test=traffic,seed=2``
     - pass
     - 1.08
     - 3.7
   * - ``test=traffic,seed=3``
     - pass
     - 1.37
     - 3.8
   * - ``test=late``
     - pass
     - 1.09
     - 3.2
   * - ``test=chain``
     - pass
     - 0.84
     - 3.7
   * - ``test=full``
     - pass
     - 1.41
     - 3.2
   * - ``test=nocredit``
     - pass
     - 0.69
     - 3.4
   * - ``test=errors``
     - pass
     - 4.35
     - 5.0
   * - ``test=contend``
     - pass
     - 0.87
     - 3.3
   * - ``test=reset``
     - pass
     - 1.77
     - 3.7
   * - ``test=registers``
     - pass
     - 1.39
     - 2.8
   * - ``test=workload``
     - pass
     - 0.92
     - 3.3

The reset row is from the testbench with the test-mode resets, on the same RTL.
They lengthen the run from 13,502 to 15,390 cycles, and the other eleven runs give the same counts as before.
The reset run with them also passes with seeds 2 and 3 and at clock periods of 0.9 and 2.0 ns, in Verilator and in the team's simulator.
The twelve runs took about 18 s together before the release and gap sequences were added in Verilator, of which the errors run takes about 4 s, most of it in the flood of bad headers.
In the team's simulator the late, full, errors and reset runs also pass with seeds 2 and 3, and the reset and registers runs at clock periods of 0.9 and 2.0 ns.
No new case failed on the RTL.
The other seeds and periods of earlier results were not repeated on this testbench.
Before the testbench set its own time unit, the simulator rounded its delays to whole nanoseconds (``clk`` at 2 ns and ``hclk`` at 6 ns), and earlier simulator results were made that way.

The STATUS and sub-cycle sequences were added on the RTL of 3815d4c.
They lengthen the reset run in Verilator from 25,742 to 30,734 cycles (about 2.5 s), and all twelve runs pass in Verilator and in the team's simulator, in which the reset run takes 30,674 cycles.
The reset run with them also passes with seeds 2 and 3 and at clock periods of 0.9 and 2.0 ns in both.
The twelve runs now take about 15 s together in Verilator.

The stale beat and crossing write sequences were added on the RTL of 9d563ce.
At 1.25 ns they lengthen the errors run from 44,114 to 46,598 cycles and the reset run from 30,734 to 32,938 in the base revision, and at 1.0 ns the reset run from 33,278 to 36,248 (37,328 in the second revision and 39,168 with the enable bit).
The errors run's count also changed because its unknown TIDs are now drawn from the free ones, where Verilator had given every one of them TID 0.
In the sign-off command's bench check the twelve runs took 19.1 s of Verilator time together in the base revision, against 23.6 s before the sequences, and 30.7 s in the second revision and 32.8 s with the enable bit, on a machine whose load average was near 27 on 15 cores.
All twelve runs of the base revision, and the errors and reset runs of the other two at both periods, pass in the team's simulator in four-state mode.

.. list-table:: Figures of the workload run
   :header-rows: 1

   * - Figure
     - Measured
     - Limit
   * - ``responses_per_cycle``
     - 2.000
     - at least 1.98
   * - ``flits_per_cycle``
     - 1.000
     - at least 0.99
   * - ``completion_latency_cycles``
     - 10
     - at most 12

A data response needs two credits in hand, because its beats go in consecutive cycles.
The response figure is therefore met only while a credit comes back two edges after its beat (a beat seen at edge t has its credit seen at edge t+2), so that the sender keeps one credit spare at full rate.
With the credit at t+3 the same window measured 1.975, and 2.000 with acknowledgments only.

A bank that receives nothing but data responses from both ports completes about a quarter of a transaction per cycle, so its completions queue behind one another in the first half of the contend run.
The specification sets no rate for one bank, and the run bounds the wait only in its second half, where data comes among acknowledgments, by the bound derived under `Bound of the contend run`_.

Over the twelve runs of the testbench before these cases were added, Verilator's coverage of the RTL was 99.4% of lines and 98.3% of branches. The sign-off command measured it again on the RTL of dd4d42b, with the release and gap sequences: 100% of lines and 99.5% of branches at the top (top_signoff3), and 100% and 98.1% in the bank (bank_signoff2).

Results at both clock periods
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before these changes the released testbench passed every run at 1.25 ns, and at 1.0 ns every run of the base and second revisions, but the second revision with the enable bit failed the contend run at both levels: ``TID 184 of bank 3 waited 67 cycles to leave, over the bench's bound of 64`` (design review G-6).
In Verilator the same testbench also failed that run at 1.1 ns, with 67 cycles, and the reset run at 3.0 ns, where a sub-cycle pulse rose at the same time as an ``hclk`` edge: ``CONTROL read taken at hclk edge 5 after rst_n rose, not at the first after STATUS bit 0 fell``.
The traffic of the contend run is unchanged.

With the changes every run passes in the sign-off command's bench check on both levels of all three revisions, at 1.25 ns with the released configurations and at 1.0 ns with ``make bench-periods`` and the 1 GHz grade's configurations.
At 1.25 ns each run takes the same cycles as before, except the contend run, which only prints more.
At 1.0 ns the reset run has five resets in its STATUS sequence and takes 33,278 cycles in the base revision (34,828 and 35,548 in the second revision and with the enable bit).

.. list-table:: Longest wait in the second half of the contend run, against the bound of 306 cycles
   :header-rows: 1

   * - Revision
     - 1.25 ns, bank 0 and bank 3
     - 1.0 ns, bank 0 and bank 3
   * - base
     - 27, 59
     - 38, 36
   * - second revision
     - 52, 29
     - 41, 32
   * - with the enable bit
     - 40, 37
     - 24, 101

Both levels run the same top-level testbench and give the same waits.
In every run the bank held 48 transactions in the first half.
The wait of 101 cycles came after a burst in which many transactions of bank 3 completed within a few cycles, and their completions left at the rate of the bank's packer credits, about one in 4.5 cycles.

The sign-off command's coverage and mutant checks were run with the testbench of commit 7a5d306 on each shipped configuration, in the record runs bank_burst_record, top_burst_record and their companions (runs/runs.csv, runs/unknown_tid_burst.rst).

.. list-table:: Coverage and mutants in the record runs at commit 7a5d306
   :header-rows: 1

   * - Configuration
     - Lines
     - Branches
     - General mutants
     - Control mutants
   * - base bank
     - 231 of 231
     - 51 of 52 (98.1%)
     - 30 of 30
     - 19 of 20, one more proved equivalent
   * - base top
     - 687 of 687
     - 204 of 205 (99.5%)
     - 30 of 30, one set aside
     - 19 of 20
   * - second revision, bank
     - 245 of 245
     - 57 of 58 (98.3%)
     - 30 of 30
     - 19 of 20, one more proved equivalent
   * - second revision, top
     - 704 of 704
     - 210 of 211 (99.5%)
     - 30 of 30, one set aside
     - 20 of 20, one set aside
   * - with the enable bit, bank
     - 246 of 246
     - 57 of 58 (98.3%)
     - 30 of 30
     - 19 of 20, one more proved equivalent
   * - with the enable bit, top
     - 707 of 707
     - 210 of 211 (99.5%)
     - 30 of 30, one set aside
     - 20 of 20, one more proved equivalent
   * - 1 GHz grade, bank (1.0 ns)
     - 246 of 246
     - 57 of 58 (98.3%)
     - 30 of 30
     - 19 of 20, one more proved equivalent
   * - 1 GHz grade, top (1.0 ns)
     - 707 of 707
     - 210 of 211 (99.5%)
     - 30 of 30, one set aside
     - 20 of 20, one more proved equivalent

The branch not reached is the saturation of the tracker's backlog of unknown-TID drops at every level.
The one survivor, in each bank run, is the one already shown above not to be visible at the ports: ``cmp_tid`` loaded while ``cmp_valid`` is low.
In the base top the one survivor is the reset term of the field clock gate of bank 1, entry 44, which the run left unproved, as the run at commit b892beb did; the runs at commit f9f4b58 proved it equivalent, and it is the mutant shown above not to be visible at the ports. The command's rule set it aside in the second revision's top.

The team's simulator in four-state mode passes the twelve runs of all three revisions at 1.25 ns and at 1.0 ns.
In Verilator, built as the sign-off command builds the bench, all twelve runs of all three revisions also pass at 0.7, 0.9, 1.1, 1.6, 2.0 and 3.0 ns, and the reset run at 1.23 ns.
At a ratio just over a whole number the last place of the STATUS sequence comes only in some ``hclk`` cycles, and the reset that rises there is held longer: at 1.6 ns, where it comes in one ``hclk`` cycle of eight, for 17 edges in the second revision with the enable bit, and at 1.23 ns for 38 edges.

Each new or changed check was seen to fail on a copy of the base revision's RTL with one fault, or, for the watchdog, on a copy of the testbench with a lower count.
The stale beat and crossing write sequences were seen to fail on the RTL of 4e79c44, before the repair of both faults, and to pass on the repaired RTL of 9d563ce, in Verilator in all three revisions at 1.25 and 1.0 ns.

.. list-table:: Faults and the runs that caught them
   :header-rows: 1

   * - Fault
     - Result
   * - The bank selects a completion in at most one cycle of eight
     - ``test=contend`` at 1.25 ns: "TID 73 of bank 0 waited 313 cycles to leave, over the bound of 306", and at 1.0 ns 323 cycles
   * - 24 entries in each bank
     - ``test=contend``: "bank 0 held at most 24 transactions under data from both ports"
   * - The first stage of the ``hclk`` copy of the core reset never reset
     - ``test=reset`` at 1.25, 1.0 and 3.0 ns, at every place of the STATUS sequence (four, five and two of them): "STATUS not read high at hclk edge 4 and low at 5 after rst_n rose", and at 1.0 ns first "CONTROL served before STATUS bit 0 fell" in the short core resets
   * - The register run's watchdog at 12,000 cycles
     - ``test=registers`` at 1.0 ns, which takes 15,168 cycles: "watchdog: registers still running after 15001 cycles". At 14,000 cycles the run passes, where a count of ``clk`` cycles alone would have stopped it.
   * - A design description without a ``clk`` entry
     - ``make bench-periods`` stops its copy with "no clk entry among its clocks" and passes that case
   * - The core reset bypass's test-mode input of lane 0 (``A2`` of ``u_core_reset.u_bypass.g_lane[0].u_select``) stuck at 1
     - ``test=reset``, at the two-edge core reset in test mode: "a response credit 2 edges after rst_n rose, before the wait of 17 cycles after the core reset" at 1.25 ns; with that reset placed across an ``hclk`` edge, the same at 1.25 ns and "cmp_valid without a link credit" at 1.0 ns (Verilator, a copy of the RTL with that input tied high)
   * - ``core_rst_n_taken`` never reset (the mutant left by the record runs of the repaired tops)
     - ``test=reset`` at 1.25 and 1.0 ns, at the first write of the held ``hclk`` sequence: "CONTROL reads 00000001 after a CONTROL write waiting for the core, rst_n low 0.90 ns after its hclk edge and the next two edges held back"; the write ended with ERROR
   * - RTL of 4e79c44: a response beat still queued at its port when its TID is requested again is counted for the new transaction
     - ``test=errors`` in all three revisions at both periods, at the first placement of the stale beat sequence that keeps the duplicate queued past the new request: "completion for TID 254, which has not completed (count 1, update in)" (TID 252 at 1.0 ns). The new transaction's header arrives with the duplicate's ``dirty`` and ``trace`` before agent 1 has answered it, and the real acknowledgment is then dropped as unknown
   * - RTL of 4e79c44: a core register write still crossing when a short core reset comes acts after the reset
     - ``test=reset`` in all three revisions, at the first CONTROL write of the crossing write sequence: "CONTROL reads 00000001 after a CONTROL write taken 0.10 ns ahead of a core reset 0.10 ns long" (0.30 ns at 1.0 ns, and 00000010 with the enable bit, whose writes carry bit 4). Every such write ended with ERROR. With ``+max_fail`` 4 of the 14 CONTROL writes and 2 of the 7 clearing writes of ERR_UNKNOWN fail at 1.25 ns ("ERR_UNKNOWN reads 0000000e, expected 00000010"), and 9 and 5 at 1.0 ns, the same in each revision. No clearing write of COMPLETIONS fails
   * - The TID map's known bit taken as the OR of the column select and the row's valid bits, so that every TID is looked up as known and an unknown TID goes to the bank its last request went to (``rtl/top/tid_map.sv``)
     - ``test=errors`` in all three revisions at 1.25 and 1.0 ns, at the unknown TIDs sent on three inputs in every cycle: "ERR_UNKNOWN reads 00000076, expected 00000097". The bank takes an unknown beat and an unknown update in one cycle but counts one drop a cycle and keeps at most 15 waiting, so 33 of the 144 drops are lost. With ``+max_fail`` the burst's own check fails as well at 1.25 ns: "144 unknown TIDs took 92 cycles to send", since both ports' beats then queue for one bank. With the bound at 0 cycles on the design's RTL, that check fails with 49 cycles (Verilator, seed 1)

Not covered
-----------

- The fall of STATUS bit 0 at the fifth ``hclk`` edge after a rise of ``rst_n`` within the recovery time, which a simulation without timing never shows.
- The edges at which STATUS bit 0 rises and falls in test mode, which the interface specification gives: after a test-mode core reset STATUS is read only until bit 0 is low, and no read's value is held to an edge there.
- Scan: ``scan_en`` and ``scan_in`` are held low and ``scan_out`` is not checked, so that the same bench runs on the stitched netlist. ``test_mode`` is high only in the test-mode resets of the reset run.
- Saturation of ERR_UNKNOWN, ERR_DUPLICATE and ERR_OWNER (only ERR_HEADER is driven to 65,535) and the wrap of COMPLETIONS.
- A late clearing write of COMPLETIONS, ERR_HEADER, ERR_DUPLICATE or ERR_OWNER after a short core reset. On the RTL of 4e79c44 a late clear of ERR_UNKNOWN lost at most the first three updates after the reset, and in a sweep of 77 pulses at each period no clear of COMPLETIONS lost a completion, so a late clear lands before the first completion is counted, and long before the first beat can arrive. Only ERR_UNKNOWN shows it.
- The OKAY ending of a register write that crosses a short core reset. The pulses of the crossing write sequence all fall within 4.8 ns of the write's address phase, early in the crossing, and every write there ends with ERROR.
- LIVE and FLITS while traffic moves. They are compared at rest, and FLITS with a full buffer.
- Clock ratios other than 4 to 1 and 5 to 1 beyond the spot checks under `Results at both clock periods`_.
- The final drop's early data completion, which is not in this revision.
- Stale TIDs in entry 0 of each bank, and in any entry if a bank does not allocate its lowest free entry first.
