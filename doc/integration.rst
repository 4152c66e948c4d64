Integration notes
=================

Zorilla-RSP is delivered to chip integration as a hardened block, one for each home agent.
Its behaviour at the ports is given on the interface page, and its plan on the specification page.
This page lists what the integrator must provide around the block and what the block expects of its neighbours.

Views
-----

Each revision is handed off as the views below, built by make from the repository.

.. list-table::
   :header-rows: 1

   * - View
     - File under ``build/zorilla_rsp/``
   * - Layout
     - ``final.gds``
   * - Placed and routed database
     - ``final.def``
   * - Netlist
     - ``final.v``
   * - Constraints, by mode
     - ``constraints/zorilla_rsp_func.sdc``, ``_shift.sdc`` and ``_capture.sdc`` in the repository

The partition ``collector_bank`` is handed off inside the top's layout and is not a view of its own.
Figures that cross an SRAM rest on the kit's typical-only SRAM model, and are estimates.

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
In the shift and capture modes both clocks come from the tester in one phase at 10 ns, and ``test_mode`` bypasses the reset synchronizers.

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
Shift with ``scan_en`` and ``test_mode`` high, capture with ``scan_en`` low and ``test_mode`` high.
The flops of the reset synchronizers that have an asynchronous clear are not on the chains.
