Routing the bank
================

These runs took the bank from its legal placement through the clock tree, global and detailed route, the ECO stage and the GDS, on the RTL of commit 7dd487a with ``N_ENTRIES`` at 48.
Each stage repairs the slow and the fast corner together, and the figures below are the stage logs' own, except where a sign-off run is named.
The SRAMs have a typical view only, derated by 10%, so every figure on a path through them is an estimate.

.. image:: collector_bank_routed.png

Cells between the SRAMs
-----------------------

The first global route overflowed on M2 and M4 along the SRAMs' pin edge, in a column at x = 33 um from y = 48 to 54 um and at the top of the upper SRAM::

   violation type: Horizontal congestion
       comment: capacity:29 usage:36 congestion:7
       bbox = (33.0600, 101.4600) - (33.6300, 102.3300)

The rows between the two SRAMs had taken 566 cells, 183 of them hold buffers, and every one of them could be wired only through the mouth of that row band, between the SRAMs' pins.
The rows west of the pin edge are now hard blockages up to their taps, so that they carry only the rails that join the SRAM straps to the grid.
A single blockage over the whole band first failed legalization (``DPL-0033``), because it covered the fixed taps.

The shared write bus
--------------------

With the band empty, 195 places exceeded the adjusted capacity in the 4 um strip along the pin edge and at its east side.
Both SRAMs take the same 256-bit write data, so every bit runs along the strip from one SRAM's pin to the other's, beside the 512 read-data escapes.
The strip is now 8 um wide.
The congestion then spread over the west half of the core, with M4 69% used, 14 points above any other layer.
M4 carries the SRAM pins and most of the horizontal wiring, so global routing now keeps back 15% of its tracks and 20% of M2's instead of 25%.
That left 17 to 43 places one or two tracks over the adjusted capacity and none short of real tracks (``GRT-9010``: all have free tracks), which the flow lets through to the detailed router.

Hold cells
----------

The first clock tree stage inserted 3,927 hold buffers, and a count by load showed 1,996 of them ending at an SI pin and 2,267 more in chains behind those.
Every scan chain runs from a flop's QN straight to the next flop's SI, so at the fast corner with 15 ps of margin most chain links miss hold.
The hold cells ``HB1xp67`` to ``HB4xp67`` are now free from the clock tree on, which took the cell area at global route from 4,712 to 4,515 um2.

Clock pin and SRAM clocks
-------------------------

A trial detailed route left one marker, on the clock pin at the east edge::

   violation type: RightWayOnGridOnly
       srcs: net:clk
       bbox = (102.0180, 51.1530) - (102.1140, 51.1770) on Layer M4

The pin sat at half the die height, off the M4 track grid, where the router can't draw the clock root's wider wire.
It is now on the nearest M4 track.

The first whole sign-off run (``build/signoff/bank_first_route``) failed ``clocks`` on slew::

   FAIL  clocks       12 of 15 items passed
   slew/func/TT: 61.659 ps (at most 60), u_tracker.g_entry[29].u_entry.count[5]$_SDFF_PP0_/CLK; 34 of 6445 pins over

All 34 pins were on the leaf net to which the upper SRAM's clock pin had been joined, a BUFx8 leaf that then drove 35 flops and the SRAM over 17 by 29 um.
Each SRAM now gets a clock buffer of its own beside its clock pin, driven from the same net as the nearest leaf buffer, so that it sits one level down like the flops.

Extraction
----------

The stage figures after detailed routing were at first read with no wires, because the timer sees an extraction only once it is read back from a SPEF file, and the ECO stage then rerouted 2,705 nets for nothing.
The route and ECO stages now read the extraction back at both corners.
The routed bank then met both corners by itself (+133.7 ps of setup at the slow corner and +13.1 ps of hold at the fast one), so the ECO stage passed it through unchanged.

Sign-off
--------

The whole sign-off run ``build/signoff/bank_signoff`` passed, and wrote its figures to ``runs/signoff.csv``::

   SIGNOFF PASS collector_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   setup/func/SS   0.139854 ns
   hold/func/FF    0.012663 ns
   slew/func/TT    39.573 ps (at most 60), u_tracker.g_entry[47].u_entry.successor[4]$_DFFE_PP_/CLK
   port_skew/func/SS/clk  0.0065223 ns (at most 0.0625); 0 of 948 port registers over
   ir drop/VDD     0.14643 % (at most 1.5), 1.02 mV at clkbuf_leaf_35_clk (53.028, 81.81)
   drc             0 violations, 13636 markers of the kinds that stock blocks show

Results
-------

The first route's slack is that of its sign-off run ``build/signoff/bank_first_route``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - Signed off
   * - Global route, places over the adjusted capacity (none short of real tracks)
     - 17
     - 43
   * - Detailed route violations
     - 0
     - 0
   * - Setup WNS, slow corner
     - +137.4 ps
     - +139.9 ps
   * - Hold WNS, fast corner
     - +1.2 ps
     - +12.7 ps
   * - Clock slew at the typical corner
     - 61.7 ps, 34 pins over 60
     - 39.6 ps
   * - Cell area (no fill or taps)
     - 4,493 um2
     - 4,470 um2
   * - Placed cells, utilization with taps and macros
     -
     - 28,019, 76.1%
   * - Power on the workload, static drop
     -
     - 16.7 mW, 0.15%

Not checked
-----------

The bank's own sign-off leaves out flat timing with the top, which the project's own scripts cover.
The SRAMs have no drawing, so drc and lvs take them as black boxes by their LEF pins.
