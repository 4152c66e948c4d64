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
     - ``rst_n`` is shared with the link-layer ends. Credit state clears at both ends and the block grants every credit after the reset.
     - ``test=reset``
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
     - ``dir_ready``, ``upd_ready`` and the credit outputs are gated by the reset synchronizer's output, which falls with the pin.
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
