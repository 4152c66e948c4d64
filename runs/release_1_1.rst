Release 1.1: spare cells and the early data enable as a metal-only change
=========================================================================

Both revisions were laid out again at both levels with spare cells, and the second revision's routed layouts then took CONTROL bit 4 (early data enable) as a metal-only change built from those spares (``build/revb_eco``).
The base revision's RTL and the second revision's patch did not change.

Spare cells
-----------

The first bank run placed 40 groups on a 16 um grid, 2.6% of the placed cells, and the tracker entries found a free AND-OR spare within reach for only 39 of 48.
With five AND-OR cells a group on an 18 um grid (24 groups), every entry was matched within 26 um at placement.
The first top run with a narrow-span rule missing found sites for 1,825 groups, because rows too narrow for a group (the 4 um strips beside the banks) kept asking for sites that could not cover them; with groups narrowed to such spans, and a 34 um grid, the top holds 54 groups.

Two faults showed in the first sign-off runs and the own check:

- The sign-off equivalence check stopped on ``Cannot add cell spare_0_tie0 because a signal with the same name was already created``: the tie nets had their cells' names. They are now ``spare_N_tiedI``.
- On the routed bank the check found a row position 41.1 um from a whole group and 41 of 48 entries matched, against 23.9 um and 48 at placement, because later placement passes had pulled single spares out of their groups. The spares are now held (FIRM) once legalized.

.. list-table:: Spares in the routed layouts (own spare check)
   :header-rows: 1

   * - Level
     - Groups
     - Share of cells
     - Largest distance to a whole group
     - Entries matched (farthest)
   * - base bank
     - 24 of 24
     - 1.53%
     - 23.9 um (26 allowed)
     - 48 of 48 (25.9 um), on ``done``
   * - second revision's bank
     - 24 of 24
     - 1.31%
     - 24.1 um
     - 48 of 48 (25.5 um), on ``early_ready``
   * - base top
     - 54 of 54
     - 1.70%
     - 41.5 um (45 allowed)
     -
   * - second revision's top
     - 54 of 54
     - 1.68%
     - 41.5 um
     -

With one group removed from the routed bank the check fails on every count and on a row position 41.4 um from the nearest whole group.

Routed hold and limits
----------------------

The second revision's top had met hold with +4.5 ps at sign-off against +14.0 ps on the base top, with the same constraints and margins.
The worst hold paths of both tops were read side by side: the second revision's ran from ``rsp0_data[142]`` and ``rsp1_data[216]`` to the top's own ingress registers, with the same clock offset as on the base top (about 30 ps after the mean arrival in both), and the paths into the banks' ``rsp_data`` pins had 88 to 95 ps.
The difference came from the routed repair stage, which was skipped whenever routed hold was not negative: the base top's routed hold was -9.5 ps, so its repair ran and lifted every endpoint to about 14 ps, while the second revision's was +6.6 ps and the stage wrote ``eco: routed timing is met, nothing to mend``.
The stage now repairs unless hold already meets the placement margin (15 ps), and mends hold to 12 ps, since at the old 5 ps the second revision's top still ended at 7.6 ps in the flow's view.

