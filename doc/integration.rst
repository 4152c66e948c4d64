Integration notes
=================

Zorilla-RSP is delivered to chip integration as a hardened block, one for each home agent.
Its behaviour at the ports is given on the interface page, and its plan on the specification page.
This page lists what the integrator must provide around the block and what the block expects of its neighbours.

Hand-off views
--------------

Both revisions and the 1 GHz grade are handed off as the views that ``make handoff`` writes from each one's final, signed-off databases, one folder for each revision and level: ``build/handoff/REVISION/LEVEL/``, with ``base``, ``revb``, ``revb_eco`` or ``grade_1ghz`` as the revision.
The target builds no database, so it stops at a level whose final database or GDS is missing, and ``make handoff REVISIONS=base`` writes the base revision alone.
The grade's views come from ``build/grade_1ghz/`` and its own sign-off configurations.
The bank is written first, because the top's timing views are made with the bank's of the same revision.
The timing and drop reports are copied from the level's sign-off run (``build/signoff/NAME``), so the sign-off command must have run on that revision and level first.
Nothing under ``build/handoff`` is committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - the streamed layout of ``final.gds``, with the drawings of the cells and, at the top, of the four banks
   * - ``LEVEL.lef``
     - abstract for placement, with every layer in use blocked over the die
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model at the SS, TT and FF corners, each written in a session that loads only that corner, from the functional constraints without the input drivers, on the level's extracted wires (read back from SPEF; views written before commit 7a0786b had no wire delay in any arc and must not be used)
   * - ``LEVEL.v``
     - netlist of the routed level, without supply connections; the top's instantiates ``collector_bank``, whose netlist is in the bank's folder
   * - ``LEVEL.spef``
     - parasitics extracted from the routed level with the platform's rules; ASAP7 has one set of rules, so this file serves the slow, typical and fast corners alike
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_capture.sdc``
     - the constraints of each mode, as the level's sign-off configuration lists them, with the clock reference of the port budgets written out as a register clock pin of the level (see Port budget references below); each file is read alone, with no other file sourced
   * - ``LEVEL_pins.csv``
     - every signal pin by edge, in order along the edge, with its direction, layer, centre and size in microns
   * - ``timing_MODE_CORNER_setup.rpt``, ``timing_MODE_CORNER_hold.rpt``
     - the sign-off run's five worst setup and hold paths of one mode at the slow or fast corner, with the clock paths expanded
   * - ``ir_VDD.rpt``, ``ir_VSS.rpt``
     - the sign-off run's static drop of each rail, at the power of the testbench's workload

Port budget references
~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the level's registers.
In the hand-off SDCs each budget names the clock pin of one register as its reference (``-reference_pin``), the register whose clock arrives nearest that mean, so the files need no procedure or file of the sign-off command.
``make handoff`` picks the register on the level's final database with its hand-off SPEF, after reading the mode's constraints as sign-off reads them, with the clock tree built and the clocks propagated.
The slow and fast corners are loaded together, as in the flow's repair stages, and the register written is the one whose larger distance from the two corners' means is least, because one SDC serves both corners.
A comparison with the committed constraints shows only the removed ``source`` line, the reference lines (``outside`` in the bank, ``core`` and ``fabric`` at the top) and the comments above them.

Sign-off times one corner in each session, so it takes the register nearest that corner's own mean.
Loaded alone, the slow and the fast corner pick different registers at every level and revision.
The comment above each reference gives the written register's distance from the mean at both corners and the register that each corner picks alone.
On the layouts of release 1.1 the registers below were written, the same in all three modes, and the clock of each arrives within 0.14 ps of the mean at both corners.

