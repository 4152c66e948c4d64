Second review of the plan: tests, RTL change and the top laid out again
=====================================================================

The second review of the plan gave four cases (design review DR-13 to DR-16).
Each got a test on the RTL as frozen at 29a8211, and the two that failed were fixed in the top's RTL (commit dd4d42b).
The bank's RTL and layout did not change.

Tests on the RTL of 29a8211
---------------------------

The bench of commit 4e42de2 had the new checks as runs of their own, in Verilator, seed 1::

   reset:   BENCH FAIL cycle 618: a control output changed 0.125 ns after the rising edge of clk: dir_ready 0 upd_ready 0 credits 00 cmp_valid 0
   release: BENCH FAIL cycle 561: a control output changed 0.188 ns after the rising edge of clk: dir_ready 0 upd_ready 0 credits 00 cmp_valid 0
   release (+max_fail=30, the edge assertion's lines left out):
            BENCH FAIL cycle 590: port 0 granted 4 credits before its sender left reset at edge 19 after rst_n rose
            BENCH FAIL cycle 590: port 1 granted 4 credits before its sender left reset at edge 19 after rst_n rose
            BENCH FAIL cycle 20991: release 0 (senders at edges 19 and 19, link at 3): not drained (160 live, 1073 events pending, 0 data flits due)
   gap:     gap: 1.000 flits per cycle after the buffer drained
            BENCH PASS

- DR-14: ``dir_ready`` fell with ``rst_n``, between clock edges, through the gate on the reset synchronizer's output.
- DR-13: the block granted its four response credits at the first edges after its own release, so a sender that starts counting at edge 19 never got them, and the port hung.
- DR-16: the flit rate after a credit gap was already one a cycle, because a flit is written to the buffer only while no credit is held.
- DR-15 belongs to the second revision, which is not built; its rule is in the specification and its cases in the verification page's test plan.

The RTL change
--------------

Commit dd4d42b adds ``core_reset`` to the top: ``rst_n`` is still caught by a flop pair with an asynchronous clear, whose fall is synchronized again by two flops; the ports stop at that edge and the core reset acts one edge later.
``dir_ready``, ``upd_ready``, both response credits and ``cmp_valid`` come straight from registers.
Response credits start 16 cycles after the core reset ends.

With the bench's timing set to the new interface rules, all twelve runs pass in Verilator (seed 1 of each; the reset run takes 25,742 cycles with the release sequence, the nocredit run 7,890 with the gap sequence, gap rate 1.000).
A copy of the RTL with a wait of 8 cycles in place of 16 fails the release sequence: ``a response credit 15 edges after rst_n rose, before the wait of 17 cycles after the core reset``.

The sign-off command's design, bench, coverage and mutant checks ran on both levels (``--only lock,design,bench,coverage,mutants``).
Bench, coverage and mutants passed; design failed with ``bench/runs: 14 runs (at most 12)``, so the two new runs became sequences of the reset and nocredit runs (commit bd4e580).
The surviving mutants are the ones listed on the verification page: ``u_core_reset_fabric.meta`` stuck at 1 or never reset, the reset term of a field clock gate in bank 1, and the bank's ``cmp_tid`` while ``cmp_valid`` is low.

The top laid out again
----------------------

The top's flow ran from synthesis to GDS on the RTL of dd4d42b, with the flow of a89e79b and the bank's routed views unchanged (its stages reproduced their databases byte for byte when rerun).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Slow setup
     - Fast hold
   * - synthesis
     - 29,842 (11,454 registers)
     - estimate met with 5 ps to spare
     -
   * - clock tree
     - 49,686
     - +108.3 ps
     - -11.2 ps
   * - global route
     - 52,533
     - +106.4 ps
     - -4.2 ps
   * - detailed route
     - 52,533
     - +146.0 ps
     - -9.0 ps
   * - ECO (1,150 nets routed again)
     - 53,109
     - +146.5 ps
     - +13.8 ps

Global routing left 436 places over the reserved capacity.
The gate counted two of them as possibly short of real tracks: edges with a reserved capacity of 1 and two wires, at the west edge of the second flit-buffer SRAM (184.1, 23.4 um) and of bank 2 (233.1, 125.4 um), each with hold buffers for the macro's pins beside it.
The reserve is rounded to whole tracks, so such an edge may have two real tracks, and the router said that every edge had free tracks.
The gate now routes the nets again with no reserve in that case; the first attempt read the first route's markers back (the router writes them again when the second route leaves none) and counted 409 places, so the markers are now cleared first.
With no reserve the nets routed without overflow, and ``make route-cases`` shows the gate stopping on a spine with its layers blocked (20,000 places short).
Detailed routing took ten iterations from 5,094 violations to none.

.. image:: zorilla_rsp_routed.png

The own checks first read the extraction taken before the ECO (``11_eco_routed.spef``), which lacks the nets of the ECO's hold buffers; the ECO stage now always writes ``11_eco.spef`` and the checks read it (commit 7f9c4b2).
