Timing constraints
==================

Each level has one SDC file per mode in ``constraints/``, named after the level and the mode.
The files are written in the library units of ASAP7, picoseconds and femtofarads.
Each file sets the clocks, the case analysis of its mode, the derates, the drivers and loads, and then the port budgets by interface, followed by the exceptions.
The flow reads the functional file of each level, and sign-off reads all three.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode`` (top only)
     - ``clk``
     - ``hclk`` (top only)
   * - func
     - 0
     - 0
     - 1250 ps
     - 5000 ps
   * - shift
     - 1
     - 1
     - 10000 ps
     - 10000 ps
   * - capture
     - 0
     - 1
     - 10000 ps
     - 10000 ps

Every clock has a setup uncertainty of 38 ps and a hold uncertainty of 10 ps.
Cells and nets are derated by 5% early and late.
The SRAM has only a typical view, so its cell delay is derated by 10%.
Every input is driven by a BUFx4 (``BUFx4_ASAP7_75t_R``) and every output drives 4 fF, at both levels.

Port budgets of the top
-----------------------

The top takes the budgets of the specification's port table.
Every budget counts from the mean clock arrival at the registers (``at_mean_arrival``), and every minimum delay is 0.
The AHB-Lite ports, ``hresetn`` in the scan modes and scan chain 39 are timed against ``hclk``, and all other ports against ``clk``.
In functional mode the scan ports are ordinary data paths, since ``scan_en`` low only selects the functional input of each flop, so they take the directory's budget of 500 ps (2000 ps for bit 39).

Port budgets of the bank
------------------------

Every bank port other than the clock and scan enable is registered on both sides of the boundary, so each port path runs from a register in one level to a register in the other within one cycle.
Of the 1250 ps period, 38 ps go to uncertainty, which leaves 1212 ps for the launching register's clock-to-output delay, the wire and buffers on each side and the capturing register's setup time.
The budget gives each side the share that its own wire needs.

.. list-table::
   :header-rows: 1

   * - Direction
     - Outside the bank
     - Inside the bank
     - Longest wire inside
   * - Input
     - 750 ps
     - 462 ps
     - a port buffer and the B0 port register beside the pin edge
   * - Output
     - 500 ps
     - 712 ps
     - about 100 um, from the B4 staging register beside the SRAMs on the far edge to the pin edge

The top's side of an input is the longer one, because the directory registers sit at the north end of the spine and reach the south banks over about 120 um of the spine.
The top's side of an output ends in the packer's input registers at the south end of the spine or in the status registers, close to the bank's pin edge.
The inside shares hold at the bank's first placement, where the worst port path has over 100 ps of slack.
They also hold at the routed bank, whose sign-off at the slow corner gives its worst input path (``rsp_data_kind``) 140 ps of slack and its worst output path (``cmp_data``) 364 ps.
In the scan modes every port of the bank takes the tester's budget of 4000 ps, as at the top.
The bank's sign-off configuration holds the bank to these budgets, since its locked limits give none.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - ``set_case_analysis`` on ``scan_en`` and ``test_mode``
     - all
     - they select the mode
   * - ``set_max_delay -ignore_clock_latency 1250`` and ``set_false_path -hold`` from ``rst_n`` and ``hresetn`` to the registers
     - func
     - each reset is released through a two-flop synchronizer, so its pin needs a bound of one core period and no hold check
   * - ``set_max_delay -ignore_clock_latency 1250`` and ``set_false_path -hold`` between ``clk`` and ``hclk``, both ways
     - all (in shift and capture from registers to registers only)
     - registers cross by handshake through two-flop synchronizers with the data held stable
   * - ``set_false_path`` to the clear pins of the core and register reset synchronizers, and ``set_false_path -hold`` to those of the core reset's copy on ``hclk``
     - shift, capture
     - ``test_mode`` bypasses the synchronizers, so their flops drive nothing in these modes

The reset bound ends at the registers because the reset's assertion also reaches ``hreadyout``, ``dir_ready``, ``upd_ready`` and the credit outputs through the synchronizers' asynchronous clear.
That path has no clock, and a bound of one core period on top of the port's output budget could never be met.
In the scan modes ``test_mode`` bypasses the reset synchronizers, so both reset pins are timed inputs with the tester's budget.
The bound between the clocks then starts at registers, because ``rst_n`` carries the tester's 4 ns input delay on ``clk`` into the ``hclk`` registers through the bypass, and that path is timed against the 10 ns test period.
The copy of the core reset on ``hclk`` keeps its recovery check against that period, since the crossing rule asks for a bound on every path between the clocks.