.. list-table::
   :header-rows: 1

   * - Revision
     - Level
     - Clock
     - Register written (CLK pin)
     - Off the mean at slow, fast
     - Slow alone
     - Fast alone
   * - ``base``
     - bank
     - ``clk``
     - ``u_tracker.g_entry[31].u_entry.tag[43]$_DFF_P_``
     - 0.134 ps, 0.065 ps
     - ``u_tracker.g_entry[19].u_entry.tag[14]$_DFF_P_``
     - ``u_data_store.pending_low$_SDFF_PP0_``
   * - ``base``
     - top
     - ``clk``
     - ``u_packer.g_input[0].u_input.second[290]$_DFF_P_``
     - 0.009 ps, 0.006 ps
     - ``u_response0.g_entry[0].stored[71]$_DFF_P_``
     - ``u_packer.g_input[0].u_input.second[143]$_DFF_P_``
   * - ``base``
     - top
     - ``hclk``
     - ``u_ahb.u_acknowledge_sync.meta$_SDFF_PP0_``
     - 0.005 ps, 0.000 ps
     - ``u_core_reset_fabric.settled$_DFF_PN0_``
     - the register written
   * - ``revb``
     - bank
     - ``clk``
     - ``u_tracker.g_entry[21].u_entry.count[2]$_SDFF_PP0_``
     - 0.005 ps, 0.009 ps
     - ``u_tracker.g_entry[45].u_entry.other_count[2]$_SDFF_PP0_``
     - ``u_data_store.line_high[2]$_DFF_P_``
   * - ``revb``
     - top
     - ``clk``
     - ``u_response0.g_entry[2].stored[50]$_DFF_P_``
     - 0.020 ps, 0.012 ps
     - ``u_packer.g_input[0].u_input.second[197]$_DFF_P_``
     - ``u_packer.g_input[2].u_input.head[144]$_DFF_P_``
   * - ``revb``
     - top
     - ``hclk``
     - ``u_ahb.hrdata[16]$_SDFFE_PP0P_``
     - 0.026 ps, 0.002 ps
     - ``u_ahb.hrdata[15]$_SDFFE_PP0P_``
     - the register written
   * - ``revb_eco``
     - bank
     - ``clk``
     - ``u_tracker.response_hit_q[36]$_SDFF_PP0_``
     - 0.031 ps, 0.002 ps
     - ``u_select.u_arbiter.after_last[46]$_SDFFE_PP0P_``
     - ``u_tracker.g_entry[44].u_entry.tag[2]$_DFF_P_``
   * - ``revb_eco``
     - top
     - ``clk``
     - ``u_response0.g_entry[2].stored[50]$_DFF_P_``
     - 0.016 ps, 0.013 ps
     - ``u_response1.g_entry[0].stored[135]$_DFF_P_``
     - ``u_packer.g_input[0].u_input.head[537]$_DFF_P_``
   * - ``revb_eco``
     - top
     - ``hclk``
     - ``u_ahb.access_index[1]$_DFFE_PP_``
     - 0.065 ps, 0.067 ps
     - the register written
     - ``u_ahb.access_write_data[2]$_DFFE_PP_``

Every SDC is then read alone with the hand-off netlist, SPEF and Liberty at the slow and fast corners (``make check-handoff-sdc``, on the project checks page).
The worst slacks found there differ from the sign-off run's, mostly because sign-off extracts its own parasitics with its own via resistances, and the checks page gives both.

Chip integration places the block from ``zorilla_rsp.lef``, times it with ``zorilla_rsp_*.lib`` and the mode's SDC, and streams ``zorilla_rsp.gds``, which already holds the banks.
The bank's folder is for looking into the partition: its own timing, drop and pin order.
The top's views of the two revisions can be exchanged without a change to the chip's floorplan, because the two revisions keep the top's outline and pins (``make compare-revisions``, on the project checks page).

Timing paths through an SRAM rest on the kit's typical-only SRAM model, so their figures are estimates, and so do the drop figures, which take each SRAM at its budget (see Power).

The pin order of the frozen top is committed as ``views/zorilla_rsp_pins.csv``, in the same form as ``LEVEL_pins.csv``, for planning the chip's floorplan against.
``make check-pin-order`` writes it again from ``build/zorilla_rsp/final.odb`` and fails if the two differ, and ``make pin-order`` rewrites the committed file.

