Zorilla-RSP block specification
===============================

Zorilla-RSP collects snoop responses for one home agent of a directory-coherent server processor and packs completions into 512-bit link flits.
The processor has sixteen of these blocks, one for each home agent.
For each snooping transaction the directory sends the transaction ID, line address, requester and 16-bit sharer vector.
The block derives the expected acknowledgment count, counts the responses from the other sockets, holds forwarded data and sends the completion to the link layer.
It is built on ASAP7 for 800 MHz at the SS corner (0.63 V, 100 C).
The ports, registers and all behaviour seen from outside are given in the Zorilla-RSP interface page.

Levels and units
----------------

The design has two levels: the top ``zorilla_rsp`` and the partition ``collector_bank``, which is hardened once and placed four times (``u_bank0`` to ``u_bank3``).
A request goes to the bank chosen by a hash of its line address.

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Contents
     - Planned cells
     - Synthesized cells
   * - Directory ingress
     - top
     - request and update port registers, address hash, TID map (256 entries of valid and bank, three read ports), entry credits for each bank
     - 4,000
     - 714 and TID map 4,708
   * - Response ingress and crossbar
     - top
     - two port registers, two credit FIFOs of four entries (bypassed when empty), header check, map lookup, 2x4 crossbar, four output registers
     - 8,000
     - 8,849
   * - Completion packer
     - top
     - four input buffers of two entries with credits, round-robin over the banks, slot packing, flit buffer control and bypass, output flit register, link credit counter
     - 6,000
     - 14,411
   * - Flit buffer
     - top
     - two 64x256 SRAMs, one half flit each, 64 flits
     - macros
     - macros
   * - Pass-through
     - top
     - 576 bits, two flop stages, no reset, no clock gate
     - 1,500
     - 2,304
   * - Registers
     - top
     - AHB-Lite slave on ``hclk``, handshake crossings to ``clk``, reset synchronizers
     - 1,500
     - 1,051
   * - Tracker and count loop
     - bank
     - ``N_ENTRIES`` entries of count, acknowledged mask, tag, TID, requester, owner, flags and chain link, one-cycle count loop
     - 15,000
     - 17,302
   * - Data store
     - bank
     - two 64x256 SRAMs, write and read arbitration, 512-bit read staging
     - 3,000
     - 1,596, and 782 in the port registers
   * - Completion select
     - bank
     - round-robin choice of a ready entry, sent bit, chain release, output register
     - 4,000
     - 2,009