With the repair running, the second revision's bank failed sign-off's slew check: ``hold10659/Y 0.3427 ns (at most 0.32)`` on a hold buffer 46 um from its flop.
A second electrical repair after the hold repair did not see it, because within the repair's session the repair's own estimates stood in for the rerouted net (the flow's own timer on the saved extraction read 381.6 ps).
The stage's result is now read again in a session of its own, which buffers every net over a limit beside its driver and routes the changed nets; on the second revision's bank it buffered ``net10552``, and the others had none.

.. list-table:: Fast-corner hold in the flow's view after the routed repair
   :header-rows: 1

   * - Level
     - Margin 5 ps, skipped at or above 0
     - Margin 12 ps, skipped at or above 15 ps
   * - base bank
     - 14.4 ps
     - 15.5 ps
   * - base top
     - 14.6 ps
     - 15.2 ps
   * - second revision's bank
     - 5.1 ps
     - 12.7 ps
   * - second revision's top
     - 7.6 ps
     - 15.7 ps

The repair added 789 cells to the base bank, 2,348 to the base top, 617 to the second revision's bank and 2,488 to its top.

Metal-only change
-----------------

``eco/early_enable/bank.tcl`` and ``top.tcl`` wire spares into the second revision's routed databases and route the touched nets only.

.. list-table::
   :header-rows: 1

   * - Level
     - Spares taken
     - Nets routed by the script
     - Route violations
   * - bank
     - 57: three buffers on the new pin, the port register, an inverter, four fan-out buffers and 48 AND-OR cells (farthest 23.5 um from its entry)
     - 134
     - 0
   * - top
     - 18: port buffer, two registers, two inverters, two AND-OR with select, two NAND2, two NOR2 and an AND-OR for the read-back, five buffers to the banks
     - 43
     - 0

The first bank change hung the port register on the hold bit's leaf of the tree, 42 ps after the mean arrival from which the input's hold counts, and missed hold by 35.9 ps; two more spare buffers on the pin's net gave +24.0 ps.
The top's gates are found from the registers' names: the write data's capture enable from bit 0's AO32, the reset and write enable of CONTROL from hold bit 0's AO33, and the read strobe from read data bit 4's AO32, each checked for its kind and its inputs' sources before use.
The top is read from the routed DEF with the changed bank's abstract, so the banks keep their names and places (design review E-4).

Sign-off with the record
------------------------

Each configuration passed a whole run with ``--record`` on the layouts of commit 2a77be6 (the base levels in this checkout, the second revision's and the change's in clones of it sharing the build folder, whose rows were then merged into runs/signoff.csv):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Run
     - Setup, slow
     - Hold, fast
     - Frozen figures
   * - ``collector_bank``
     - spares_bank_record
     - +120.6 ps
     - +15.3 ps
     -
   * - ``zorilla_rsp``
     - spares_top_record
     - +157.4 ps
     - +11.6 ps
     -
   * - ``collector_bank_revb``
     - spares_revb_bank_record
     - +55.4 ps
     - +11.1 ps
     - against the base floorplan: 0 moved, 0 removed, 0 resized
   * - ``zorilla_rsp_revb``
     - spares_revb_top_record
     - +143.1 ps
     - +11.1 ps
     - against the base floorplan: 0 moved, 0 removed, 0 resized
   * - ``collector_bank_revb_eco``
     - eco_bank_record
     - +55.2 ps
     - +10.7 ps
     - against the second revision before the change: 0 cells added, moved, removed or resized; 796 nets rerouted
   * - ``zorilla_rsp_revb_eco``
     - eco_top_record
     - +143.5 ps
     - +11.2 ps
     - against the second revision before the change: 0 cells added, moved, removed or resized; 45 nets rerouted

The frozen check's count of rerouted nets is larger than the script's count of touched nets (796 against 134 in the bank, 45 against 43 at the top), because the router also moved neighbouring wires to fit the new ones.
The change's equivalence checks against the synthesis of the twice-patched sources passed at both levels, with the spare registers paired to ``u_ahb.access_write_data[4]``, ``u_core_registers.cfg_early`` and ``u_ports.early_enable`` without a rename.
In the second revision's bank the worst setup path is a completion-select path (``data_sent`` to ``chain_wait``, +55.2 ps), and the count loop's worst endpoint moved from +133.9 ps before the change to +61.8 ps after it, now at ``early_ready`` behind its AND-OR spare, which lies outside the count's own feedback (``scripts/worst_paths.py --loop``).

The three new registers (``u_ahb.access_write_data[4]`` and ``u_core_registers.cfg_early`` at the top, ``u_ports.early_enable`` in each bank) are not on the scan chains.
Scan can neither set nor observe them, so the stuck-at faults on their pins and on the spare cells between them and scanned registers are lost to scan test: counted from those cells' pins, about 130 in each bank (most on the AND-OR cells' enable inputs) and 80 at the top, against roughly 280,000 in a bank of 35,000 cells, so under 0.1% of coverage. This is a count of pins, not a fault simulation.

Release run
-----------

A clean clone of commit 2a77be6 with an empty home built every layout (``make gds-top revb-eco-gds-top revb-eco-synth revb-frozen``, 12 minutes), and all six final DEF files and both syntheses of the patched sources came out byte for byte equal to the working build's.
The clone was then brought forward to c86154b, which added only these records and documents, and ``make -k -j4 signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=5 SIGNOFF_TOP_CORES=5`` ran the three revisions side by side (fresh_release_1_1)::

    SIGNOFF PASS collector_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS collector_bank_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS collector_bank_revb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS zorilla_rsp_revb_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS zorilla_rsp_revb: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS zorilla_rsp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check of the three revisions passed with the figures above, as did both comparisons with the base revision; make exited 0 after 101 minutes on 15 cores.

That run showed the sign-off of all six configurations and every own check on layouts that were already built, since the layouts in that folder came from the earlier sequential command.
It did not show that the parallel command builds from an empty folder, and it does not.
Run that way in a clean clone of commit 7b40343, the bank's ``views.sdc`` was written before its folder existed, and the own checks' sub-makes started at once and stopped on databases that they have no rule to build, so only the base bank was built and signed off and make exited 2 after 27 minutes.
A sequential ``make -k signoff SIGNOFF_FLAGS=--release`` in the same clone then built the rest and passed all six configurations and every own check with the figures above.
Both faults were in make's dependencies. Commit fa54d12 fixes them, and the README names the run that shows the parallel command building from an empty folder.