Neighbours
----------

``rst_n`` must also reset the link-layer ends of the two response ports and the completion port, so that the credit counters at both ends clear together.
Each end leaves reset through a synchronizer of its own, so the ends may leave it cycles apart.
After a core reset the block waits 16 cycles and then grants four response credits on each port, the first at the 23rd rising edge of ``clk`` after ``rst_n`` rises, so a sender must count credits from that edge at the latest.
The link grants its full completion depth to a counter in the block that starts from zero; it must not return a completion credit before the sixth rising edge of ``clk`` after ``rst_n`` rises, which a link end that waits 16 cycles after its own reset meets, and it may hold at most 127 credits at the block.
The block's ready, credit and valid outputs change only at rising edges of ``clk``: after ``rst_n`` falls they are low from the third edge (fourth at worst), and at power-up from the third edge after ``clk`` starts.

The directory must keep the rules of the interface page (no live TID reused, updates and responses only after their request, a late update naming only agents not yet snooped).
The block does not check them.

The neighbouring mesh stop's 576-bit bus crosses the block in exactly two cycles of ``clk``, entering at ``pass_in`` on the west edge and leaving at ``pass_out`` on the east edge, and it has no reset.

Clocks and resets
-----------------

``clk`` runs at 800 MHz and ``hclk`` at 200 MHz, with no phase relation.
Both enter on the north edge.
``rst_n`` and ``hresetn`` may be asserted at any time, and each is released inside the block through its own synchronizer.
The core does not need ``hclk``: with ``hclk`` stopped, traffic goes on and only the registers wait.
In the shift and capture modes both clocks come from the tester at 10 ns, and ``test_mode`` bypasses the reset synchronizers.
Shift pulses both clocks together.
Capture pulses one clock domain per capture cycle, ``clk`` or ``hclk`` and never both, because the ``clk`` tree is about 180 ps longer than the ``hclk`` tree and a ``clk`` register fed from an ``hclk`` register would otherwise capture the value launched by the same pulse.
The capture constraints time no hold between the domains on that condition.

Port budgets
------------

The block's constraints assume the budgets below, measured from the mean clock arrival at the block's registers, with each input driven by a BUFx4 and each output loaded with 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input and output delay outside the block
   * - ``dir_*``, ``upd_*``
     - 0.50 ns
   * - ``rsp0_*``, ``rsp1_*``
     - 0.625 ns
   * - ``cmp_*``
     - 0.56 ns
   * - ``pass_in``, ``pass_out``
     - 0.68 ns
   * - AHB-Lite (``h*``)
     - 2.0 ns on ``hclk``
   * - every port in shift and capture
     - 4.0 ns

Power
-----

The block's supply pins are its M7 straps (VDD and VSS).
The static IR-drop limit of 3% per rail is shared as 1.5% inside each bank and 1.5% across the top, so the chip's grid must hold the drop at the block's pins to what the chip's own budget leaves.
Each SRAM is taken at 3 mW.

Scan
----

``scan_in[39:0]`` and ``scan_out[39:0]`` carry 40 chains of SDFH flops, which invert.
Bits 8k to 8k+7 are the chains of bank *k*, bits 32 to 38 the top's chains on ``clk``, and bit 39 its chain on ``hclk``.
Shift with ``scan_en`` and ``test_mode`` high and both clocks pulsed together, capture with ``scan_en`` low and ``test_mode`` high and one clock domain pulsed per capture cycle.
The flops of the reset synchronizers that have an asynchronous clear are not on the chains.

Second revision
---------------

The second revision (early data completion) is handed off beside the base revision and can replace it without a change to the chip's floorplan.
Its top has the base revision's outline, pins with their shapes, layers and order, bank places and flit-buffer SRAMs, so ``views/zorilla_rsp_pins.csv`` serves both.
Its clocks, resets, port budgets, IR-drop shares, supply pins and scan chains are those of the base revision.