The synthesized counts are those of the first synthesis with ``N_ENTRIES`` at 48, before scan and repair, with each unit kept apart (the cell-count run record).
The bank comes to 21,986 cells, against the specification's estimate of 22,000.
The top came to 29,572 cells at that synthesis, against the plan's 21,000 and the specification's 16,000; the reset and credit changes of the second review (see Status) took its flat netlist to 29,842 cells (the top's flow synthesis of commit dd4d42b).
Most of the difference is in the packer, whose input buffers hold two completions of 546 bits for each bank, and in the registers of the response ports and the pass-through, because every flop of the kit's scan-ready set has only an inverted output.
The planned size of the top is corrected to 30,000 cells.

``N_ENTRIES`` sets the tracker size within the accepted range of 32 to 64 entries.
Every value in the range is a complete tracker, so the value is chosen after the first synthesis to bring the bank nearest 22,000 cells. Each entry adds about 400 cells, so 48 entries (21,986 cells) is the nearest, and ``N_ENTRIES`` stays at 48.
The SRAM depth stays 64.

Pipeline and latency
--------------------

Every bank port other than the clock, reset and scan ports is registered on both sides of the boundary, so the bank and the top exchange credits instead of a ready signal.
The top holds ``N_ENTRIES`` entry credits for each bank and raises ``dir_ready`` only while every bank has an entry reserved.
A request that has been taken is therefore allocated a fixed number of cycles later, and updates and response beats, which take paths of the same length, never reach a bank ahead of their request.

.. list-table:: Bank stages
   :header-rows: 1

   * - Stage
     - Work
   * - B0
     - port registers for request, update and response beat
   * - B1
     - TID match over all entries, free entry and tag match for a request, update popcount, beat register
   * - B2
     - count loop: read count and mask of the matched entry, apply the response and the update together, test for zero, write back, and write a checked beat to its SRAM
   * - B3
     - completion select, sent bit and chain release, SRAM read address
   * - B4
     - SRAM read data into the staging register, which is the bank's output register

The count loop reads and writes the entry state in one cycle, so no bypass is needed.
It must keep 5% of the period (62.5 ps) as slack in this revision, because the early data completion adds a second count to it.
Each entry keeps its own adders, so the loop holds no selection across entries, and at the first placement it had 259 ps of slack (the first-placement run record), while the bank's worst paths ran through completion select.

Each SRAM is single-port.
Beat 0 of a data response is written to the first SRAM and beat 1 to the second in the next cycle, so writes alternate and a line read takes each half in a cycle in which its SRAM is not written, at most two cycles.
The flit buffer can't write and read in one cycle either, and flits bypass it only when it is empty, no read of it is in flight and a link credit is held.

.. list-table:: Uncontended latency from the last response beat
   :header-rows: 1

   * - Cycle
     - Register
   * - 0
     - response port (beat on the pins)
   * - 1
     - response port register, map lookup and crossbar select
   * - 2
     - crossbar output register
   * - 3 to 5
     - B0, B1, B2
   * - 6
     - B3
   * - 7
     - B4 staging register
   * - 8
     - packer input register, slot packing
   * - 9
     - output flit register with the header flit
   * - 10
     - data flit

The bound is 12 cycles, which leaves two cycles of margin.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in func
     - Period in shift and capture
     - Domain
   * - ``clk``
     - 1.25 ns
     - 10 ns
     - core, both levels
   * - ``hclk``
     - 5.0 ns
     - 10 ns
     - AHB-Lite registers, top only

The clocks are asynchronous.
Register accesses cross from ``hclk`` to ``clk`` by a request and acknowledge handshake through two-flop synchronizers, with the data held stable, and read data and status cross back the same way.
Each crossing is bounded to one core period (1.25 ns) by the constraints.

``rst_n`` resets the core domain and ``hresetn`` the register domain.
``hresetn`` is asserted asynchronously and released through a reset synchronizer.
``rst_n`` is caught by a flop pair with an asynchronous clear, so that a pulse of any length resets the core, and released through it; the pair's asynchronous fall is synchronized again by two flops, so that the ports stop at an edge of ``clk`` and the core reset acts one edge later (design review DR-14).
All other flops take a synchronous reset, because ASAP7 has no scan flop with an asynchronous reset, and every clock gate is enabled while its domain is in reset, so that the reset reaches the flops behind it.
The ready and credit outputs and ``cmp_valid`` come straight from registers.
After the core reset ends, the block waits 16 cycles before its first response credit, so that a sender that leaves its own reset later misses none (DR-13).

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
   * - func
     - 0
     - 0
   * - shift
     - 1
     - 1
   * - capture
     - 0
     - 1

``test_mode`` bypasses the reset synchronizers.
Clock gates are integrated cells behind a wrapper, with their test enable on ``scan_en``.
Scan uses SDFH flops, whose chains invert.
Each bank has eight chains and the top eight of its own, seven on ``clk`` and one on ``hclk``.
No chain ends on a synchronizer's first stage.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Input and output delay
   * - Directory and sharer updates
     - ``dir_*``, ``upd_*``
     - 0.50 ns
   * - Responses
     - ``rsp*``
     - 0.625 ns
   * - Completions
     - ``cmp_*``
     - 0.56 ns
   * - Pass-through
     - ``pass_in``, ``pass_out``
     - 0.68 ns
   * - AHB-Lite
     - ``h*``
     - 2.0 ns
   * - Scan and test, in shift and capture
     - all
     - 4.0 ns

Delays count from the mean clock arrival at the registers.
Every port is driven by a BUFx4 and loaded with 4 fF.

Floorplan
---------

Utilization is the standard-cell area over the core area less the SRAMs, as placed from the base netlist before the clock tree and repair.
The bank starts at 51%.
At 22,000 cells (about 3,400 um2) and two SRAMs (2 x 33.25 x 46.8 = 3,112 um2) its core is 3,400 / 0.51 + 3,112 = 9,780 um2, which is a square of about 99 um.
The early data completion adds about 8% of logic and takes the same outline to 51 x 1.08 = 55%.

The bank's pins sit on one edge, toward the top's spine.
Its two SRAMs are stacked along the opposite edge and mirrored, so that their pins face the logic, with room left at their pins for hold buffers.
The bank routes on M1 to M5, and its supply pins are on M5.

The top is a rectangle 1.5 times as wide as it is tall.
The four banks form two columns with a 12 um channel between the two banks of each column.
The west banks (``u_bank0`` north, ``u_bank1`` south) are placed R0 with pins east, and the east banks (``u_bank2`` north, ``u_bank3`` south) are mirrored with pins west.
With a 99 um bank and a 5 um margin the die is about 220 um tall (5 + 99 + 12 + 99 + 5) and 330 um wide, which leaves a spine of about 122 um between the columns for the top's logic.
The spine is the top's placement region, not a channel.
Directory ingress, the registers and the clock entry sit at its north end, under their pins.
Response ingress, the crossbar and the packer sit at its south end, with both flit-buffer SRAMs beside the packer and their pins toward it.
The pass-through enters on the west edge near mid-height, crosses the west banks on M6 to its first stage in the spine, and leaves over the east banks from its second stage.
The top routes on M1 to M7, and above the banks only on M6 and M7.

Power grid and IR drop
----------------------

The bank's grid has M1 rails and M5 straps, with its supply pins on M5.
The top's grid adds M6 and M7 straps over the whole die, which join the banks' M5 straps, and the top's supply pins are its M7 straps.
The static IR-drop limit of 3% per rail is shared as 1.5% in each bank and 1.5% in the top, because the drops of the two levels add.
Each SRAM is taken at 3 mW.

Clock tree
----------

The ``clk`` trunk runs down the spine.
Each bank has its clock pin at the middle of its spine edge.
The top's tree allows for the latency in the bank's timing views, so that port registers on both sides of the boundary are clocked within the skew limit.
The ``hclk`` tree stays in the north end of the spine.
SRAM clock pins are hung on the register tree.

Early data completion
---------------------

The second revision adds early data completion.
Once both data beats have arrived and only read-only sharers still owe acknowledgments, the bank sends the data completion at once and a final acknowledgment completion later.
It keeps a read-only mask in each entry and a second count of the acknowledgments still owed by the other agents, in the same loop.
The owner and every agent added by a late update are not known to be read-only.
Requests to one line still complete in the order in which they were taken (design review DR-15): early data is sent only for an entry with no unreleased predecessor on its line, and the entry's sent bit is set, and its successor released, only when its final acknowledgment completion is selected, with a flag of its own for data already sent.
The change is a patch applied to a copy of the frozen design, which keeps the top outline, pins, partition outlines and SRAM placement.
Both revisions are signed off.

Status
------

The RTL of this revision was first frozen at commit 29a8211.
The second review of the plan (design review DR-13 and DR-14) then changed the top's reset and credit start in commit dd4d42b: the new ``core_reset`` unit, and the ready, credit and ``cmp_valid`` registers in ``directory_ingress``, ``response_port`` and ``flit_queue``.
The bank's RTL did not change.
The RTL is frozen again at dd4d42b, and both levels were laid out from it.
A later change to the RTL needs a reason from a sign-off report, a review finding or a failing test, and is listed here with its commit.
