Second revision: early data completion as an ECO
=================================================

The second revision is the base revision's RTL (3815d4c) with ``eco/revb/rtl.patch``, laid out by the base flow's stages in ``build/revb`` with one stage of its own: the floorplan (``eco/revb/floorplan.tcl``) takes the outline, SRAM and bank places, taps, blockages and pins from the frozen base floorplan and checks each against it.

The path was first run on the base sources themselves (``make BUILD=build/revb REVB_SOURCES=.``): both levels' final DEF came out byte for byte equal to the base revision's, and the sign-off command's frozen check passed on the outline, pins, pin order and placement.
The first top floorplan with the patched sources stopped on ``pin pass_in[0] moved from its frozen place``: the pin command rounds a half database unit at the west edge, so frozen pins are now recreated from their exact shapes and locked, and only the bank's new ``cmp_split`` is placed by the pin placer.

Size and placement
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base revision
     - Second revision
     - Source
   * - Bank cells, synthesized
     - 21,986
     - 25,814 (+17.4%)
     - flow synthesis
   * - Bank registers
     - 6,445
     - 7,599
     - flow synthesis
   * - Bank starting utilization
     - 50.8%
     - 60.1%
     - ``scripts/check_utilization.tcl`` on ``7_legal.odb`` and the base netlist of each
   * - Count loop slack at placement (estimated wires, ideal clocks, slow corner)
     - 81.0 ps
     - 130.2 ps
     - ``scripts/count_loop.tcl`` on ``7_legal.odb``
   * - Top cells, synthesized
     - 29,836
     - 29,862
     - flow synthesis

The requirements expect about 8% more logic and about 55%.
The cell count grows more because each of the 48 entries gains 24 flops (the read-only mask, the second count, the early-data ready bit and the data-sent flag), and flops are about 2.4 times the average cell's area, so the starting utilization is 60.1% (design review DR-24).
``N_ENTRIES`` stays at 48 and the outline at the base revision's.
The bank placed, routed and met timing in that outline: global route left 99 places over the adjusted capacity and none short of real tracks, and detailed route left no violation.

Layout
------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells after the ECO stage
     - Setup, slow
     - Hold, fast
   * - ``collector_bank``
     - 33,577
     - +120.3 ps
     - +14.1 ps (the ECO stage took it from +2.8 ps)
   * - ``zorilla_rsp``
     - 49,424
     - +105.8 ps
     - +13.8 ps

Sign-off
--------

The bank's first whole run (revb_bank_signoff1) passed every check but the goals, which asked for a figure named ``early_data_latency_cycles``; the bench's figures are recorded with a ``bench_`` prefix, so the goal now names ``bench_early_data_latency_cycles``.
The next runs passed whole, with ``--record``::

   SIGNOFF PASS collector_bank_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zorilla_rsp_revb: 30 passed; not applicable: antenna, rebuilt, faults, record
   frozen  outline 0 changes, placement 0 changes                          (bank)
   frozen  outline 0 changes, pins 0 changes, pin_order 0 changes, placement 0 changes   (top)
   goals   bench_early_data_latency_cycles 10 (at most 12)

The bank's mutant run left two survivors in single entries (entry 18's second count, entry 19's data-sent term), because no run needed a split completion from every entry.
The full run now fills every entry of every bank with a transaction that must split, and the sign-off command's design, bench and mutant checks on the bank then caught all 30 general mutants and 19 of 20 control mutants (the survivor is the base revision's ``cmp_tid`` mutant).
The whole runs above used the testbench before that sequence.

Own checks on the second revision's databases all pass: scan shift through all 48 chains, the four-state reset check on RTL and netlists, flat timing (setup +51.1 ps, hold +13.8 ps), skew across the levels 27.1 ps (slow) and 21.6 ps (fast), SLVT 1.0% and 0.2%, channels 11.958 um.
``make compare-revisions`` passes: top pins with shapes, layers and order, die and core outlines at both levels, partition places and every SRAM's place are those of the base revision.

Bank clock pins
---------------

The base top, laid out again after the wrapper move, failed the own skew check across the levels (33.0 ps against 30 ps at the slow corner).
In both revisions the top's registers that face a bank are clocked 33 to 44 ps before the bank's port registers (means per bank copy, base top: 322 to 329 ps against 360 to 367 ps).
The tree builder drives each bank's clock pin from a branch near its root, about 135 ps ahead of its registers, which is the bank view's shortest clock tree path, while the bank's port registers sit near its longest (164.5 ps in the view, 166.4 ps measured on the routed bank with the view's constraints).
The second revision's top happens to pass (27.1 ps), and the base top does not.

.. list-table:: Attempts, own skew check at the slow corner
   :header-rows: 1

   * - Attempt
     - Base top
     - Second revision's top
   * - as signed off
     - 33.0 ps
     - 27.1 ps
   * - ECO stage hangs each bank pin on the net above its leaf buffer
     - 27.5 ps
     - 38.8 ps (the net above reaches the west banks late)
   * - bank views whose shortest clock tree path is the port registers' mean latency
     - 29.1 ps
     - 31.4 ps (the offset of 33 to 38 ps is unchanged, so the tree builder does not balance the bank pins by the view)

