Implementation flow
===================

The flow takes each level from RTL to a routed database and its GDS, one Tcl script per stage, each saving a database under ``build/LEVEL/``.
It is driven by ``flow/flow.mk``, which the top Makefile includes, and calls its tools through ``tools/tools.mk`` (see the tools page in ``tools/``).
A stage's stamp holds a hash of the content of its inputs, so make redoes a stage when an input changes and not when a file is only newer.

Stages
------

.. list-table::
   :header-rows: 1

   * - Database
     - Script
     - Work
   * - ``1_synth.v``
     - ``tools/synth.tcl``
     - synthesis at the slow corner with registers kept by name and polarity
   * - ``2_floorplan.odb``
     - ``flow/floorplan_bank.tcl``, ``flow/floorplan_top.tcl``
     - outline, macros, rows and taps, keep-outs, pins
   * - ``3_grid.odb``
     - ``flow/grid_bank.tcl``, ``flow/grid_top.tcl``
     - supply grid and its connectivity check
   * - ``4_scan.odb``
     - ``flow/scan_swap.tcl``
     - every DFFHQN made an SDFH of the same drive and threshold, with its SE pin on ``scan_en``
   * - ``5_place.odb``
     - ``flow/place.tcl``
     - timing-driven global placement, then the spare groups (``flow/spares.tcl``)
   * - ``6_stitch.odb``
     - ``flow/scan_stitch.tcl``
     - scan chains stitched by location
   * - ``7_legal.odb``
     - ``flow/legalize.tcl``
     - port buffers, electrical repair, detailed placement and the flow's checks; the spares are then held (FIRM) where they stand

   * - ``8_cts.odb``
     - ``flow/clock_tree.tcl``
     - clock tree, port budgets against it, setup and hold repair at the slow and fast corners
   * - ``9_global_route.odb``
     - ``flow/global_route.tcl``
     - global route, repair on the routed estimates and the overflow check
   * - ``10_route.odb``
     - ``flow/detailed_route.tcl``
     - filler and decap cells, detailed route
   * - ``11_eco.odb``
     - ``flow/eco.tcl``
     - repair on extracted wires, with the changed nets routed again, unless hold already meets the placement stage's margin
   * - ``final.odb``, ``final.def``
     - ``flow/final.tcl``
     - supply, placement and macro checks of the routed level
   * - ``final.gds``
     - ``flow/merge_gds.py``
     - the DEF streamed by KLayout with the drawings of the cells and of the bank

``flow/report.tcl`` times the legal placement at the slow corner with the functional constraints.
The stages from the clock tree on read both corners (``flow/corners.tcl``) and print their figures at each corner in their logs (``flow/figures.tcl``).
``flow/abstract.tcl`` writes the bank's LEF abstract and its Liberty view at each corner, which the top places and times.
``flow/picture.tcl`` draws a level's cells and macros at a quarter micron to a pixel, the top across its spine alone, and ``flow/palette.py`` stores the picture with an indexed palette.
The settings of each level stand by stage in ``flow/collector_bank.tcl`` and ``flow/zorilla_rsp.tcl``.

The flow stops on a constraint that matches nothing, an unconstrained endpoint after stitching, a macro that is outside the core, off the manufacturing grid, unfixed or overlapping another, and a supply pin that is not on a supply net or a grid that is cut apart.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``synth-bank``, ``synth-top``
     - the synthesized netlist of a level
   * - ``units``
     - ``build/LEVEL/units.csv``, the cell count by unit of each level
   * - ``place-bank``, ``place-top``
     - the legal placement, its DEF and ``timing.rpt``
   * - ``route-bank``, ``route-top``
     - the routed level, ``final.odb`` and ``final.def``
   * - ``gds-bank``, ``gds-top``
     - ``final.gds`` of a level
   * - ``signoff``
     - both levels rebuilt to GDS and signed off, the bank first, then the targets listed in ``SIGNOFF_OWN``
   * - ``signoff-bank``, ``signoff-top``
     - the sign-off command on one level, with its report in ``build/signoff/LEVEL``
   * - ``check-floorplan-bank``, ``check-floorplan-top``
     - the floorplan and scan targets held on the placed level
   * - ``flow-cases``
     - each of the flow's checks and the floorplan check run on its bad input from ``tests/cases``, which must fail
   * - ``build/LEVEL/equivalence.txt``
     - the placed netlist proved equal to the RTL, with ``scan_en`` held low
   * - ``early``
     - early sign-off of the placed bank and of the synthesized top
   * - ``ci-flow``
     - all that CI runs for the layout: the bank through placement, its checks, its proof and early sign-off of both levels

