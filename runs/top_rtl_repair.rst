Repair of the top RTL: stale queued beats and register requests across a short core reset
==========================================================================================

Two faults lay in the top's RTL, so in every shipped top: the base revision, the second revision before and after its metal-only change, and the 1 GHz grade.
The banks' RTL was not involved.
This record covers the repair, the new layouts of the four tops and their sign-off.
The tests that catch both faults, and their failures on the RTL before the repair (commit 4e79c44), are in runs/top_rtl_tests.rst.

Stale queued beat
-----------------

A response port looked the beat's TID up in the TID map when the beat reached the port register, and kept that verdict with the beat in its four-entry queue.
The bank matches a beat to a tracker entry by TID only when the beat gets there.
A beat that waited in the queue while the two ports took turns at one bank could outlast the clear of its TID and the request that took the TID again, and was then counted for the new transaction, which could complete before its sharers had answered or without its data.

Each queue entry now holds a stale bit, set in the cycle in which the map is written with the entry's TID and cleared when the entry is written (commit 9d563ce).
A stale head is dropped and counted in ERR_UNKNOWN.
A beat that leaves the queue in the cycle of the map write reaches the bank together with the request and is not matched to it, and updates are never queued, so no other path judges a TID at one time and matches it at another.

Register request across a short core reset
------------------------------------------

The register side takes its copy of the core reset from ``rst_n`` through a reset synchronizer and two more flops on ``hclk``, so it sees a short pulse 2 to 3 ``hclk`` edges after the fall, while the core runs again 6.25 to 7.5 ns after it.
A write that was in ``CORE_WAIT`` could raise its request in that gap, ended with ERROR once the register side saw the reset, and had already been served by the core.

The core now holds its request synchronizer in reset, high, until the register side has taken the reset in (commits 9d563ce and 8d639f4).
Its cue is a flop on ``hclk`` (``core_rst_n_taken``), cleared asynchronously with the reset synchronizer and set one ``hclk`` edge after that synchronizer's release, which the core reads through a two-flop synchronizer on ``clk``.
STATUS bit 0 has risen by that edge even when the first flop after the reset synchronizer misses the fall of a short pulse, and the flop is low before the core leaves even the shortest reset.
A request raised before the register side saw the reset is then still high, or gone, when the core opens, and gives no rising edge.
The first commit took its cue from the reset synchronizer's output itself, one ``hclk`` edge too early in the case of a missed fall, and the second closed that case.
The new crossing is listed with the handshake's synchronized crossings in the four top configurations, and the crossings check passes with it.

Layouts
-------

The flow did not change.
The four tops were laid out anew from the repaired sources (commit 8d639f4) on the banks' layouts, which the same flow builds from unchanged sources:

- the base top (``make gds-top``);
- the second revision's top (``make revb-gds-top``), and the metal-only change of the enable bit made again on it (``make revb-eco-gds-top``, eco/early_enable/top.tcl, which found its registers, gates and spares on the new layout without a change);
- the grade's top (``make grade-gds-top``).

On this machine the three tops took 3 to 8 minutes each to GDS, and the banks 3 to 6.
No ECO or metal-only script became unused: the second revision as it ships is still the metal-only change on the second revision's routed top.
These layouts were not compared byte for byte with another build of the same commit.

The first record run of the changed top failed the electrical check on one pin: ``spare_14_buf12/A``, the buffer by bank 3's ``cfg_early`` pin, saw 0.3426 ns of slew at the slow corner against the 0.32 ns limit, because the trunk buffer by the register drove the four buffers by the bank pins alone over wires across the die, and the far one's branch was the longest on the new layout.
The change now takes a spare BUFx8 halfway between the trunk and each bank's pin as well (commit d0baead), so it connects 22 spares and routes 51 nets again, and the far bank's last buffer went from 123 ps to 35 ps.
The 800 MHz tops' configurations also set ``patience = 3``, because their constraint audits were still running after 27 of their 60 minutes with four top runs on the machine.

The first record runs of the base, second-revision and grade tops were stopped before their end, with every check that had finished passing, when a mutant of the core reset's bypass was found to survive the testbench; the reset run then gained the two-edge core reset in test mode that catches it (runs/top_rtl_tests.rst).
The machine that held those layouts was then replaced, and its record runs at commit e7ffccd ended with it before they were recorded. The flow rebuilt all eight layouts from commit 44a5e4d in about five minutes on the new machine, and the base top's pictures came out byte for byte equal to the earlier build's.

Sign-off
--------

The four record runs with ``--record`` (top_repair_record, revb_top_repair_record, eco_top_repair_record, grade_top_repair_record) ran at commit 44a5e4d on the rebuilt layouts, four side by side at 4 jobs each, and each ended SIGNOFF FAIL on the levels check alone: 'collector_bank: no run of its own has judged this GDS', since the banks' own runs had not been made on this machine. Every other check passed. Their figures (not merged into the sign-off table, since the runs failed): setup +161.1, +142.3, +142.3 and +22.4 ps; hold +15.2, +6.9, +7.1 and +10.6 ps; power 29.7, 30.2, 30.1 and 39.0 mW; synthesized cells 29,969, 30,021 (second revision) and 30,031 (grade), for base, second revision, after the change and grade. The banks' runs and then the tops' runs are still to be made.

Own checks
----------

``make own-checks-routed own-checks-revb own-checks-revb-eco own-checks-grade`` and ``make compare-revisions`` on the first build of the repaired tops (own_checks_repair) passed every check. That build's metal-only change predates the spare repeaters of commit d0baead, so the column after the change is from the layout without them. The same checks on the rebuilt layouts (own_checks_repair_2) then passed every check: 81 PASS lines, no failure.

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Second revision
     - After the change
     - 1 GHz grade
   * - Flat setup, worst mode, slow corner
     - +108.7 ps
     - +38.4 ps
     - +37.6 ps
     - +3.7 ps
   * - Flat hold, worst mode, fast corner
     - +15.5 ps
     - +1.4 ps (shift)
     - +1.3 ps (shift)
     - +9.4 ps
   * - Skew across the levels, slow and fast
     - 18.4, 9.1 ps
     - 22.1, 11.8 ps
     - 22.0, 11.7 ps
     - 16.3, 12.4 ps
   * - SLVT share, top
     - 0.1%
     - 0.4%
     - 0.4%
     - 4.9%
   * - Spares, top: largest distance to a whole group
     - 41.6 um
     - 41.9 um
     -
     - 41.5 um

Scan shift through every chain, the four-state reset check, channels (11.958 um) and the bank entries' spare matching passed on each revision, and ``make compare-revisions`` found the top pins, outlines, partitions and SRAM placement equal between the base and both second-revision layouts and between the changed second revision and the grade.
The capture-mode hold report has 135 ``clk`` endpoints fed from ``hclk`` below zero with both clocks pulsed together (133 before, the two new ones the core's synchronizer of ``core_rst_n_taken``), and none with the domains pulsed apart, as the capture procedure requires.

The grade's flat setup of +3.7 ps is on ``pass_out[535]`` against its 0.68 ns output budget, counted from a bank register's clock as the flat check's reference, and the same port path had +22.4 ps on the grade's earlier layout.
The grade's top is timed at sign-off from its own reference. 
The second revision's flat scan hold is the known path from ``rst_n`` through the reset bypass into ``u_directory.upd_ready`` (+1.8 ps on release 1.1's layout).

Not run
-------

- The banks were not signed off again: their RTL, constraints and layouts did not change.
- The release command, CI and ``make handoff`` were not run in this work apart from what is said in the README.
