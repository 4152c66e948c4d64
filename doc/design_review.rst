Design review
=============

The plan was worked through from the requirements alone, in ordinary operation, at limits, errors and mode changes, and against its budgets.
Each row gives a failing case that was shown, its severity, the fix taken into the plan or the reason for none, and the bench run or layout run that covers it.
Bench runs are named by their plusargs (see the verification page).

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
