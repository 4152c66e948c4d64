Closure of the base revision
============================

The base revision was closed for hand-off on the RTL of commit 3815d4c.
Its only RTL change since the freeze at dd4d42b moves the kit cells of the test-mode reset bypass into a wrapper in ``rtl/lib``, and both levels were signed off again on it.

Wrapper and top layout
----------------------

``core_reset`` and ``reset_synchronizer`` now share ``rtl/lib/reset_bypass.sv``, so no RTL outside ``rtl/lib`` names a kit cell.
The top's synthesized netlist of the new RTL was proved equal to that of dd4d42b with ``tools/netlist_equivalence.sh`` (26,252 compare points, none open), and a copy with the inputs of one bypass cell swapped failed the proof (590 points differ).
The two netlists differ only in the names of the seven bypass cells, but the names change the placement's order, so the top was laid out again from synthesis.
The bank's netlist did not change and its layout was rebuilt byte for byte.

.. list-table:: The top laid out again
   :header-rows: 1

   * - Run
     - RTL
     - Cells
     - Setup, slow
     - Hold, fast
   * - top_route2, before
     - dd4d42b
     - 53,109
     - +146.5 ps
     - +13.8 ps
   * - top_route3, after the ECO stage
     - 3815d4c
     - 52,605
     - +130.8 ps
     - +13.9 ps

The own skew check across the levels failed on this layout: 33.0 ps from the mean at the slow corner against 30 ps (22.0 ps on the layout before the wrapper move).
It stayed open in the pending list through two attempts, each of which passed one revision's top and failed the other's (the second revision's run record, Bank clock pins).
The third found the cause, bank views written with no wire delay, and closed it on both tops: 15.8 ps on the base top laid out again on the corrected views (commit 7a0786b), signed off as top_signoff5 (setup +152.8 ps, hold +14.0 ps).
Every other own check passes on the final databases: flat timing (setup +123.7 ps, hold +13.1 ps), scan shift through all 48 chains, the four-state reset check, SLVT 0.3% and 0.9%, channels 11.958 um, utilization 50.8%, and the comparison with the second revision.

Sign-off
--------

Both levels passed whole runs with ``--record``, the bank first (bank_signoff3, 16 minutes on seven cores) and then the top (top_signoff4, 57 minutes on seven cores beside other runs).
Both runs include the outline goals that joined the limits at this stage::

   collector_bank  goals  die_area_um2: 10449 (at most 10450)
   zorilla_rsp     goals  die_area_um2: 77170 (at most 77170)
   SIGNOFF PASS collector_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS zorilla_rsp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - collector_bank (bank_signoff3)
     - zorilla_rsp (top_signoff4)
   * - Setup slack, slow corner
     - +139.9 ps
     - +137.0 ps
   * - Hold slack, fast corner
     - +12.7 ps
     - +13.6 ps
   * - Static IR drop, VDD and VSS
     - 0.15% and 0.14%
     - 1.05% and 1.16%
   * - Clock slew, skew, port-register skew
     - 39.6 ps, 14.8 ps, 6.5 ps
     - 38.0 ps, 18.0 ps, 7.6 ps
   * - Coverage, lines and branches
     - 100%, 98.1%
     - 100%, 99.5%
   * - Mutants caught, general and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - Power in the workload run
     - 16.7 mW
     - 96.3 mW
   * - Placed cells, over all levels
     - 28,019
     - 52,605, and 117,734 over all levels

Each mutant run left one survivor, both of them listed on the verification page (Mutant survivors) as changing nothing that the ports of ``zorilla_rsp`` can show: the bank's ``cmp_tid`` loaded while ``cmp_valid`` is low, and at the top the reset term of the field clock gate of bank 1, entry 44.
The five worst paths of each mode and the count loop's slack are in the worst-paths record.

DRC with a second draw of windows
---------------------------------

The sign-off command runs the DRC deck on a sample of windows.
It was run again on the final databases with ``--seed 2``, each in a run of its own (bank_drc_seed2, top_drc_seed2).
Both draws found no violation and the same classes of stock-block markers, so no new class of error appeared.

.. list-table::
   :header-rows: 1

   * - Run
     - Windows
     - Stock markers
     - Rules
   * - bank_signoff3 (default draw)
     - 36 of 121
     - 13,636
     - 9: V4.M5.AUX.2, M1.S.2, LIG.S.4-5, V2.M3.AUX.2, M4.S.5, V0.S.1, M4.S.3, M4.S.4, LIG.LISD.S.7
   * - bank_drc_seed2
     - 36 of 121
     - 13,130
     - the same 9
   * - top_signoff4 (default draw)
     - 161 of 805
     - 81,797
     - 10
   * - top_drc_seed2
     - 161 of 805
     - 83,182
     - 13: V5.M6.AUX.2, V4.M5.AUX.2, M1.S.2, V2.M3.AUX.2, LIG.S.4-5, M4.S.5, M5.S.5, M4.S.3, M4.S.4, V0.S.1, V1.S.4, LIG.LISD.S.7, LIG.SDT.S.8

The sign-off command judges every one of these rules as one that stock blocks break too, so the three rules that only the second draw met at the top (each with four or fewer markers) are of the same stock kinds and need no fix.

Other items
-----------

- The README shows the whole routed top (``make build/zorilla_rsp/whole.png``); the spine and bank pictures stay in ``runs/``.
- The make files take their core sets from the machine (``core_set`` in the tools' make include) and keep every thread count fixed, so results repeat on a smaller machine, only slower.
- Every comment of the constraints now matches the design, and each reset exception was listed against the netlist: each matches only its intended clear pins (constraints page).
- STATUS bit 0 now falls at a fixed ``hclk`` edge after ``rst_n`` rises, which the reset run checks on every read, and the mutant of the ``hclk`` copy of the core reset is caught.
- The reset run drives four ``rst_n`` pulses shorter than a ``clk`` period in mid-traffic, each followed by accesses at the first edge allowed, and passes in Verilator and the simulator.