Both changes were reverted, and both revisions were rebuilt to the databases signed off above.

The cause lay in the bank's views.
``flow/abstract.tcl`` extracted the routed bank but wrote the views without reading the extraction back, and the timer sees an extraction only from a SPEF file, so every arc of the views was timed with no wires.
Timed on its extracted wires (the bank's ``11_eco.spef``), the base bank's port registers are clocked 210.4 ps after its clock pin on average (201.4 to 216.3 ps, ideal transition at the pin), against 166.4 ps without wires; the views' longest clock tree path was 164.5 ps.
Flat timing of the signed-off base top read 219.4 ps from the pin to the port registers, which the bank alone gives at a transition of 35 ps or so at its pin.
The top's tree builder had therefore balanced the bank pins some 45 ps short.

From commit 7a0786b the views are written after the extraction is read back; their clock tree paths now run from 179.6 to 208.7 ps (base bank, slow corner, smallest transition).
The bank layouts did not change (their stages stopped at an equal database); both tops were laid out again on the new views, and the tree builder then clocked both sides of each boundary together:

.. list-table:: Own skew check across the levels, final databases with the extraction after the ECO stage
   :header-rows: 1

   * - Top
     - Slow corner
     - Fast corner
     - Means per bank copy, slow corner
   * - base revision
     - 15.8 ps
     - 7.4 ps
     - 361.9 to 363.8 ps
   * - second revision
     - 20.3 ps
     - 12.1 ps
     - 397.4 to 402.5 ps

Each mean covers a bank copy's port registers and the top's registers that face it.
The bank pins are driven about as early as before (135 to 143 ps); the tree builder instead clocks the top's registers later, those facing a bank at 367 to 368 ps in the base top (324 to 329 ps before) and 402 to 407 ps in the second revision's (351 to 354 ps before), now 9 to 13 ps after the bank's port registers rather than 30 to 44 ps before them.
A flow step that moved each bank clock pin, after the tree, to the clock net whose timed arrival best matched the facing registers less the port registers' latency was tried on the old views first and dropped: hanging a pin on a trunk net delayed the trunk's other sinks by 25 to 40 ps, and with the corrected views the tree builder's own choice was already within 10 ps of its target.
The pending item is closed.

Release runs and a clean checkout
---------------------------------

Both banks passed whole runs with ``--release``, which hold every figure to ``runs/signoff.csv`` and allow nothing open::

   SIGNOFF PASS collector_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults        (bank_release)
   SIGNOFF PASS collector_bank_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults          (revb_bank_release)

The second revision's run used its final testbench; its mutant run caught 30 of 30 and 19 of 20, the survivor being the ``cmp_tid`` mutant that no port shows.

``make -k signoff`` ran on a clean clone of commit e1a7fab with an empty home (fresh_signoff2).
Both base levels were rebuilt with final DEF files byte for byte equal to those signed off here (the GDS files differ only in their headers), and both passed whole runs whose figures all lay within the record (17 of 17 and 18 of 18).
The second revision's levels were rebuilt the same way (final DEF equal) and passed whole runs within the record (18 of 18 and 19 of 19)::

   SIGNOFF PASS collector_bank_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS zorilla_rsp_revb: 31 passed; not applicable: antenna, rebuilt, faults
   FAIL clock skew slow: 33.0 ps from the mean at most, bound 30.0 ps      (base top, the open item)
   PASS revisions: top pins, outlines, partitions and SRAM placement identical
   rc=2 seconds=6879

Every other own check passed on both revisions, so the run's only failure is the base top's skew across the levels.
``make handoff REVISIONS=base`` then wrote the base revision's hand-off views in that clone, and ``make handoff REVISIONS=revb`` the second revision's in the working build.

Release 1.0
-----------

``make -k signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit cad8611 with an empty home, on 15 cores (fresh_release).
It rebuilt both revisions at both levels to GDS, with final DEF files byte for byte equal to those signed off in the working build, and ran the sign-off command with the release bars on all four configurations, each holding every recorded figure to ``runs/signoff.csv`` and allowing nothing open::

   SIGNOFF PASS collector_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults       (record 17 of 17)
   SIGNOFF PASS zorilla_rsp: 30 passed; not applicable: frozen, antenna, rebuilt, faults                  (record 18 of 18)
   SIGNOFF PASS collector_bank_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults          (record 18 of 18, frozen 2 of 2)
   SIGNOFF PASS zorilla_rsp_revb: 31 passed; not applicable: antenna, rebuilt, faults                     (record 19 of 19, frozen 4 of 4)
   PASS clock skew slow: 15.8 ps from the mean at most, bound 30.0 ps      (base top)
   PASS clock skew slow: 20.3 ps from the mean at most, bound 30.0 ps      (second revision's top)
   PASS revisions: top pins, outlines, partitions and SRAM placement identical
   rc=0 seconds=4958

Every own check passed on both revisions (scan shift, the four-state reset check on RTL and netlists, flat timing in every mode at both corners, utilization, channels, SLVT share and skew across the levels).
The mutant runs of these release runs caught 30 of 30 general mutants at every configuration, and 19 of 20 (banks) and 20 of 20 (tops) control mutants.