The top's targets need the views of the routed bank, which ``place-top`` builds first.
Early sign-off of the top reads views of the placed bank instead (``build/collector_bank/placed``), so that CI does not route the bank.
``SIGNOFF_OWN`` is empty in the flow and takes the targets of the project's own sign-off scripts (scan shift, four-state reset, flat timing, utilization, channels, SLVT share and skew).
The project's make file sets it to the sign-off of the second revision, the metal change and the 1 GHz grade, and the own checks of all four.
``own-checks-routed`` runs the own checks on the base revision's routed databases and their extraction, named on the command line of its sub-make, and waits for all three revisions' layouts because the comparison reads them.
``own-checks-revb`` and ``own-checks-revb-eco`` wait for their revision's layouts and syntheses.
``signoff-grade`` and ``own-checks-grade`` do the same for the 1 GHz grade, whose top's frozen check reads release 1.1's second revision as it ships, so they wait for that layout too.
The own checks' make file alone has no rules for the layouts, so every target that calls it depends on what it reads, and ``make signoff`` builds every result from an empty build folder with or without ``-j``.
A speed grade's flow takes ``GRADE=_1ghz``, which reads ``constraints/LEVEL_1ghz_func.sdc`` for synthesis and layout, and the own timing checks read the grade's constraints with the same setting.
Both sign-off runs take eight jobs (``SIGNOFF_CORES`` and ``SIGNOFF_TOP_CORES``) on the flow's cores. The top's run reads the banks' cells too, about 160,000 in all, and took about 12 GB at twelve jobs, so a machine with less memory needs a lower ``SIGNOFF_TOP_CORES``.
With ``-j4`` the three revisions' top runs go side by side: at four jobs each they held about 26 GB together in the parallel release run from an empty folder (runs/empty_folder_release.rst), which leaves a machine of 47 GB little room for further sign-off runs beside them.
With the 1 GHz grade there are four top runs; a top run's memory grows with its jobs (the grade's top at eight jobs held 19 GB, 7.3 GB of it in the sign-off command's own process), so on a machine of 47 GB no other sign-off run should go beside the release command's four.

Spare cells
-----------

The spare groups of the specification (Spare cells) are created right after global placement, on the grid points that have free rows within half a pitch, and on the nearest free row of any row position that the grid leaves out of reach.
Free rows are the rows less the macros and the hard blockages, and a span narrower than 1 um is left out.
Each group is set down as a cluster of lines around its site, narrower in a narrow span, and legalization spreads it.
The scan stitch and its removal of unloaded ties and buffers pass over the spares, and after legalization the spares are held in place, because later placement passes had pulled single cells out of their groups, and the bank's largest distance to a whole group had grown from 23.9 um after legalization to 41.1 um in the routed database.
The number of groups is part of the plan, so a floorplan change that alters it stops the flow.

Metal-only changes
------------------

A change after the base layers (``eco/early_enable/``) is a script on the routed database that takes spare cells by name and kind, nearest first, wires them into the netlist and routes only the nets whose pins changed.
A register to change is found by its RTL name, and the gate that drives its data pin is checked to be of the expected kind before its nets are used.
Incremental global routing is opened before the edit, the touched nets lose their wires, and detailed routing then routes them, with every cell and filler left where it stands.
At the top, the database is read from the routed DEF with the changed bank's abstract, because the bank's new pin stops an in-place change of its master, and the banks keep their names and places.

Floorplan
---------

The bank's outline is found from the base netlist.
Its core is the standard-cell area over 51% plus the area of the two SRAMs, made square and rounded up to whole sites and rows, inside a margin of four rows.
The core must also hold both SRAMs stacked with ten rows between them, because the rails of those rows join the straps over the SRAMs to the rest of the grid.
Both SRAMs sit against the west edge of the core, one at each end, mirrored so that their pins face east.
A strip 8 um wide along each SRAM's pin edge is a soft blockage, so that global placement leaves it free for the hold buffers that the SRAM inputs will need, and no row lies within 1 um of an SRAM.
The write data of both SRAMs is one 256-bit bus, which runs along the strip from one SRAM's pins to the other's, so the strip also gives that bus its vertical tracks.
The rows between and beside the SRAMs, west of their pin edge, are hard blockages up to their taps, because a cell there could be wired only through the pin edge.
Every pin is on the east edge on M4, with the clock at its middle.

