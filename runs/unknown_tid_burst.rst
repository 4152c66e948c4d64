Test for unknown TIDs on three inputs in every cycle
=====================================================

The top drops a response beat or an update for an unknown TID where it looks the TID up in the TID map, at its response port or at the directory ingress, and counts it in ERR_UNKNOWN (interface specification, Directory requests and Response beats, rule 2).
A bank drops and counts an unknown TID as well, for a beat or update that reaches it for an entry it no longer holds.
A TID map that looks every TID up as known therefore still gives every drop its count when a few unknown TIDs come at a time, which is all the errors run sent before commit 7a5d306.
This record covers the case added to the errors run in that commit (Verification, Runs).

The case
--------

Eight requests, all to one bank drawn from the seed, complete with one acknowledgment each, alternately on port 0 and port 1.
Their TIDs are then used for 144 events with no request of their own, 48 on each input: an acknowledgment on port 0, one on port 1 and an update, all let into the senders' queues together and sent without the spacing that the bench keeps between events of one TID elsewhere.
The run fails unless the model judges exactly 144 drops, all unknown, unless ERR_UNKNOWN and the other registers match the model after the drain, and unless the 144 events were all sent within 60 cycles of being queued.
With four credits a port, each returned as its beat is dropped, the two ports send one beat a cycle each and the burst takes 48 cycles and a few of credit return; the last check keeps the case from passing without all three inputs busy together.

Results
-------

Verilator, seed 1, built as the sign-off command builds the bench (its build command with the file paths moved to a scratch copy):

.. list-table::
   :header-rows: 1

   * - RTL
     - ``test=errors``
   * - The design's RTL, base revision, at 1.25 and 1.0 ns
     - BENCH PASS
   * - The same with the burst's bound set to 0 cycles, at 1.25 and 1.0 ns
     - "144 unknown TIDs took 49 cycles to send, not about one a cycle on each input"
   * - A copy whose TID map takes the known bit as the OR of the column select and the row's valid bits, in each of the base revision, the second revision and the second revision with the enable bit, at 1.25 and 1.0 ns
     - "ERR_UNKNOWN reads 00000076, expected 00000097 after unknown TIDs on three inputs in every cycle"
   * - The same copy of the base revision at 1.25 ns with ``+max_fail=10``
     - also "144 unknown TIDs took 92 cycles to send", and the final count 0000007b for 0000009c after the error cases

With the faulty map every event goes to the bank of its TID's last request.
Both ports' beats then queue for that one bank, which takes a beat and an update in each cycle but counts one unknown drop a cycle and keeps at most 15 waiting, so 33 of the 144 counts are lost.

``make ci`` passed on a working tree with the testbench of commit 7a5d306, with the sign-off command's design, testbench, coverage and mutant checks at both levels and the testbench checks of the second revision, of the second revision with the enable bit and of the 1 GHz grade at 1.0 ns.
``make bench-sim`` passed all twelve runs in the four-state simulator.
``make bench-periods`` passed, with the testbench checks of the base and second revisions at both levels at 1.0 ns.
``.ci/run`` passed on a fresh clone of commit bb27a42 with an empty home in 661 s (ci_burst).

Sign-off
--------

All eight configurations were signed off again with ``--record`` at commit 7a5d306, the four bank runs side by side and each top run once its bank's had passed, on layouts rebuilt on this machine by ``make gds-top revb-gds-top revb-eco-gds-top grade-gds-top`` from the committed flow.
Each gave SIGNOFF PASS and wrote every recorded figure in runs/signoff.csv unchanged.

.. list-table:: Record runs at commit 7a5d306
   :header-rows: 1

   * - Run
     - Configuration
     - Verdict
     - Mutants, general and control
   * - bank_burst_record
     - ``collector_bank``
     - SIGNOFF PASS, 28 passed
     - 30 of 30; 19 of 20, one more proved equivalent
   * - revb_bank_burst_record
     - ``collector_bank_revb``
     - SIGNOFF PASS, 29 passed
     - 30 of 30; 19 of 20, one more proved equivalent
   * - eco_bank_burst_record
     - ``collector_bank_revb_eco``
     - SIGNOFF PASS, 29 passed
     - 30 of 30; 19 of 20, one more proved equivalent
   * - grade_bank_burst_record
     - ``collector_bank_1ghz``
     - SIGNOFF PASS, 29 passed
     - 30 of 30; 19 of 20, one more proved equivalent
   * - top_burst_record
     - ``zorilla_rsp``
     - SIGNOFF PASS, 29 passed
     - 30 of 30, one set aside; 19 of 20
   * - revb_top_burst_record
     - ``zorilla_rsp_revb``
     - SIGNOFF PASS, 30 passed
     - 30 of 30, one set aside; 20 of 20, one set aside
   * - eco_top_burst_record
     - ``zorilla_rsp_revb_eco``
     - SIGNOFF PASS, 30 passed
     - 30 of 30, one set aside; 20 of 20, one more proved equivalent
   * - grade_top_burst_record
     - ``zorilla_rsp_1ghz``
     - SIGNOFF PASS, 30 passed
     - 30 of 30, one set aside; 20 of 20, one more proved equivalent

The last lines of the eight runs, and the survivor notes of the base bank's and the base top's mutant checks:

.. code-block:: text

   SIGNOFF PASS collector_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS collector_bank_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS collector_bank_revb_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS collector_bank_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zorilla_rsp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS zorilla_rsp_revb: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS zorilla_rsp_revb_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS zorilla_rsp_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record
           note: survivor 90 (control): rtl/bank/bank_select.sv:155: u_select.slot_finishing stuck at 1 as the condition of 'if (slot_finishing) begin', in the logic of u_select.cmp_tid
           note: survivor 99 (control): rtl/lib/clock_gate.sv:12: u_bank1.u_tracker.g_entry[0].u_entry.u_field_gate.rst_n stuck at 1 in '~rst_n', in the logic of u_bank1.u_tracker.g_entry[44].u_entry.u_field_gate.open_gate

The banks' survivor is ``cmp_tid`` loaded while ``cmp_valid`` is low, as before.
The base top's survivor is the reset term of the field clock gate of bank 1, entry 44 (``u_field_gate.rst_n`` stuck at 1), which this run left unproved, as the run at commit b892beb did, and the runs at commit f9f4b58 proved equivalent.
Coverage is as at f9f4b58 in every run: every line, and every branch but the saturation of the tracker's backlog of unknown-TID drops.
The first run of the second revision's top with the enable bit was killed for lack of memory after 20 minutes, with four top runs side by side on a machine of 47 GB without swap; it was run again from the start beside nothing else, with 24 GB of swap, and that run is the one in the table.

Not run
-------

- The own checks and ``make compare-revisions`` were not run again: they do not read the testbench. The layouts were rebuilt by the same committed flow and every figure that the record runs write came out the same, but their GDS were not compared with an earlier build.
- The release command and ``make handoff`` were not run.
- The four-state simulator was not run on the faulty copy of the TID map.