At the ports it differs only in what the interface page gives in its section on the second revision: completion headers of kinds 2 (final acknowledgment) and 3 (early data completion), a TID that stays live until its final completion has left, ID 0x5A52_0002, COMPLETIONS counting each header of a split transaction, and CONTROL bit 4.
The link layer must accept the early data completion before the final acknowledgment, which is the ordering rule that the second revision depends on.
If that rule is not approved, the base revision's views are used.

Early data completion is off after every reset, and the second revision then behaves at its ports as the base revision, except that ID reads 0x5A52_0002.
Software turns it on by setting CONTROL bit 4.
Every CONTROL write writes bits 4:0, the hold bits included, so software sets or clears one of them by reading CONTROL, changing the bit and writing the value back.
A core reset clears the bit, so software sets it again after each core reset, and a register reset alone leaves it set.

Inside the top, the bank of the second revision has two more pins (``cmp_split`` and the enable's input ``cfg_early``), and some of its pins may lie elsewhere than in the base revision, so the bank's views of the two revisions must not be mixed.

The enable bit is made in the layouts as a metal-only change on the second revision's routed databases, which carry spare cells (``build/revb/``).
The changed layouts (``build/revb_eco/``) are the second revision's hand-off, and ``make handoff`` writes their views to ``build/handoff/revb_eco/``.
The views in ``build/handoff/revb/`` are those of the layouts before the change, on which only the base layers of the hand-off are made, and early data there is always on.
They are kept for that comparison and must not be used for the chip, and neither must the second revision's views of release 1.0, which also have no enable bit and read the same ID.
At the top's ports the change adds only the use of ``hwdata[4]`` and CONTROL bit 4; the top's pins, outline and bank places stay.

1 GHz grade
-----------

The 1 GHz grade is the second revision as it ships, synthesized and laid out anew for a 1.0 ns core clock at the slow corner, as a drop-in for a later stepping with every layer new.
It is handed off as ``grade_1ghz`` (``build/handoff/grade_1ghz/LEVEL/``), with the same views as the other revisions.
Its footprint, pins with their shapes, layers and order, bank places, flit-buffer SRAMs, port delays in ps, scan chains and supply pins are those of release 1.1's second revision, so ``views/zorilla_rsp_pins.csv`` serves it too, and ``make compare-revisions`` compares its top pins, outline, bank places and SRAM placement with release 1.1's second revision.

.. list-table:: What differs from release 1.1's second revision
   :header-rows: 1

   * - Item
     - Second revision, 800 MHz
     - 1 GHz grade
   * - ``clk``
     - 1.25 ns
     - 1.0 ns; ``hclk`` stays at 5.0 ns and the scan clocks at 10 ns
   * - Timing views
     - ``zorilla_rsp_*.lib`` of release 1.1
     - ``zorilla_rsp_*.lib`` of the grade, written from its own layout; every cell, wire and arc is new
   * - Power in the testbench's workload
     - 99.6 mW at the top with four banks of 17.6 mW
     - 126.7 mW at the top with four banks of 21.8 mW, each SRAM taken at 3.75 mW
   * - Static drop shares
     - 1.5% in each bank and 1.5% at the top
     - 0.5% in each bank and 2.5% at the top, 3% in all as before
   * - Core cycles from a CONTROL write's address phase to its action
     - 10 to 11
     - 12 to 13
   * - ID
     - 0x5A52_0002
     - 0x5A52_0002

A CONTROL write acts at the third rising edge of ``clk`` after its request leaves the AHB side, which is two ``hclk`` edges after the transfer's address phase, at either clock.
Two ``hclk`` cycles hold eight core cycles at 800 MHz and ten at 1 GHz, so counted in core cycles the write acts two cycles later in the grade, and 0.5 to 0.75 ns sooner.
Every behaviour that the interface page counts in ``clk`` edges (resets, credits, latencies) is the same number of edges in the grade, and every one counted in ``hclk`` edges is the same number of those.