The top's height is two banks, the channel between them and a margin of 5 um at each end, and its width is 1.5 times that.
The banks are placed in two columns, with the north bank's row rounded down to the 48 nm pin pitch so that the channel stays within 12 um.
The two flit-buffer SRAMs sit at the south end of the spine, each 15 um from the bank beside it so that the bank's pins can escape, and face each other across the packer.
The north and south ports are on M5 over the spine, and the pass-through ports on M6 within 40 um of mid-height on the west and east edges.

Clock tree
----------

The tree is built at the slow corner on LVT buffers (``BUFx4``, ``BUFx8`` and ``BUFx12f``), with its wires priced on M5, whose resistance is a third of the platform's default clock estimate.
Its skew is bounded to 25 ps, under the 30 ps around the mean arrival within which sign-off holds the registers on port paths, and its slew at the registers to 50 ps at the slow corner, under sign-off's 60 ps at the typical corner.
The SRAM clock pins are taken off the clock net while the tree is built, because the tree builder would otherwise give them a tree of their own, which clocks them far from the flops around them.
Each SRAM then gets a buffer beside its clock pin, of the same cell as the nearest leaf buffer that only buffers separate from the clock port, and driven from the same net, so that it is clocked one level down like the flops.
Joined straight to a leaf net, an SRAM took its leaf's flops to 62 ps of clock slew at the typical corner.
The clock gates behind the root are balanced with the rest of the tree.
At the top, each bank's clock pin is a sink of the tree, which the tree builder balances with the insertion delay that the bank's Liberty view gives for the bank's own tree (its clock tree paths run from 180 to 209 ps at the slow corner for the base revision's bank, with its extracted wires).
The bank's port registers and the top's registers facing them are therefore clocked together, and the top's own tree reaches its flops about that much after the bank pins.
Views timed without the bank's wires gave about 165 ps, and the top built on them clocked the bank's port registers 33 to 44 ps after the registers facing them (runs/second_revision.rst).
Above the banks the top routes on M6 and M7 alone, because the bank's abstract covers M1 to M5 over its whole area.
``scan_en`` reaches its flops through the buffer tree that the legalization's repair builds on it.

Once the tree is built, ``::clock_tree_built`` is set and the constraints are read again, so that every port budget counts from the register nearest the mean arrival, as in sign-off.
Setup is then repaired with 20 ps to spare and hold with 15 ps at both corners.
The hold margin covers the 4 to 6 ps by which flat timing of the top reads a bank's inner paths worse than the bank alone, and the change from estimated to extracted wires.
Most hold buffers sit on the scan chains, since each chain runs from a flop's QN straight to the next SI, so the hold cells (``HB1xp67`` to ``HB4xp67``) are free for the repair from the clock tree on.

Routing
-------

Global routing keeps back a share of each layer's tracks for detailed routing (0.25, and 0.2 on M2 and 0.15 on M4 in the bank, whose SRAM pins and horizontal wiring take most of M4).
The flow stops after global routing when a place in the congestion report may be short of real tracks, counted back through the largest adjustment, and the nets, routed again in the same session with no tracks kept back, still overflow.
The second route settles the places that the count cannot: the reserve is rounded to whole tracks, so an edge with a reserved capacity of one may have one real track or two, and the top's placement of commit bd4e580 left two such edges with two wires each, both at the west edges of macros, which routed within the real tracks.
Its congestion markers are cleared first, since the router otherwise writes the first route's markers again when the second leaves none.
``make route-cases`` runs the check on the top's database with most of the spine's routing layers blocked, where it must stop the flow (it found 20,000 places short of real tracks when written); it is outside CI, which does not route.
Places that exceed only the adjusted capacity are reported and left to the detailed router.
Filler and decap cells of each threshold fill the rows before detailed routing, so that the router sees them.
The flow stops when the detailed route leaves a violation.

The route and ECO stages time the level on its extraction, which is written to SPEF and read back at each corner, because the timer sees an extraction only from a SPEF file.
The ECO stage repairs what misses at either corner on the extracted wires with 5 ps to spare.
The nets of every new, resized or moved cell lose their wires and are routed again from the incremental global route.
A level whose routed timing is met passes through unchanged.

