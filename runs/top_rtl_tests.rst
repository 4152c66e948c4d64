Tests for the stale beat and the register write across a short core reset
=========================================================================

Two faults of the top RTL were repaired in commit 9d563ce, and the testbench had no test that failed on either.
This record covers the two sequences that were added for them, the errors run's stale beat sequence and the reset run's crossing write sequence, both described in Verification (Runs).

Stale beat
----------

A response beat is judged by TID when it arrives, but waits in its port's queue while the two ports take turns at a busy bank.
If the header flit of its transaction leaves and the TID is requested again before the beat reaches the bank, the RTL of 4e79c44 counts the beat for the new transaction.
The interface specification (Response beats, rule 2) drops it and counts it in ERR_UNKNOWN, because its transaction had completed when it arrived, and the directory's rule that every beat for a TID reaches the block before the TID is used again is kept.

The sequence keeps one bank busy from both ports with fourteen acknowledgments and their repeats, completes a second transaction on that bank with one acknowledgment, and sends a duplicate of it with ``dirty`` and ``trace`` set on port 1.
The directory requests the TID again in the cycle after the old header flit.
The duplicate is placed 6 to 10 cycles after the second request, on every bank.
In two of the five placements on each bank the duplicate's credit comes back three or more edges after the new request, so that it was still queued then, and the run fails if no placement on a bank does so.
The model needs no change, since it judges every beat at the pins.

Register write across a short core reset
----------------------------------------

The register side takes its copy of the core reset through a synchronizer on ``hclk`` and sees a short pulse some ``hclk`` cycles after the core has left reset.
On the RTL of 4e79c44 a write that was crossing when ``rst_n`` fell could still raise its request in that gap, and the core served it after the reset.
The write ended with ERROR, but CONTROL kept the written value, and a clearing write cleared counts taken after the reset.

The sequence makes 24 writes, each with a pulse of ``rst_n`` 0.1 to 3 ns long that falls 0.1 to 4.8 ns after the write's address phase: 14 CONTROL writes of one hold bit, 7 clearing writes of ERR_UNKNOWN and 3 of COMPLETIONS.
CONTROL is read at the first ``hclk`` edge after STATUS bit 0 falls and must be zero.
After each clearing write, 16 updates with unknown TIDs and 8 requests that complete at once follow the reset from the first edge at which the core takes them, and both counts must be whole after a drain.
In the second revision with the enable bit the CONTROL writes carry bit 4, seven alone and seven with a hold bit.

The sweep was chosen from a grid of 231 writes (11 starts, 7 lengths, three registers) on the RTL of 4e79c44.
A write failed when the pulse ended before a limit, about 2.8 ns after the address phase for CONTROL and 1.5 ns for ERR_UNKNOWN at 1.25 ns, and about 4.3 and 3.3 ns at 1.0 ns.
No write of COMPLETIONS failed, which shows that the late clear lands before the first completion after the reset is counted.

Testbench fault found on the way
--------------------------------

``unused_tid`` drew a TID in a do-while loop whose condition called ``tid_free``.
In Verilator 5.046 that function returned 0 every time, so every orphan beat and update of the errors run carried TID 0, and the first two transactions of the stale beat sequence got the same TID.
A small case of the same loop returned the drawn values in the team's simulator and 0 in Verilator.
The draw now repeats in a plain while loop, and the errors run's orphans carry free TIDs of their own in both simulators.
It is the only do-while loop of the testbench whose condition calls a function.

Results on the RTL before the repair
------------------------------------

The testbench of this change was copied into a checkout of 4e79c44 and run in Verilator, built as the sign-off command builds it, in all three revisions.

.. list-table::
   :header-rows: 1

   * - Run
     - Revision
     - Period
     - First failure
   * - ``test=errors``
     - base
     - 1.25 ns
     - "BENCH FAIL cycle 10035: completion for TID 254, which has not completed (count 1, update in)"
   * - ``test=errors``
     - base
     - 1.0 ns
     - "BENCH FAIL cycle 10518: completion for TID 252, which has not completed (count 1, update in)"
   * - ``test=errors``
     - second revision
     - 1.25 and 1.0 ns
     - the same message at cycle 10495 and 11083
   * - ``test=errors``
     - with the enable bit
     - 1.25 and 1.0 ns
     - the same message at cycle 10747 and 11308
   * - ``test=reset``
     - base and second revision
     - 1.25 ns
     - "CONTROL reads 00000001 after a CONTROL write taken 0.10 ns ahead of a core reset 0.10 ns long"
   * - ``test=reset``
     - base and second revision
     - 1.0 ns
     - "CONTROL reads 00000001 after a CONTROL write taken 0.30 ns ahead of a core reset 0.10 ns long"
   * - ``test=reset``
     - with the enable bit
     - 1.25 and 1.0 ns
     - "CONTROL reads 00000010 after a CONTROL write taken ..." (0.10 and 0.30 ns)

With ``+max_fail=100`` the reset run shows, in each of the three revisions, 4 CONTROL writes and 2 ERR_UNKNOWN writes failing at 1.25 ns, and 9 and 5 at 1.0 ns.
All 24 writes ended with ERROR, and every other check of the reset run passed, so no earlier sequence had caught the fault.
In the errors run the new transaction's header arrives with the duplicate's flags before its own acknowledgment, which is then dropped as unknown, and the run stops at the next drain.

Results on the repaired RTL
---------------------------

Both runs pass in Verilator in all three revisions at 1.25 and 1.0 ns.

