Sign-off of the top
===================

The top was rebuilt from its routed database through the ECO stage with the scan enable repair (commit a6a9065), on the RTL of commit 29a8211, and then run through the sign-off command.
The bank inside it is the signed-off bank of the bank's routing record.
Because a whole run of the top takes well over an hour on this machine, almost all of it in DRC, the run ``build/signoff/top_signoff2`` left DRC out, and DRC ran on its own in ``build/signoff/top_drc``.
SRAM figures rest on a typical-only view and are estimates.

Scan enable slew
----------------

The first top run (``build/signoff/top_signoff``, stopped in its DRC windows) found four pins over the slew limit::

   FAIL  electrical   16 of 19 items passed
         fail slew/func/SS: 4 pins over; worst rebuffer669/A 0.3218 ns (at most 0.32), u_pass.pass_out[146]$_DFF_P_/SE 0.3217 ns (at most 0.32)

All four are on the scan enable tree, which the repair passes over while ``scan_en`` is held by case analysis.
The ECO stage now lifts that case before it repairs and keeps 2% of each limit in hand.
On the rebuilt top it found one violation and resized one cell, and the electrical check then passed, so its pending row was removed.

Results
-------

Lines of the sign-off output of ``top_signoff2``::

   PASS  placement, size, structure, design, grid, bench, macros, crossings, coverage, equiv, rtl
   PASS  parasitics, slack (63 of 63), corners (14 of 14), gatesim (24 of 24), lvs (7 of 7)
   PASS  power, mutants, routing, ir (2 of 2)
   FAIL  electrical   19 of 20 items passed
         fail pending/slew/*/SS: nothing fails under the pending row zorilla_rsp:electrical:slew/*/SS: remove the row

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Typical corner
     - Fast corner
   * - Setup slack, func
     - +138.8 ps
     - +268.7 ps
     - +328.0 ps
   * - Hold slack, every mode
     - +37.5 ps
     - +23.6 ps
     - +13.6 ps
   * - Static IR drop (limit 1.5%)
     - VDD 1.05%, VSS 1.16%
     -
     -

The run ended as follows::

   PASS  exceptions   3 of 3 items passed
   PASS  clocks       24 of 24 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          33 of 33 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF FAIL zorilla_rsp (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, faults; not run: drc

Its figures include a clock slew of 36.2 ps at the typical corner, a clock skew of 15.4 ps, a port-register skew of 7.8 ps, 96.7 mW in the workload run and 117,358 cells over all levels.

Not run or not finished
-----------------------

DRC then ran alone (``build/signoff/top_drc``, 26 minutes on twelve cores) and passed::

   PASS  drc          3 of 3 items passed
         note: the deck ran on 161 of the die's 805 windows; --seed draws others
         note: 80651 markers lie in 14 rules that stock blocks break too, and are not judged

``record`` fails because ``runs/signoff.csv`` holds no row for the top yet, which only a run with ``--record`` writes.
The timing audits alone took 45 minutes on one core each, so that run was not repeated.
The top has not yet had one whole sign-off run, so it is not signed off.

Whole run on the RTL of the second review
-----------------------------------------

After the second review changed the top's reset and credit start (commit dd4d42b, runs/second_review.rst), the top was laid out again with the flow of commit 7f9c4b2 and the bank's routed views unchanged.
The bank's whole run (``build/signoff/collector_bank``, ``bank_signoff2``) came first, because the top's check of levels reads it.
Its first attempt failed ``gatesim`` on every run at cycle 2: the netlists start with random flop values, and the bench took power-up as a fall of ``rst_n`` long past, while the flops that resynchronize the core reset's fall were still unknown.
The bench now counts from power-up and the interface page says when the outputs settle at power-up; the bank's second attempt passed whole in 11 minutes on 14 cores.

The top's whole run (``build/signoff/zorilla_rsp``, ``top_signoff3``) with ``--record`` then passed, in 40 minutes on 12 cores, with signoff/pending empty::

   PASS  crossings    9 of 9 items passed, 250 s
   PASS  slack        63 of 63 items passed, 597 s
   PASS  gatesim      24 of 24 items passed, 608 s
   PASS  ir           2 of 2 items passed, 1219 s
   PASS  mutants      2 of 2 items passed, 1810 s
   PASS  drc          3 of 3 items passed, 2183 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS zorilla_rsp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +154.3 ps at the slow corner, hold +12.7 ps at the fast corner, IR drop 1.05% on VDD and 1.16% on VSS, clock slew 33.7 ps at the typical corner, skew 14.2 ps, port-register skew 7.9 ps, 97.2 mW in the workload run, coverage 100% of lines and 99.5% of branches, 96.7% of mutants and 90% of control mutants caught, 53,109 placed cells and 117,734 over all levels.
The DRC, like every sign-off DRC here, is judged on the windows that the command draws.

From a clean checkout
---------------------

``make signoff`` ran on a fresh clone of commit 2b0d268 with an empty build folder and passed in 4,520 s on cores 0 to 7: the flow built both levels to GDS, whose databases are equal byte for byte to those of ``bank_signoff2`` and ``top_signoff3``; the bank's run and the top's run each ended in SIGNOFF PASS (the top's ``record`` 18 of 18 against runs/signoff.csv, its DRC 3,098 s of the whole); and every own check passed with the figures of doc/checks.rst.