Views of the bank
-----------------

The top reads the bank's LEF abstract and one Liberty view for each corner, each written in a session of its own from the routed bank, with extracted wires and the clock propagated.
The extraction is written to SPEF and read back before the view is written, since the timer sees no wires until then; views written straight after the extraction, as before commit 7a0786b, had no wire delay in any arc.
They are written from the bank's functional constraints without the ``set_driving_cell`` lines, because the timing model would add the input driver to every arc.

Second revision
---------------

The second revision runs the same stages on a patched copy of the sources (``make revb-TARGET``, from ``eco/revb_layout.mk``), in ``build/revb``.
Only its floorplan stage differs: ``eco/revb/frozen_floorplan.tcl`` writes the base floorplan's outline, macro places, taps, blockages and pin shapes to a Tcl file, and ``eco/revb/floorplan.tcl`` builds the second revision's floorplan from it.
The tap command runs as in the base revision and is checked cell by cell against the frozen taps, the frozen pins are recreated from their exact shapes and locked, and a pin that the base revision lacks (the bank's ``cmp_split``) is placed on the edge of the frozen clock pin.
``eco/revb/frozen_start.tcl`` writes the frozen floorplan without its unplaced cells as the start of the sign-off command's frozen check.

1 GHz grade
-----------

The 1 GHz grade runs the same stages on the twice-patched sources (``make grade-TARGET``, from ``flow/grade.mk``), in ``build/grade_1ghz``, with the second revision's frozen floorplan stage, the grade's constraints (``GRADE=_1ghz``) and the grade's settings (``GRADE_SETTINGS=flow/grade_1ghz.tcl``, with ``flow/grade_1ghz.mk`` beside it).
Without those settings every stage runs as it does for the 800 MHz layouts, and the steps that they turn on stand in ``flow/grade_steps.tcl``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Grade setting
   * - ``1_synth.v``
     - synthesis maps to RVT and LVT alone
   * - ``7_legal.odb``
     - SLVT is left out of every repair but the threshold swaps; the response and pass-through ports of the top, and the chain inputs of the bank, get an LVT ``BUFx4`` port cell beside the pin, held in place, with the cell and the net to the pin left alone by later repairs
   * - ``8_cts.odb``, ``9_global_route.odb``, ``11_eco.odb``
     - setup repair swaps to LVT first, then to SLVT where LVT leaves a path short, and only then sizes and buffers without SLVT; hold repair pads no end that meets its margin
   * - ``11_eco.odb``
     - before the repairs, every delay cell between a functional input and its first registers is taken out, or swapped for a smaller one, where the hold slack behind it stays 3 ps above the routed margin of 12 ps, and the changed nets are routed and extracted again; a delay cell that the hold repair made of a port cell stays; a repair round that leaves a miss on the extracted wires is followed by another, up to three

The swaps come before sizing because a swap keeps the cell's footprint, and the bank fills most of its free area after repair.
The placement stage reads the level's own settings, so the timing-driven global placement may still swap cells to SLVT: in the grade's layout it swapped 3.1% of the bank's cells, which the later repairs brought to 1.8%. A build that barred SLVT there too met with more setup but left one bank entry 26.5 um from its free spare, beyond the spare plan's reach of 26 um, so it was not kept (runs/grade_1ghz.rst).
A delay cell is about 2.5 times slower at the slow corner than at the fast one, so each picosecond of hold delay that a port path does not need costs it more than twice as much setup.
The hold repair's default also pads ends that meet the margin, and on the first build that took 3,621 delay cells in the top's routed repair, most of them on the scan chains and on the response inputs, for 130 ends below the margin.
The grade's run record gives each build's figures by class (runs/grade_1ghz.rst).

Scan
----

After global placement the scan flops of each clock are cut into chains of equal length by location.
The flops are cut into bands across the edge that holds the scan pins (east for the bank, north for the top).
Each chain runs away from that edge through one half of its band and back through the other, so that it starts and ends by its pins.
The bank has eight chains on ``clk`` (``scan_in[7:0]``).
The top's own flops form seven chains on ``clk`` (bits 32 to 38) and one on ``hclk`` (bit 39), and bank *k*'s chains pass through the top at bits 8k to 8k+7.
The reset synchronizers' flops keep their asynchronous clear and are not on a chain; the two flops that synchronize the core reset's fall again, and the flop after them, are ordinary scan flops.
