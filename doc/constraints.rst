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
   :widths: 22 10 26 20 22

   * - Exception
     - Modes
     - Paths it matches
     - Reason
     - Covered by
   * - ``set_case_analysis`` on ``scan_en`` and ``test_mode``
     - all
     - the scan multiplexers, the test enables of the clock gates and the reset bypass
     - they select the mode
     - not a path exception: what one mode turns off, another mode times
   * - ``set_max_delay -ignore_clock_latency 1250`` and ``set_false_path -hold`` from ``rst_n`` and ``hresetn`` to the registers
     - func
     - the clear pins (``RESETN``) of the six flops with an asynchronous clear: ``meta`` and ``settled`` of ``u_core_reset`` and ``u_core_reset_fabric`` from ``rst_n``, and of ``u_fabric_reset`` from ``hresetn``
     - each reset is released through a two-flop synchronizer, so its pin needs a bound of one core period and no hold check
     - asynchronous inputs: the crossing check takes both pins as resets with their own synchronizers, and ``test=reset`` checks the edge at which each domain leaves reset
   * - ``set_max_delay -ignore_clock_latency 1250`` and ``set_false_path -hold`` between ``clk`` and ``hclk``, both ways
     - all (in shift and capture from registers to registers only)
     - 33 endpoints from ``clk`` into ``hclk`` (``u_ahb.hrdata`` and the first stage of ``u_ahb.u_acknowledge_sync``) and 133 from ``hclk`` into ``clk`` (``u_core_registers``, with the first stage of its ``u_request_sync``), the same in every mode
     - registers cross by handshake through two-flop synchronizers with the data held stable. In shift no chain crosses between the clocks, and in capture the tester pulses one domain per capture cycle.
     - between clocks: the crossing check, ``test=registers``, and in capture the hold report of both pulse sequences (runs/capture_crossings.rst)
   * - ``set_false_path`` to the clear pins of ``u_core_reset`` and ``u_fabric_reset``
     - shift, capture
     - recovery and removal at ``meta`` and ``settled`` of ``u_core_reset`` (from ``rst_n`` on ``clk``) and of ``u_fabric_reset`` (from ``hresetn`` on ``hclk``)
     - ``test_mode`` bypasses the synchronizers, so these flops reach none of the logic that they reset
     - inside one clock: the test-mode resets of ``test=reset`` assert that ``dir_ready`` is high by the third edge of ``clk`` after ``rst_n`` rises, where the synchronized reset takes five, and that an ID read in the first cycle after ``hresetn`` rises is served, which only the bypass allows
   * - ``set_false_path -hold`` to the clear pins of ``u_core_reset_fabric``
     - shift, capture
     - removal at ``meta`` and ``settled`` of ``u_core_reset_fabric`` (from ``rst_n`` on ``clk`` to flops on ``hclk``)
     - as above, with the recovery check kept because the path crosses between the clocks
     - between clocks: the crossing check and the recovery check

Every exception inside one clock is covered by a testbench assertion, as the last column gives.
The others start at an asynchronous input or cross between the clocks, and the crossing check covers them.
The matches were listed with OpenSTA on the synthesized netlist of the top, and for the scan modes also on the placed database with its chains stitched, by reporting the paths into each exception's pins with the exception in place and with it removed.
Each exception matches exactly the pins given.
Removed, the reset bound and its hold false path leave those clear pins unconstrained in functional mode, and the two false paths of the scan modes give back their recovery and removal checks.

The reset bound ends at the clear pins of the synchronizers.
The assertion of ``hresetn`` also reaches ``hreadyout`` and ``hresp`` through the clear of the register reset synchronizer.
That path has no clock, and the timer does not follow a clear arc, so it is untimed.
The core reset reaches ``dir_ready``, ``upd_ready``, the credit outputs and ``cmp_valid`` only through registers on ``clk`` (the flop pair of ``u_core_reset``, ``u_stop_sync`` and the port registers), so these outputs are timed against their budgets like every other output on ``clk``.

In the scan modes ``test_mode`` bypasses the reset synchronizers, so both reset pins are timed inputs with the tester's budget.
The bound between the clocks then starts at registers, because ``rst_n`` carries the tester's 4 ns input delay on ``clk`` through the bypass into the first stage of ``u_core_state_sync`` on ``hclk``, and that path is timed against the 10 ns test period.
The copy of the core reset on ``hclk`` keeps its recovery check against that period, since the crossing rule asks for a bound on every path between the clocks.
In capture mode the tester pulses ``clk`` and ``hclk`` in separate capture cycles.
The ``clk`` tree reaches its registers 180 ps to 210 ps after the ``hclk`` tree reaches its own, so with both pulsed together the 133 ``clk`` registers fed from ``hclk`` registers would capture the value launched by the same pulse (hold misses by up to 171 ps at the fast corner, runs/capture_crossings.rst).
With one domain per capture cycle a register of one domain captures only what the other launched a test period or more before, so the hold exception between the domains models the procedure, and the pattern generator must be set up to pulse the domains that way.
In shift both clocks are pulsed together, which is safe because every chain stays within one domain (chain 39 on ``hclk``).
In capture mode the first stage of ``u_stop_sync``, a scan flop, still takes the value of the core reset's flop pair, whose clear is not timed in that mode.
A test pattern that moves ``rst_n`` near a capture edge must therefore mask that flop.
