Design review
=============

The plan was worked through from the requirements alone, in ordinary operation, at limits, errors and mode changes, and against its budgets.
Each row gives a failing case that was shown, its severity, the fix taken into the plan or the reason for none, and the bench run or layout run that covers it.
Bench runs are named by their plusargs (see the verification page).
The second revision's plan (early data completion) was reviewed in the same way, and its rows are marked so (DR-17 to DR-26, L-8 and L-9).
The plan of release 1.1 (spare cells, and the early data enable bit as a metal-only ECO) has its own table below: E-1 to E-4 were found in the plan, and E-5 to E-10 in a review of the change as built, by a reviewer with no part in it who worked concrete cases in directed simulations of its own.
The plan of the 1 GHz speed grade has a table of its own: G-1 to G-5 from a review of the draft plan and limits, G-6 found by running the released testbench at 1.0 ns, G-7 to G-12 from a review of the written plan and its trial layout by a reviewer with no part in it, who timed the trial and the released layouts in sessions of its own, and G-13 and G-14 found by the first sign-off run of the grade's bank.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Bank 0 is full. A request with ``dir_late`` waits in a skid buffer, its update arrives a cycle later, finds no entry and is dropped, and the entry later waits for ``upd_last`` forever.
     - high
     - The top holds entry credits for each bank and raises ``dir_ready`` only while every bank has an entry reserved. Update and response paths to the TID match are as long as the request path to allocation.
     - ``test=full``
   * - DR-2
     - A ready signal across a boundary registered on both sides is seen two cycles late, so three requests reach a bank with one free entry, and a packer ready loses two completions.
     - high
     - Requests and completions between top and bank use credits.
     - ``test=nocredit``, ``test=full``
   * - DR-3
     - The sender keeps its credits across a core reset and the block grants them again, so the four-entry FIFO overflows.
     - high
     - ``rst_n`` is shared with the link-layer ends. Credit state clears at both ends and the block grants every credit after the reset, once the wait of DR-13 has passed.
     - ``test=reset`` (with its release sequence)
   * - DR-4
     - Entry A for line L is selected in B3 while request N for L is in B1, so N chains behind a release that has already fired and never completes.
     - high
     - A sent bit for each entry, set in B3. The tag match leaves out sent entries and the entry selected in the same cycle.
     - ``test=chain``, pipeline model
   * - DR-5
     - A data response from a non-owner, or a repeated one from the owner, overwrites the held line.
     - high
     - The beat is held in a register and written in B2, only for a live entry, from its owner, whose acknowledgment bit is clear.
     - ``test=errors``, protocol and pipeline models
   * - DR-6
     - With grants for each beat, two ports sending data to one bank write SRAM0, SRAM0, SRAM1, SRAM1, so a line read waits three cycles or starves.
     - medium
     - Beat 1 follows beat 0 on one port, and the crossbar grants a bank to one port for both beats.
     - ``test=contend``
   * - DR-7
     - The latency path had twelve registers with no margin.
     - medium
     - Every register on the path is listed, and B4's staging register is the bank's output register. Header flit at cycle 9, data flit at 10.
     - ``test=workload`` (latency figure and per-completion assertion)
   * - DR-8
     - A write to a core register during a core reset alone is never acknowledged, so ``hreadyout`` stays low.
     - medium
     - The core reset is synchronized into ``hclk``. While it is asserted, core register transfers end with the ERROR response and a waiting handshake is withdrawn.
     - ``test=reset``
   * - DR-9
     - ``dir_ready`` stays high in the cycle in which ``rst_n`` falls, so the directory counts a request that the block drops.
     - medium
     - Replaced by DR-14: the outputs were gated by the reset synchronizer's output, which falls with the pin between clock edges.
     - ``test=reset``
   * - DR-10
     - The top's estimate of 16,000 cells left out its boundary registers and credit buffers.
     - medium
     - The unit table counts them. The planned size is corrected from the first synthesis.
     - first synthesis, cell count by unit
   * - DR-11
     - Measured with the SRAMs included, 8% more logic takes a 113 um bank from 51% to only 53%.
     - medium
     - Utilization is standard cells over the core less the SRAMs, and the bank is about 99 um.
     - utilization script on the first placement
   * - DR-12
     - Sizing ``N_ENTRIES`` to a cell count could look like adding logic to reach a size.
     - medium
     - No change. Every value from 32 to 64 is a working tracker, and the count loop is timed at the chosen size.
     - first synthesis and placement timing
   * - DR-13
     - The two ends of a credit port leave one shared reset through synchronizers of their own, cycles apart. The block granted its four response credits in the first cycles after its own release, so a sender released three or more cycles later missed them: the port ran below one beat a cycle, or hung with none. ``cmp_credit`` had the same fault towards the block.
     - high
     - Each end that grants credits waits 16 cycles after its own reset ends. The block's first response credit is at the 23rd edge after ``rst_n`` rises and it counts link credits from the sixth, so a sender may leave reset 17 cycles after the core and a link end at any edge. Stated in the interface page (Resets).
     - the release sequence of ``test=reset``; failed on the RTL of 29a8211 (a sender released at edge 19 lost four credits and the port hung)
   * - DR-14
     - ``dir_ready`` and ``upd_ready`` were gated by the core reset synchronizer's output, which falls with ``rst_n`` between clock edges. The directory keeps running through a core reset, so its flops could see a transfer in part, or go metastable; static timing and RTL simulation both passed.
     - high
     - ``rst_n`` is still caught asynchronously, but its fall is synchronized again before use. The five control outputs come straight from registers, fall at the third edge after ``rst_n`` falls (fourth at worst), and the core reset acts one edge later. The core reset ends at the fifth edge after ``rst_n`` rises.
     - a bench assertion in every run that the control outputs change only at a rising edge of ``clk``; ``test=reset`` (with its release sequence); failed on the RTL of 29a8211 (``dir_ready`` fell 0.125 to 0.188 ns after an edge)
   * - DR-15
     - In the second revision, early data for a transaction chained behind another on its line would leave before its predecessor's completion; and early data from the predecessor would set the sent bit and release the successor before the final acknowledgment.
     - high
     - Rule for the second revision: early data only for an entry with no unreleased predecessor on its line; the sent bit is set, and the successor released, only when the final acknowledgment completion is selected, with a separate flag for data already sent. Stated in the specification (Early data completion).
     - second revision, not built; its test plan is on the verification page
   * - DR-16
     - After a credit gap, with the buffer just emptied and its last read in flight, writing the next flit into the buffer instead of waiting would alternate write and read and hold the port at half a flit a cycle.
     - medium
     - Already so in the design: a flit is written to the buffer only while no credit is held, so with a credit held, an empty buffer and a read in flight the packer stalls for that cycle and bypasses in the next.
     - the gap sequence of ``test=nocredit`` (1.000 flits a cycle once the buffer drained, on the RTL of 29a8211 and after)
   * - DR-17
     - Second revision. A request with the owner and ``dir_late`` gets an update adding agent 5, so the second count is 2. Agent 9, which a later update will add, answers first and the owner's data follows: the second count is 0 while agent 5, not read-only, still owes its response, and early data would leave against the rule that only read-only sharers may still owe.
     - high
     - Early data waits until no update is awaited. By then every agent that may answer is known, so the second count is exact. An update after the early data completion can then come only against the directory's rules.
     - ``test=late`` of the second revision (the DR-17 sequence)
   * - DR-18
     - Second revision. TID 7 with owner 1 and read-only sharer 2 sends its early data at cycle 6, and agent 2 acknowledges at cycle 40. The packer clears the TID map on every header it sends, so the early data completion's header clears TID 7, the acknowledgment is dropped as unknown, and the entry, its credit and the TID never end.
     - high
     - The packer clears the TID map only for a final completion (kinds 0, 1 and 2), and the TID stays live until that header has left.
     - every split transaction of the second revision's bench (a read-only acknowledgment after the early data)
   * - DR-19
     - Second revision. The plan formed the header kind from the data-sent flag and the data bit, which give the same kind for a data completion and an early data completion. An early data completion would leave as kind 1, and its final acknowledgment as a second final completion.
     - medium
     - The kind is ``{split, data}``, with split set by the early term or the data-sent flag, and data cleared once the data has been sent. The early term also decides between setting the data-sent flag and, for a final completion, the sent bit.
     - ``test=chain`` and ``test=late`` of the second revision (kinds checked for every completion)
   * - DR-20
     - Second revision. The data-sent flag was only ever set. Entry 5 sends a split completion for TID 1 and is freed, then holds TID 2, which completes with data and would be sent as a final acknowledgment without its data flit.
     - medium
     - The data-sent flag is cleared at allocation, as every other entry flag is.
     - ``test=full`` and ``test=traffic`` of the second revision, which reuse every entry
   * - DR-21
     - Second revision. The plan kept an early-data ready bit written only by the loop. Beat 1 of the owner's data raises the data bit in the same cycle, so the ready bit, written from the old data bit, stays clear until the next response, and early data leaves 50 cycles late.
     - medium
     - The early-data ready bit is written in every cycle from the loop's next values (data bit, second count's zero test, awaited update, done), so it rises in the cycle after beat 1 is counted. The data-sent flag and chain wait are applied in B3.
     - the figure ``early_data_latency_cycles`` of the second revision's workload run (at most 12)
   * - DR-22
     - Second revision. The plan asked both to keep 62.5 ps of loop slack and to spend it on the second count. Reading the read-only bit from the agent decode in B2 would also add a level to the loop's late select.
     - medium
     - The read-only test is taken from the decoded agent mask beside the duplicate test, and the second count is summed with and without the response beside the first, so both counts share the late select and the second adds one gate to it. The limit is the sign-off's (slack not negative); the loop's slack is measured at the first placement and recorded with the worst paths.
     - placement timing of the second revision's bank, and its sign-off
   * - DR-23
     - Second revision. The early term adds a level in front of the 48-way round robin in B3, where the bank's worst paths already run, with no budget in the plan.
     - medium
     - No change to the plan. The completion-select paths are measured at the first placement and at sign-off, and recorded with the worst paths.
     - placement timing and sign-off of the second revision's bank
   * - DR-24
     - Second revision. About 8% more cells is more than 8% more area, because most of the addition is flops (24 bits an entry), so the bank could reach 57% to 62% rather than 55%.
     - medium
     - The utilization of the second revision is measured on its synthesized netlist by the utilization script and recorded. ``N_ENTRIES`` stays at 48, because the outline and the base revision are frozen.
     - utilization script on the second revision's bank
   * - DR-25
     - Second revision. A and B on line L, B chained on A after A's early data. C arrives for L: chained behind A, it would be released with B by A's final acknowledgment and could leave before B.
     - medium
     - Already so in the design, and now stated: a new request chains behind the line's youngest entry (the one without a successor), so C waits for B. A request matched in the cycle in which its predecessor's final completion is selected is handled as in the base revision (DR-4).
     - ``test=chain`` of the second revision (three requests on one line, early data in the middle)
   * - DR-26
     - Second revision. The changed ordering rule had not been model-checked before the RTL.
     - medium
     - Both models gain a second revision beside the first, checked by ``make model``: the message model with early data and final acknowledgment as separate messages and the line order as its invariant, and the pipeline model with the second count, data-sent flag and release on the final completion.
     - ``make model`` (protocol models page)
   * - L-1
     - A clock gate that is closed during reset keeps its flops from the synchronous reset.
     - low
     - Every clock gate is enabled while its domain is in reset.
     - every bench run starts from a reset
   * - L-2
     - The count is one short if the owner is not in the sharer vector.
     - low
     - The sharer vector includes the owner.
     - ``test=traffic``
   * - L-3
     - An agent named in two late updates, or already in the sharer vector, is counted twice.
     - low
     - A late update names only agents not yet snooped.
     - ``test=late``
   * - L-4
     - The last buffered flit meets a bypassed one when the bypass does not wait for a read in flight.
     - low
     - The bypass waits until the buffer is empty and no read is in flight.
     - ``test=nocredit``
   * - L-5
     - The second count of the early data completion looked redundant with the owner as the only agent that is not read-only.
     - low
     - Agents added by a late update are not known to be read-only, and each entry keeps a read-only mask.
     - second revision
   * - L-6
     - The 122 um spine could be read as a channel over the 12 um limit.
     - low
     - The spine is the top's placement region. The 12 um limit applies between the two banks of each column.
     - floorplan check script
   * - L-7
     - A request blocked by one nearly full bank also blocks requests to the others.
     - low
     - Accepted, and stated in the interface page.
     - ``test=full``
   * - L-8
     - Second revision. TID 5 has sent its early data and agent 2 still owes an acknowledgment when the core is reset. The TID is reused at once, and agent 2's stale acknowledgment would be counted for the new request.
     - low
     - As in the base revision, the senders' link-layer ends share ``rst_n``, so beats in flight are lost with the reset, and the directory's rule that every response for a TID arrives before the TID is used again holds across a reset. The interface page says so.
     - ``test=reset`` of the second revision (TID reuse in the first cycle after the core reset)
   * - L-9
     - Second revision. The bank's pins may move and the bank gains ``cmp_split``, so the top's integrators need its pin order too.
     - low
     - The hand-off views give a pin-order file for every level of both revisions. The flow also synthesizes and lays out the top again, for the packer's kind and the new bank port.
     - ``make handoff``

