Routing the top
===============

These runs took ``zorilla_rsp`` from its legal placement to a routed database and GDS, on the RTL of commit 29a8211, with the four banks placed from the LEF abstract and the three Liberty views of the routed bank (``runs/bank_routing.rst``).
The top's clock tree balances each bank's clock pin with the insertion delay of the bank's own tree in its view, 135 to 186 ps at the slow corner.
It reaches the bank pins at 161 ps and the top's flops at up to 342 ps, and the hclk tree at 67 ps.
The SRAM figures rest on a typical-only view and are estimates.

.. image:: zorilla_rsp_routed.png

Buffers against switching neighbours
------------------------------------

The first global route grew the top from 48,454 cells to 70,919, and then overflowed::

   [INFO RSZ-9972] Found 20981 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 19064 buffers in 17937 nets.
   global route: 1274 places over the adjusted capacity, 7 short of real tracks

The layout tool's repair also cures nets that switching neighbours could disturb, which no limit of the project asks for and sign-off does not time.
Over the banks it buffered nearly every net.
That cure is now off in every stage that repairs (``tools/layout_hooks.tcl``).
Global routing then ended with 235 places one or two tracks over the adjusted capacity and none short of real tracks.

Clock pin
---------

The first detailed route left one marker on the clock pin at the north edge, which stood between M5 tracks::

   violation type: RightWayOnGridOnly
       srcs: net:clk
       bbox = (170.1150, 226.6930) - (170.1390, 226.8000) on Layer M5

The pin now sits on the nearest M5 track, as the bank's does on M4.

Extraction
----------

The routed figures of the first runs of both levels were read with no wires, because the timer sees an extraction only once it is read back from a SPEF file.
The route and ECO stages now write the extraction to SPEF and read it at both corners.
With it the top's route missed hold at the fast corner by 3.7 ps, and the ECO stage took that to +14.1 ps with 266 cells.

Sign-off
--------

The whole sign-off run of the top (``build/signoff/top_signoff``, on four cores) had not ended when this record was written, 75 minutes in, with the DRC windows about half done.
The checks that had ended gave these lines::

   FAIL  structure    5 of 6 items passed
         fail unread_input: 29 unread inputs not listed under [[allow]] what = "unread_input": htrans[0], hwdata[10], ...
   FAIL  electrical   16 of 19 items passed
         fail slew/func/SS: 4 pins over; worst rebuffer669/A 0.3218 ns (at most 0.32), u_pass.pass_out[146]$_DFF_P_/SE 0.3217 ns (at most 0.32)
   PASS  slack        63 of 63 items passed
   PASS  ir           2 of 2 items passed      (1.05% on VDD, at most 1.5)
   PASS  lvs, routing, equiv, rtl, crossings, bench, gatesim, coverage, power, grid, macros, placement, corners, parasitics

The unread inputs are the AHB-Lite bits that the interface specification leaves unused (``hwdata[31:4]`` and ``htrans[0]``).
They are now listed under ``[[allow]]`` with that reason, and ``structure`` passed alone on the same netlist (``build/signoff/top_structure``).
The four slew misses lie on the scan enable tree, which the repair passes over while ``scan_en`` is held by case analysis.
The ECO stage now lifts that case and keeps 2% of each slew limit in hand, but the top has not been rebuilt with it, so the miss stands in the pending list.
Hold at the fast corner read +13.6 ps in the run's report.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - With the cures
     - Latest
   * - Cells at global route
     - 70,919
     - 51,290
   * - Places over the adjusted capacity, short of real tracks
     - 1,274, 7
     - 235, 0
   * - Detailed route violations
     - not routed
     - 0
   * - Setup WNS, slow corner
     - -20.7 ps at global route
     - +116.4 ps after the ECO stage
   * - Hold WNS, fast corner
     - +14.8 ps at global route
     - +14.1 ps after the ECO stage, +13.6 ps in sign-off
   * - Cell area (no fill or taps)
     - 9,078 um2
     - 7,547 um2

Not checked
-----------

The top's drc, clocks, sdc, constrained, exceptions, mutants, levels and record checks had not reported when this was written.
Flat timing across the boundary, with the banks' own paths, is left to the project's own scripts.
