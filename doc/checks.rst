Project checks
==============

Zorilla-RSP is checked in two ways.
The sign-off command judges each level on its own, and the project's own checks in ``scripts/`` cover what it leaves out: a scan shift through every chain, a four-state reset simulation, timing of the top flat with its four bank copies, and the targets of the specification that the command does not measure.
Every check prints one ``PASS`` or ``FAIL`` line with its figure and the run time, and exits with failure on a miss.
A check that cannot run fails as well: a missing database, netlist or clock tree, a crash or an unread result is never a pass.

Running
-------

The checks are driven by ``scripts/checks.mk``.
It runs alone (``make -f scripts/checks.mk own-checks``) or included after the flow's make file.
Alone it has no rules for the databases, so that a check never starts the flow, and a database that is missing fails the check.
The checks run on three threads (``CHECK_LAYOUT`` and ``CHECK_SIMULATE`` in the tools' make include), pinned to cores 8 to 10 where the machine has them, and write only under ``build/checks/``.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
   * - ``own-scan``
     - scan shift through every chain of both levels
   * - ``own-reset``
     - four-state reset of both levels, on the RTL and the synthesized netlists
   * - ``own-timing``
     - flat timing of the top with its four bank copies, every mode at both corners
   * - ``own-utilization``, ``own-channels``, ``own-slvt``, ``own-skew``
     - the targets that sign-off does not measure, all four run by ``own-targets``
   * - ``compare-revisions``
     - top pins, outlines, partitions and SRAM placement of the two revisions
   * - ``own-checks``
     - all of the above; every check runs, and the target fails after them if any failed
   * - ``own-check-cases``
     - each check on its bad input from ``tests/cases``, which must fail
   * - ``compare-cases`` (in the top Makefile)
     - the revision comparison and the pin-order check on their bad inputs, which must fail
   * - ``check-handoff-sdc`` (in the top Makefile)
     - each hand-off SDC read alone with the hand-off views, every mode at the slow and fast corner
   * - ``handoff-sdc-cases`` (in the top Makefile)
     - the hand-off SDC check on its bad inputs, which must fail
   * - ``capture-hold``
     - not a check: hold between ``clk`` and ``hclk`` registers in capture mode at the fast corner, with both clocks pulsed in one capture cycle and with one domain per cycle, for the record of the capture procedure (runs/capture_crossings.rst)

The databases and parasitics are make variables, so that the same checks run on the placed databases now and on the routed ones later.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``BANK_DB``, ``TOP_DB``
     - ``build/LEVEL/7_legal.odb``
     - the database of each level, after the scan chains are stitched
   * - ``BANK_SPEF``, ``TOP_SPEF``
     - empty
     - extracted parasitics; while empty, the parasitics are estimated from the placement
   * - ``BANK_SYNTH``, ``TOP_SYNTH``
     - ``build/LEVEL/1_synth.v``
     - the synthesized netlists for the reset check and the base netlist for utilization
   * - ``BANK_LIB``
     - ``build/collector_bank/collector_bank_slow.lib``
     - the bank's timing view, which the top needs to load its own database
   * - ``BASE_BANK_FINAL``, ``BASE_TOP_FINAL``
     - ``build/LEVEL/final.odb``
     - the final databases of the base revision, for the revision comparison
   * - ``REVB_BANK_FINAL``, ``REVB_TOP_FINAL``
     - ``build/revb/LEVEL/final.odb``
     - the final databases of the second revision

For a routed run, for example:

.. code-block:: sh

   make -f scripts/checks.mk own-checks \
       BANK_DB=build/collector_bank/final.odb TOP_DB=build/zorilla_rsp/final.odb \
       BANK_SPEF=build/collector_bank/final.spef TOP_SPEF=build/zorilla_rsp/final.spef

Outputs go to ``build/checks/LEVEL/`` under the name of the database, so that the checks of each stage are kept apart.

Scan shift
----------

Each level's netlist is written from its database, and each scan chain is traced in the database from ``scan_in`` to ``scan_out`` through scan flops (SI to QN), buffers and inverters (``scripts/scan_chains.tcl``).
The trace gives each chain's length, its inversion and its clock.
At the top, a chain that enters a bank copy takes the length and inversion that the bank's own trace gives for that chain.
Chains are not listed by hand anywhere.

The testbench ``scripts/scan_shift_tb.sv`` runs the netlist with the kit's cell models in four states, with ``scan_en`` and ``test_mode`` high and both clocks from one 10 ns clock, as in shift mode.
It shifts 64 random bits through every chain at once, starting from unknown flops.
A chain passes when its output is still unknown one cycle before its first bit can arrive and then delivers all 64 bits, inverted when the chain inverts.
The bank has 8 chains and the top 40 (bits 0 to 31 through the bank copies, 32 to 38 on ``clk``, 39 on ``hclk``).

The cell models are a run-time copy of the kit's models, made by ``scripts/cell_models.py`` for the R, L and SL thresholds.
Each register's output is delayed by 10 ps in that copy, because a zero-delay clock through a clock gate or a tree reaches some registers later than their neighbours' new data.

Four-state reset
----------------

``scripts/reset_tb.sv`` starts every register unknown, holds ``rst_n`` (and ``hresetn`` at the top) low for eight cycles and then releases it.
For 300 cycles of ``clk`` after the release, every control output must be known at every falling edge.
At the top these are ``dir_ready``, ``upd_ready``, ``rsp0_credit``, ``rsp1_credit``, ``cmp_valid``, ``hreadyout`` and ``hresp``, and the top also reads ID and LIVE over AHB-Lite, both of which must end.
At the bank they are ``dir_credit``, ``cmp_valid`` and the ``sts_*`` outputs.
Every other input is held at its idle value.
The check runs on the RTL and on the synthesized netlist of each level.

Flat timing
-----------

The top's netlist and the bank's netlist are linked into one design, and the bank's parasitics are read once for each copy (``read_spef -path``).
Each mode (func, shift, capture) is timed at the slow and the fast corner, one session for each, with the top's constraints of that mode.
With ``GRADE=_1ghz`` the flat timing and skew checks read the 1 GHz grade's constraints (``constraints/zorilla_rsp_1ghz_MODE.sdc``).
Clocks are propagated once both levels have a clock tree and are ideal until then.
The check fails on negative setup or hold slack, and prints WNS and TNS for both.
Each line says which parasitics were read and whether the clocks were ideal.
The paths behind each figure are in ``build/checks/zorilla_rsp/STAGE_flat_MODE_CORNER.rpt``.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
     - Source
     - Measure
   * - utilization of the bank
     - 51%, within 0.5 points
     - Floorplan, in the specification
     - standard-cell area of the base netlist over the core less the SRAMs, by ``scripts/utilization.tcl``
   * - channels
     - at most 12 um
     - Floorplan, in the specification
     - the gap between the two banks of each column, by query of the placed bank instances at the top
   * - SLVT share
     - at most 25% of cells
     - Targets, in the specification
     - at each level, by ``scripts/slvt_share.tcl``, with fill and decap cells left out
   * - clock skew at port registers
     - 30 ps from the mean
     - Clock tree, in the specification, and the sign-off limits for ASAP7 (5% of the period, at most 30 ps)
     - flat, at both corners
   * - spare cells
     - the plan's count of each cell, 1% to 2% of the level's cells, every row position within the plan's reach of a whole group (26 um in the bank, 45 um at the top), and a free AND-OR spare within that reach of every tracker entry
     - Spare cells, in the specification
     - by query of the spare groups, the rows and the entries' registers in the routed database, by ``scripts/check_spares.tcl``

For the skew, ``scripts/port_registers.tcl`` finds by query the bank's registers behind its ports and, for each bank copy, the top's registers that face it.
The clock arrival at every one of them is taken from flat timing with propagated clocks, and the registers of each boundary must lie within the bound of their mean.
The insertion delay of each group is printed as well.
A level has a clock tree once every register is clocked through a buffer and no net of its clock network drives more than 64 pins.
Until then the check fails with ``no clock tree``.

The spare check counts the cells whose names carry a group number and calls a group whole while it has every planned cell, each input is on a tie and no output is used.
Row positions are sampled every 1 um in the bank and every 2 um at the top, at each row's middle height, less macros and hard blockages.
The distance to a group is taken to the farthest corner of the box around its cells' centres, which can only overstate it.
Each tracker entry (one register of each entry, ``done`` in the base revision and ``early_ready`` in the second) is then matched to its own free AND-OR spare within the reach, nearest pairs first and then by augmenting paths, and the check fails if any entry is left over.
After the metal-only change the spares it took are no longer whole, so the check runs on the layouts before the change.

Revisions
---------

The second revision must keep the top's outline and pins, the partition outlines and places, and the placement of every SRAM, while the bank's own pins may move.
``scripts/revision_record.tcl`` writes a record of each final database in its own session, and ``scripts/compare_revisions.tcl`` compares the records of the two revisions level by level, in database units.

.. list-table::
   :header-rows: 1

   * - Level
     - Compared
   * - top
     - die and core outlines; every pin's name, direction, signal type and shapes with their layers, supply pins included; the order of the signal pins along each edge; each partition instance's master, its outline, location and orientation; each SRAM's master, location and orientation
   * - bank
     - die and core outlines; each SRAM's master, location and orientation

The order along an edge runs from west to east on the north and south edges and from south to north on the west and east edges (``scripts/pin_edges.tcl``).
The check prints how many items it compared at each level and one ``difference`` line for every item that is missing, added or changed, with both values in microns.
It fails on any difference, on a database that cannot be read, and on a base record that has nothing of a kind to compare.
``make own-checks-revb`` runs the other checks on the second revision's databases and its patched sources: scan shift, the four-state reset check, flat timing, channels, SLVT share, skew and spares.
The same comparison is made between the base revision and the second revision after the metal-only change of the early data enable (``build/revb_eco/``), whose other checks ``make own-checks-revb-eco`` runs on its databases and its twice-patched sources.
The second revision's starting utilization is measured with the same script and recorded, but it is not judged against the base revision's 51%, because its outline is the base revision's and its size follows from the logic it adds.
The 1 GHz grade's layout (``build/grade_1ghz/``) is compared with release 1.1's second revision as it ships, the layout that it must be able to replace, and ``compare-cases`` shows that comparison failing on a copy with a moved top pin and on one with a moved SRAM.
``make own-checks-grade`` runs scan shift, the four-state reset check, flat timing, channels, SLVT share, skew, spares and the capture-mode hold report on the grade's databases and its twice-patched sources, with the grade's constraints (``GRADE=_1ghz``).
The grade's utilization at every stage is written by ``make grade-record`` (runs/grade_1ghz.rst), not judged.

Hand-off constraints
--------------------

``scripts/check_handoff_sdc.tcl`` reads each hand-off SDC in a timing session of its own for each mode at the slow and at the fast corner.
The session holds only the level's hand-off netlist and SPEF, the kit's cell Liberty of that corner, the SRAM's Liberty and, at the top, the bank's hand-off Liberty of the same revision and corner.
Before the SDC is read, ``source`` is replaced by a command that fails on any file outside the SDC's own folder, so constraints that still need the sign-off command's procedures cannot load.
The SDC's text is also searched for ``source`` and for the names of those procedures.

The check fails on any warning or error while the SDC is read (a pin, port or cell not found, an unknown command), on a port delay without a reference pin or with one that the SDC does not name, on an SDC that applies no port delay, and on negative setup or hold slack.
It prints the worst setup and hold slack beside the sign-off run's figures of the same mode and corner (``build/signoff/NAME/report.json``), with the count of port delays and reference pins.
The constraints as applied (``write_sdc``) and the five worst setup and hold paths are kept in ``build/checks/handoff/REVISION/LEVEL/``.
``make handoff`` runs the check for every mode of each level it writes, and ``make check-handoff-sdc`` runs it again on what is there, for the revisions in ``REVISIONS``.
The kit holds two SIMPLE_RVT_FF files, the later with 56 of the cells again, so the check reads only the first file of each group, as sign-off does.

The slacks are not expected to equal sign-off's, because sign-off extracts its own parasitics with its own via resistances.
On the layouts of release 1.1 every check passed, with the figures below (check, then sign-off, in ps).
The capture mode gives the same figures as the shift mode.

.. list-table::
   :header-rows: 1

   * - Revision
     - Level
     - Mode
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``base``
     - bank
     - func
     - 108.7, 120.6
     - 47.5, 46.5
     - 284.6, 285.6
     - 15.5, 15.3
   * - ``base``
     - bank
     - shift
     - 5554.6, 5602.4
     - 47.5, 46.5
     - 5779.8, 5785.6
     - 15.5, 15.3
   * - ``base``
     - top
     - func
     - 154.9, 157.4
     - 38.3, 37.6
     - 315.8, 327.0
     - 15.2, 14.7
   * - ``base``
     - top
     - shift
     - 560.6, 573.2
     - 38.3, 37.6
     - 923.7, 929.1
     - 12.6, 11.6
   * - ``revb``
     - bank
     - func
     - 38.4, 55.4
     - 42.2, 35.9
     - 264.6, 266.3
     - 12.4, 11.1
   * - ``revb``
     - bank
     - shift
     - 5537.9, 5570.8
     - 42.2, 35.9
     - 5764.6, 5766.3
     - 12.4, 11.1
   * - ``revb``
     - top
     - func
     - 144.8, 143.1
     - 49.7, 49.3
     - 310.1, 317.8
     - 15.7, 15.4
   * - ``revb``
     - top
     - shift
     - 634.7, 650.3
     - 36.6, 34.5
     - 950.0, 956.5
     - 12.0, 11.1
   * - ``revb_eco``
     - bank
     - func
     - 37.6, 55.2
     - 40.2, 37.1
     - 263.2, 264.6
     - 12.3, 10.7
   * - ``revb_eco``
     - bank
     - shift
     - 5537.9, 5568.9
     - 40.2, 37.1
     - 5763.2, 5764.6
     - 12.3, 10.7
   * - ``revb_eco``
     - top
     - func
     - 144.8, 143.5
     - 35.6, 34.9
     - 310.1, 317.9
     - 14.5, 14.4
   * - ``revb_eco``
     - top
     - shift
     - 548.7, 559.2
     - 35.6, 34.9
     - 911.4, 915.9
     - 12.0, 11.2

Read by hand with the sign-off run's own SPEF in place of the hand-off SPEF, the functional mode came within 3.3 ps of sign-off in setup and 1.4 ps in hold at every level, corner and revision.
The bank's scan modes then still read 15 to 28 ps less setup slack at the slow corner.
Their worst path there is an output (``cmp_data``), whose required time the check's timer takes from the reference register's early clock arrival.

Bad inputs
----------

``own-check-cases`` runs each check on its bad input and passes only when the check fails with its own FAIL line.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Seen
   * - scan shift
     - the bank's netlist with the SI pin of its hundredth scan flop tied low (``scan_cut.py``)
     - chain 4 delivers 32 of 64 bits
   * - four-state reset
     - the bank's netlist with the data input of ``u_select.cmp_valid`` unknown (``x_flop.py``)
     - 2,684 unknown values on the control outputs
   * - flat timing
     - the functional constraints with ``clk`` at 1150 ps (``zorilla_rsp_tight_clock.sed``)
     - setup WNS -57.8 ps
   * - utilization
     - the base netlist with every tenth cell doubled (``grown_netlist.py``)
     - 56.0%
   * - channels
     - the top with ``u_bank0`` moved 3 um north (``wide_channel.tcl``)
     - 14.958 um
   * - SLVT share
     - the bank with every third logic cell swapped for its SLVT twin (``slvt_heavy.tcl``)
     - 33.4%
   * - clock skew
     - the placed databases, which have no clock tree
     - no clock tree
   * - clock skew
     - both placed levels with a plain clock tree that ignores the bank's own clock latency (``unbalanced_tree.tcl``)
     - 456.8 ps from the mean at the slow corner
   * - revisions
     - the top with ``cmp_valid`` moved 1 um east (``moved_pin.tcl``)
     - 2 differences: the pin's shape, and the south edge's order from position 664
   * - revisions
     - the bank with its first SRAM one row north (``moved_sram.tcl``)
     - 1 difference: ``u_data_store.u_sram0.u_macro`` at y 1.374 um for 1.104 um
   * - revisions
     - a database that does not exist
     - cannot read
   * - pin order of the top
     - the top with ``cmp_valid`` moved (``moved_pin.tcl``), against the committed file
     - differs from position 664 of the south edge
   * - spare cells
     - the routed bank with spare group 0 removed (``spare_group_removed.tcl``)
     - 23 whole groups of 24, each cell's count short by one group, and a row position 41.4 um from the nearest whole group
   * - hand-off SDC
     - the bank's functional constraints as committed, which source ``/opt/signoff/sdc.tcl``
     - the source refused as outside the hand-off folder, both lines that call the sign-off procedures named, and no port delay applied
   * - hand-off SDC
     - the base bank's functional hand-off SDC with its reference pin renamed ``u_tracker.missing_register/CLK`` (``collector_bank_missing_reference.sed``)
     - pin not found, and ``set_input_delay`` stopped on a reference pin that names nothing

The three revision cases and the pin order run under ``compare-cases``, which first compares the base databases with themselves and must pass.
The two hand-off SDC cases run under ``handoff-sdc-cases``, on the base revision's hand-off views, at the slow corner.

Results
-------

The figures below were measured by ``own-checks`` with the scripts of commit 59ce975, on the legalized placements of both levels (``7_legal.odb``, stage stamps ``90e83a2d363d`` for the bank and ``d4a675e269b9`` for the top) and their synthesized netlists.
Parasitics were estimated from the placement, and neither level had a clock tree, so every timing figure is taken with ideal clocks.
The SRAM has only a typical timing view, so timing paths through it are estimates.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
     - Run time
   * - scan shift, bank
     - pass
     - 8 chains of 805 and 806 flops
     - 2 s
   * - scan shift, top
     - pass
     - 40 chains, longest 1,627 flops
     - 3 s
   * - reset, RTL and netlist, both levels
     - pass
     - no unknown control output in 300 cycles
     - 1 s each
   * - flat timing, func slow
     - pass
     - setup 42.2 ps, hold 17.0 ps
     - 6 s
   * - flat timing, func fast
     - pass
     - setup 304.6 ps, hold 0.1 ps
     - 6 s
   * - flat timing, shift and capture slow
     - fail
     - setup -2973.0 ps (TNS -8518.9 ps), hold -7.7 ps
     - 6 s each
   * - flat timing, shift and capture fast
     - fail
     - setup -2857.2 ps, hold -7.3 ps
     - 6 s each
   * - utilization
     - pass
     - 50.8%
     - 1 s
   * - channels
     - pass
     - 11.958 um in both columns
     - 1 s
   * - SLVT share
     - pass
     - bank 0.2%, top 0.6%
     - 1 s
   * - clock skew
     - fail
     - no clock tree
     - 1 s

Every failing setup path in the scan modes starts at ``rst_n`` and ends at a reset synchronizer or handshake synchronizer on ``hclk`` (``u_core_reset_fabric``, ``u_core_state_sync``).
In those modes ``rst_n`` is an input on ``clk`` with the tester's 4000 ps budget, and the bound of 1250 ps between ``clk`` and ``hclk`` also covers it.
The hold misses in the scan modes are the removal checks of ``rst_n`` and ``hresetn`` at the reset synchronizers.
Neither comes from the flat view, since the same paths lie within the top alone.
A single pass of the check cases took 46 to 54 s, most of it in building the two plain clock trees.
No routed database or extracted parasitics existed yet, so the checks have not run on them, and the skew measure has so far run only on the plain clock trees of its bad input.

On the routed databases
-----------------------

``make -f scripts/checks.mk own-checks`` ran on the final databases of both levels of the second review's layout (the bank of commit 108e69a, the top of 7f9c4b2, RTL dd4d42b), with each level's extraction after its ECO stage (``11_eco.spef``); every check passed:

.. code-block:: text

   PASS scan shift collector_bank: 8 chains delivered 64 bits each, longest 806 flops
   PASS scan shift zorilla_rsp: 40 chains delivered 64 bits each, longest 1628 flops
   PASS reset zorilla_rsp RTL: 7 control outputs known in all 300 cycles after reset
   PASS reset zorilla_rsp netlist: 7 control outputs known in all 300 cycles after reset
   PASS flat timing func slow: setup WNS 115.2 ps TNS 0.0 ps, hold WNS 33.1 ps TNS 0.0 ps
   PASS flat timing func fast: setup WNS 304.1 ps TNS 0.0 ps, hold WNS 13.1 ps TNS 0.0 ps
   PASS flat timing shift fast: setup WNS 954.4 ps TNS 0.0 ps, hold WNS 13.1 ps TNS 0.0 ps
   PASS utilization collector_bank: 50.8% on the base netlist (3507.3 um2 over 6900.2 um2)
   PASS channels: widest 11.958 um, at most 12.0 um
   PASS SLVT share zorilla_rsp: 912 of 53109 cells, 1.7%, at most 25%
   PASS clock skew slow: 22.0 ps from the mean at most, bound 30.0 ps

The bank's reset checks, its SLVT share (0.3%), the capture mode and the fast corner of the skew (20.3 ps) passed too.
Before commit 7f9c4b2 the sign-off target gave these checks the extraction taken before the ECO, which lacks the nets of the top's hold buffers; the figures above are from the corrected one.

On the tops laid out again on bank views timed with their extracted wires (flow of commit 7a0786b), ``own-checks`` and ``own-checks-revb`` passed on both revisions; the skew across the levels read 15.8 ps (slow) and 7.4 ps (fast) on the base top and 20.3 ps and 12.1 ps on the second revision's, where the base top had read 33.0 ps on views without wire delay (runs/second_revision.rst, Bank clock pins).
