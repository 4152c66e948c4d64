First placement of both levels
==============================

The first runs took the bank and the top from synthesis to a legal global placement with scan swapped in and stitched, and timed them at the slow corner with the functional constraints (5% derates, 38 ps setup uncertainty, ideal clocks, parasitics estimated from placement).
The top placed the four banks from the LEF abstract and slow Liberty view of the placed bank, so its figures are estimates.
The SRAMs have a typical-only view, derated by 10%, so every figure that crosses an SRAM is an estimate too.

.. image:: collector_bank_placement.png

.. image:: zorilla_rsp_placement.png

Faults found and fixed
----------------------

The bank's supply grid was cut in two.
The two SRAMs filled the west edge of the core almost from end to end, so the M5 straps over them had no rail to join::

   [WARNING PSM-9098] Cut off from the main part of net VDD: 1 part(s) with 0 cell and 2 block pins.
   [ERROR PSM-0069] Check connectivity failed on VDD.

The floorplan now keeps at least ten rows between the two SRAMs, whose rails join the straps over the SRAMs to the rest of the grid.
At the real bank size this row band is wider anyway, so the rule does not change the outline.

The strip at each SRAM's pin edge was first a partial blockage of 30% density, which put fixed tap cells under a blockage and failed the legality check (``DPL-0033``, 87 taps at the top).
It is now a soft blockage, which keeps global placement out of the strip and lets the later hold buffers in.

The top's first synthesis missed ``hclk`` by 894 ps on the path from ``hresetn`` to ``hreadyout``.
That path runs through the reset synchronizer's asynchronous clear, and the reset bound of one core period was stacked on the 2 ns output budget.
The bound now ends at the registers, and the path meets with 11 ps to spare in the next synthesis.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank, first
     - Bank, latest
     - Top, first
     - Top, latest
   * - Setup WNS
     - +34.7 ps
     - +18.3 ps
     - +89.8 ps
     - +42.2 ps
   * - Hold WNS
     - +17.5 ps
     - +17.1 ps
     - +17.3 ps
     - +17.0 ps
   * - Cells after placement
     - 23,432
     - 24,397
     - 43,144
     - 43,245
   * - Base utilization
     - 51%
     - 50.8%
     -
     -
   * - SLVT share
     - 2.4%
     - 0.1%
     - 0.4%
     - 0.6%

Both levels meet the placement target of -62 ps with margin.
The bank's worst path runs from an entry's valid flop (``u_tracker.g_entry[33].u_entry.valid``) through the oldest-ready selection to ``u_select.slot_header[28]`` in 22 cells.
The count loop itself has 259 ps of slack (``u_tracker.g_entry[29].u_entry.count[1]``), well above the 5% (62.5 ps) that the second revision needs, and the tag match into ``chain_wait`` has 45 ps.
The top's worst path was a scan chain's last flop in the pass-through on the east edge driving ``scan_out[36]`` on the north edge through four slew buffers, because the chains were cut into bands without regard to where their outputs leave::

   u_pass.pass_out[573]$_DFF_P_/QN   133.0  133.0
   load_slew15346/Y ... load_slew15349/Y   4 x 111 ps
   scan_out[36] (out)                654.7   data arrival time
                                      57.3   slack (MET)

Each chain now runs away from its pin edge through half of its band and back through the other half, so that it starts and ends by its pins.
The bank moved within its spread between placements (+18.3 ps on the same selection path).

The top's first figure after that change (+85.3 ps) was void.
Its global placement, legalization and report did not count the bank's views among their inputs, so they kept the views of the bank's previous placement.
The stamps of every stage now hold the bank's views, and the top's floorplan waits for them.
With views of the current bank the top reaches +42.2 ps, the same figure to the bit in a fresh clone of the repository, and its worst path is the pass-through output ``pass_out[298]``, a second-stage flop driving an inverter and three buffers to the east edge.

Not checked
-----------

No clock tree was built and nothing was routed, so there is no routing overflow, DRC count or extracted timing yet.
The fast corner and the scan modes were not timed by the flow.
The early sign-off run judged the constraints of both levels in every mode and the bank's taps, and passed.