.. list-table:: Cycles of the two runs, before and after the new sequences
   :header-rows: 1

   * - Run
     - Revision
     - 1.25 ns
     - 1.0 ns
   * - ``test=errors``
     - base
     - 44,114 to 46,598
     - 44,953 to 47,433
   * - ``test=errors``
     - second revision
     - 44,646 to 47,058
     - 45,463 to 47,998
   * - ``test=errors``
     - with the enable bit
     - 44,730 to 47,310
     - 45,668 to 48,223
   * - ``test=reset``
     - base
     - 30,734 to 32,938
     - 33,278 to 36,248
   * - ``test=reset``
     - second revision
     - 32,106 to 34,386
     - 34,828 to 37,328
   * - ``test=reset``
     - with the enable bit
     - 32,902 to 35,858
     - 35,548 to 39,168

The sign-off command's lock, design, bench, coverage and mutant checks pass on the repaired RTL in all four configurations of the top, each run with ``-j 3`` on three cores of a machine whose load average was near 27 on 15 cores.

.. list-table:: Sign-off checks of the top, commit of this change
   :header-rows: 1

   * - Configuration
     - Lines
     - Branches
     - General mutants
     - Control mutants
     - Verilator time of the twelve runs
   * - base, 1.25 ns
     - 682 of 682
     - 202 of 203 (99.5%)
     - 29 of 30, one set aside
     - 20 of 20, one set aside
     - 19.1 s
   * - second revision, 1.25 ns
     - 699 of 699
     - 208 of 209 (99.5%)
     - 29 of 30, one set aside
     - 19 of 20
     - 30.7 s
   * - with the enable bit, 1.25 ns
     - 702 of 702
     - 208 of 209 (99.5%)
     - 29 of 30, one set aside
     - 19 of 20
     - 32.8 s
   * - 1 GHz grade, 1.0 ns
     - 702 of 702
     - 208 of 209 (99.5%)
     - 29 of 30, one set aside
     - 19 of 20
     - 37.0 s

The branch not reached is the saturation of the tracker's backlog of unknown-TID drops, as before.
The control survivor of the second revision is the field clock gate of bank 1, entry 44, which Verification (Mutant survivors) already shows not to be visible.
The general survivor, in every configuration, is new with the draw of 9d563ce: the test-mode input of lane 0 of the core reset's bypass stuck at 1.
It could show only in a test-mode core reset with ``rst_n`` low at exactly two edges, which no run made.
The reset run's test-mode resets now end with such a reset in mid-traffic (Verification, Mutant survivors), and on a copy of the RTL with that mutation the reset run fails with "a response credit 2 edges after rst_n rose, before the wait of 17 cycles after the core reset".
The figures of this table are from before that sequence; the record runs of the repaired tops (runs/top_rtl_repair.rst) give them with it.
The one drawn mutant in the repaired logic, the register side's copy of the core reset stuck at 0 on its way into the core registers, is caught.

The base revision's twelve runs took 23.6 s of Verilator time before the sequences, in a bench check of the same kind, and 19.1 s after, so the load of the machine moved the figure more than the sequences did.
The errors run took 5.2 s before and 4.8 s after, and the reset run 5.1 s and 3.6 s.
In the 1 GHz grade's check the errors run took 8.0 s and the reset run 4.8 s, and the twelve runs 37.0 s, which comes close to the 40 s that the sign-off command asks all runs to stay under together.

In the team's simulator in four-state mode all twelve runs of the base revision pass at 1.25 ns, and the errors and reset runs of all three revisions pass at 1.25 and 1.0 ns.
On the RTL of 4e79c44 the same simulator fails the errors runs with "completion for TID ..., which has not completed (count 1, update in)" and the reset runs with the same CONTROL messages as Verilator, in all three revisions at both periods.
The bank-level configurations, whose bench is this testbench around the whole top, pass the lock, design and bench checks in all four configurations, with the same cycle counts as the top.

The survivor of the repaired tops' record runs
----------------------------------------------

The record runs of the four repaired tops at commit 511404a (runs/top_rtl_repair.rst) caught 29 of the 30 general mutants in each top; the survivor, the same in all four, was ``core_rst_n_taken`` never reset, which then falls only at the first ``hclk`` edge after ``rst_n`` falls.
At the 5 ns ``hclk`` period of every run that edge comes before the core leaves even the shortest reset, 6.25 ns after the fall at the earliest, so the core saw the flop low with or without its reset.
The reset run now has the held ``hclk`` sequence (commit b892beb; Verification, Mutant survivors): three CONTROL writes, each in its wait for the core when a 0.3 ns pulse of ``rst_n`` falls, with the next two rising edges of ``hclk`` held back.
On a copy of the base revision's RTL with only that flop's reset removed, built as the sign-off command builds the bench, the reset run fails in Verilator at 1.25 ns and at 1.0 ns at the first write: "CONTROL reads 00000001 after a CONTROL write waiting for the core, rst_n low 0.90 ns after its hclk edge and the next two edges held back".
A first version with one edge held back passed on that copy: the request then rose 9.1 ns after the fall, before the mutant's core had let its request synchronizer go, and gave it no rising edge.
On the repaired RTL the sign-off command's design and bench checks pass in all four top configurations with the sequence (all twelve runs of the testbench, 10.3 s of Verilator time in the base revision and 15.2 s in the grade, on this machine with four such checks side by side).

Not run
-------

- The bank-level coverage and mutant checks.
- ``make bench-periods``, which runs the base and second revision at 1.0 ns through the sign-off command on cores of its own. The errors and reset runs were run at 1.0 ns directly in Verilator and in the simulator instead, and the other ten runs draw the same traffic as before.
- Gate-level simulation of the new sequences.
- The OKAY ending of a write that crosses a core reset. Every write of the sequence ended with ERROR on both RTLs, because every pulse falls within 4.8 ns of the address phase, early in the crossing. Pulses later in the crossing, after the write has acted in the core, would reach it.