Release 1.1
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - Bit 4 shares CONTROL with the hold bits and a write sets the whole register, so the testbench's CONTROL writes in mid-run (``32'h4``, ``32'h1 << hold_bank``, ``32'h9``, ``32'h0``) turn early data off, and the register run's expected read of ``32'h5`` after writing ``32'hFFFF_FFF5`` becomes ``32'h15``.
     - high
     - A CONTROL write writes bits 4:0 together, and software changes one bit by read, modify and write (interface page and integration notes). The testbench carries bit 4 in every CONTROL write of a run that tests early data, and the register run expects it. The sign-off command takes twelve runs per design, so the new sequences go inside the existing runs.
     - ``test=registers`` and every run that sets the bit, of the early data enable
   * - E-2
     - With bit 4 as a disable bit that resets to 0, a core reset alone brings early data back: a data response can be on the pins 25 ``clk`` edges after ``rst_n`` rises and its early data header leave at edge 34, while the first CONTROL write allowed after STATUS bit 0 falls reaches the banks at about edge 30 to 34.
     - high
     - Bit 4 enables early data and resets to 0, so every reset leaves the second revision behaving as the base revision until software sets it.
     - ``test=reset`` of the early data enable (core reset alone with the bit set)
   * - E-3
     - Mapping each changed cone onto spares does not fit: gating the decision behind the register changes every register downstream of the 48-way selection, and copying the changed fan-in cones takes hundreds of cells per entry, against about 340 spares at 1% of a bank.
     - high
     - The ECO is an explicit netlist edit with one spare gate in front of each entry's early-eligible register and spare buffers for the fan-out, and the RTL patch makes the change at the same place, so the register-by-register equivalence check holds. The spare mix and count are planned so that each entry finds a free spare of its kind within the plan's reach.
     - spare check (every entry matched within 26 um); the sign-off equivalence check of the changed layouts
   * - E-4
     - The bank needs a new input, so its abstract gains a pin; the database refuses to swap in a master with a different number of pins, and recreating the four bank instances would disconnect about 960 routed pins on each.
     - medium
     - The top's ECO database is read from the routed top's DEF with the changed bank's abstract, so the instances keep their names and places, and the top's configuration for the change points at the changed bank's views.
     - the frozen check of the changed top (base layers, outline, pins and pin order)
   * - E-5
     - The enable's sources were built with the second revision's testbench unchanged: seven of its twelve runs failed (``CONTROL reads 00000015, expected 00000005``, and no early data within 400 cycles), and the other five passed without a single header of kind 2 or 3.
     - high
     - The testbench patch of the enable sets the bit in the runs that test early data, expects bit 4 in the register run, and fails a run that sets the bit and sees no early data header, or leaves it clear and sees one.
     - the testbench patch of the enable, in CI on both levels
   * - E-6
     - ``make revb-eco-sources`` on a clean checkout without the enable's patch built the second revision's sources under the enable's name, with no error.
     - medium
     - Both patches of the enable are named in make, so a missing one stops the build.
     - make, on a checkout without the patch
   * - E-7
     - Several sentences of the interface page and the specification read as if early data were always on (a transaction is split unless it completes first, the 12-cycle bound, the ``upd_last`` row of the events table, the ready bit's inputs).
     - low
     - Each says "while CONTROL bit 4 is set", and the ready bit's row lists the bit among its conditions.
     - the runs that leave the bit clear, which fail on any early data header
   * - E-8
     - With bit 4 clear the second revision is not exactly the base revision at its ports, because ID reads 0x5A52_0002.
     - low
     - The interface page and the integration notes name ID as the exception.
     - ``test=registers``
   * - E-9
     - Release 1.0's second revision has no enable and always sends early data, yet reads the same ID, so software that relies on the bit being off after reset would be wrong on a part built from those views.
     - low
     - The integration notes withdraw release 1.0's second-revision views and the views of the second revision before the change, and name the changed layouts as the second revision's hand-off.
     - integration notes
   * - E-10
     - The specification said the metal-only ECO made the change with one spare gate in front of each entry's ready bit, which leaves out the new registers at the top and in each bank.
     - low
     - The specification lists every spare cell that the change takes at each level.
     - the sign-off equivalence check of the changed layouts against the patched sources

1 GHz speed grade
-----------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-1
     - Scaling each port's share of the period would sign the grade off with neighbours 100 to 136 ps faster than the specification's delays. ``pass_in[332]`` to the first pass-through stage takes 412.6 ps at 800 MHz, +43 ps at 1.0 ns under a scaled budget and -93 ps under the specification's 680 ps.
     - high
     - The grade's limits keep the specification's port delays in ps, and the grade's plan budgets each port class's deficit.
     - the grade's locked limits and constraints; the port classes of runs/grade_1ghz.rst
   * - G-2
     - The second revision's top drops 1.22% (VSS) at 99.6 mW, and switching power and the SRAMs' figure rise by 1.25 at 1.0 ns, which gives about 1.53% against a 1.5% share with the top's M7 straps fixed as its supply pins.
     - medium
     - The grade's limits split the 3% as 0.5% to the bank and 2.5% to the top, from the drops measured at 800 MHz.
     - the grade's locked limits; the expected drops in runs/grade_1ghz.rst
   * - G-3
     - In every released top the capture constraints take hold from ``hclk`` to ``clk`` registers as a false path while both clocks were said to come from the tester in one phase. The ``clk`` tree is 181 to 210 ps longer than the ``hclk`` tree, so ``u_core_registers.u_request_sync.meta`` would capture the ``u_ahb.access_request`` value launched by the same pulse (hold -140.4 ps on the base top, -171.4 ps on the second revision's, 133 endpoints).
     - high
     - The capture procedure pulses one clock domain per capture cycle and shift pulses both together, since no chain crosses between the domains. The constraints' reason, the specification, the integration notes and the constraints page say so. No constraint command changed.
     - the capture-mode hold report of both pulse sequences on all three tops (runs/capture_crossings.rst)
   * - G-4
     - A release step that allows no open item made release 1.2 impossible if one grade target were still missed after three attempts, and the testbench was to be locked without having run at 1.0 ns.
     - medium
     - Release 1.2 is the six 800 MHz configurations and the grade with the release bars, or, for a missed target, a recorded whole run of the grade that is open on that item alone, with the README saying that the grade is not signed off and what limits it. The testbench runs at 1.0 ns before it is locked (G-6).
     - the grade's section of the specification
   * - G-5
     - A budget taken from the layouts after the metal-only change would read the count loop at ``early_ready`` behind a spare AND-OR up to 23.5 um from its entry (-188 ps at 1.0 ns instead of -116 ps), and a Vt plan would aim at 48 gates that the grade's own synthesis doesn't have.
     - medium
     - The budget times the second revision's layouts before the change, and a synthesis and placement of the twice-patched sources at 1.0 ns.
     - runs/grade_1ghz.rst
   * - G-6
     - Run at 1.0 ns with the second revision's sources, the contend run failed at both levels (``TID 184 of bank 3 waited 67 cycles to leave, over the bench's bound of 64``), because the CONTROL write lands on another core cycle and the bound of 64 was the testbench's own.
     - high
     - The contend run checks a bound derived from the specification's arbitration for the traffic that it sends (verification page), and every expectation that depended on the clock ratio holds at any ratio.
     - every run at 1.25 ns and 1.0 ns at both levels for the three revisions (``make bench-periods``), and the grade's testbench checks in CI
   * - G-7
     - The grade's bank configuration still allowed the 800 MHz port budgets ([0.0, 0.75] ns on every input), while the grade's bank constraints give 690, 600, 450 and 650 ps with a 30 ps hold budget, so sign-off would reject the grade's own constraints. An early run on the trial bank gave ``FAIL sdc 31 of 32``.
     - medium
     - The bank's configuration carries each interface's budget from its constraints.
     - early sign-off of the grade's bank configuration on the trial bank: ``PASS sdc 32 of 32`` (grade_bank_early)
   * - G-8
     - The plan put the failing port paths down to distance, but in the first trial nine of the 41 failing inputs had their register within 8 um of the pin (``pass_in[420]`` at 2.0 um), the worst already sat in the channel where the plan puts the first stage, and the farthest register (175 um) met with +24.3 ps. Every failing input had 28 to 52 ps of hold slack at the fast corner against the flow's 12 to 15 ps margins (``pass_in[420]`` through five delay cells of 213.4 ps at the slow corner), so moving registers toward the pins would only bring more hold delay.
     - medium
     - The plan's port paths section limits the hold delay in front of a port register to what the margin needs and removes the excess after routing.
     - the port classes of the grade's run record, and the grade's sign-off timing and port budget checks
   * - G-9
     - The RTL change held in reserve, the response header's TID decode moved behind the port register, would not reach the failing header paths: the worst header path ends at ``arrived_header[11]``, which has no decode, and the decode takes 57.5 to 99.7 ps already in SLVT cells, against 36.1 and 42.1 ps left in the lookup cycle that would take it. Its cycle behaviour was kept (200,000 random cycles with no mismatch, and a broken copy failing on 199,753).
     - medium
     - The change is dropped, and the plan holds no RTL change.
     - the grade's section of the specification, and the grade's sign-off of the unchanged RTL
   * - G-10
     - The grade's checks across the levels could not fail: ``grade-trial-levels`` accepted any line with "flat timing", a FAIL included, and passed with the first trial's flat setup at -9.4 ps, and the own flat timing, skew and capture-hold targets always read the 800 MHz constraints (+240.6 ps on the same trial).
     - medium
     - The target needs a PASS line for each corner, and the own timing targets take ``GRADE=_1ghz`` for the grade's constraints.
     - ``make grade-trial-levels`` on the rebuilt trial (flat setup +3.8 ps at the slow corner against 1.0 ns)
   * - G-11
     - The bank's outputs had a hold budget of 0 ps, while the top's registers behind ``cmp_data`` are clocked later, so the top needs those outputs to hold 12.9 ps longer than the budget promises (13.8 ps in release 1.1's second revision). The real path meets with +56.9 ps, so only the budget failed to add up.
     - low
     - The bank's functional outputs have a 15 ps hold budget in the grade's bank constraints and configuration, and the chain outputs keep 0 ps.
     - early sign-off of the grade's bank configuration (sdc), and flat timing of the trial at the fast corner
   * - G-12
     - The plan's count loop table did not add up: the trial's stage times gave +62.6 ps for the done bit while the table printed +56.0 ps, the early data ready bit's slack, and the path started at ``update_hit_q[30]``, not at an entry's valid bit.
     - low
     - The table gives the stages of the path that it names, with its start as the report gives it.
     - the count loop report of the grade's run record
   * - G-13
     - The grade's bank kept the 800 MHz scan constraints, whose inputs have no hold budget, while the functional constraints give them 30 ps and the flow repairs the functional mode alone. The first sign-off of the grade's bank missed hold in the shift and capture modes by 14.4 ps at the fast corner (``rsp_agent[2]`` into ``u_ports.response_agent[2]``, 95 endpoints).
     - medium
     - The grade's bank has scan constraints of its own that keep the functional hold budgets (30 ps on the functional inputs, 15 ps on the functional outputs), because the top's registers drive and take those ports on the same tree in every mode; the reset and the chain ports keep 0 ps, since they come from the top's pins. Its configuration carries the same budgets.
     - the grade's sign-off runs, and flat timing of the grade in the scan modes at the fast corner
   * - G-14
     - The routed repair's removal of unneeded hold delay on port paths took out delay cells that the hold repair had made of port cells, and the first sign-off of the grade's bank found five ports meeting logic with no buffer between (``cfg_hold``, ``cmp_credit``, ``dir_valid``, ``rsp_valid``, ``upd_valid``).
     - medium
     - A delay cell whose input is a port's net may be swapped for a smaller one but is never taken out.
     - the grade's sign-off runs (electrical, port buffers)
