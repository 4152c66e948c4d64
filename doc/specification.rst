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
Shift pulses both clocks together, since every chain stays within one clock domain.
Capture pulses one clock domain per capture cycle, never ``clk`` and ``hclk`` together, because the ``clk`` tree is the longer one and a ``clk`` register fed from an ``hclk`` register would capture the value launched by the same pulse (design review G-3).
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

The outlines were frozen at RTL freeze, and their die areas are limits of the specification since (at most 10,450 um2 for the bank and 77,170 um2 for the top).
The flow draws them as below, measured on the final databases of runs bank_signoff3 and top_signoff4.

.. list-table:: Frozen outlines
   :header-rows: 1

   * - Level
     - Die
     - Die area
     - Core
     - Margin
     - Set by
   * - ``collector_bank``
     - 102.114 x 102.330 um
     - 10,449.3 um2
     - 99.954 x 100.170 um
     - 1.08 um (four rows) on every side
     - 50.8% starting utilization of the base netlist (the utilization check; the target is 51%), the core rounded up to whole sites and rows
   * - ``zorilla_rsp``
     - 340.254 x 226.800 um
     - 77,169.6 um2
     - 338.094 x 224.640 um
     - 1.08 um on every side, and 5 um from the die edge to the banks
     - two banks and their 12 um channel in height, rounded up to whole rows, and 1.5 times that in width, rounded up to whole sites

The top's outline follows from the bank's and is not set by a utilization of its own.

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

Spare cells
-----------

Both levels of both revisions carry spare cells, so that a fix found after the base layers are made can be made in metal alone.
The spares stand in groups, each of the same mix, and a group is placed on every point of a square grid over the core that has free rows within half a pitch.
Where rows lie out of reach of the grid (the channels, the edges beside the banks and the rows between the bank's SRAMs), a group is added at the nearest free row.

.. list-table:: Spare group
   :header-rows: 1

   * - Cell
     - Bank
     - Top
     - Use
   * - SDFHx1 (RVT)
     - 2
     - 2
     - a new register bit, of the scan flop that the design uses
   * - NAND2x1, NOR2x1 (LVT)
     - 2 each
     - 2 each
     - general logic
   * - AO21x1 (LVT)
     - 5
     - 3
     - an AND in front of a register, with the OR input left tied
   * - AO22x1 (LVT)
     - 1
     - 1
     - a hold or select multiplexer in front of a register
   * - INVx2 (LVT)
     - 2
     - 2
     - the true output of a register, whose flop has only QN
   * - BUFx8 (LVT)
     - 1
     - 1
     - fan-out, and a net across the bank or the spine
   * - TIEHIx1 (RVT)
     - 1
     - 1
     - a constant
   * - TIELOx1 (RVT)
     - 3
     - 3
     - ties for the group's inputs, up to 13 each

.. list-table:: Spare plan
   :header-rows: 1

   * - Level
     - Grid pitch
     - Groups
     - Cells
     - Reach
   * - Bank
     - 18 um
     - 24
     - 456
     - 26 um
   * - Top
     - 34 um
     - 54
     - 918
     - 45 um

The reach is the largest distance (Manhattan, to the farthest cell of the group) from any free row position to a whole group, that is a group whose cells are all unused.
In the routed layouts of release 1.1 the spares are 1.53% of the base bank's cells and 1.31% of the second revision's, and 1.70% and 1.68% of the tops', against a target of 1% to 2% (own spare check).

The mix is set by the fix that touches every tracker entry, such as a gate in front of each of the 48 early-eligible registers.
With five AND-OR cells a group, each entry of the bank finds a free one within the reach, each taken once.
The top holds few registers of that kind, so its groups carry three.

Every input of a spare is tied low through one of its group's ties, and every output is left open.
The gates, buffers and ties are marked so that repair leaves them alone.
The spare flops are not marked, because the tree builder stops at a marked register, and their clock pins are tied, so the tree builder does not see them.
They stay off the scan chains until used.
The flow creates the groups right after global placement, and legalization places them with the other cells.
A check reports the count of each cell against the plan and the largest distance from a row position to a whole group, and matches each tracker entry to a free AND-OR cell within the reach.

Early data completion
---------------------

The second revision adds early data completion.
Once a transaction's forwarded data has been counted and only read-only sharers still owe acknowledgments, the bank sends the data completion at once and a final acknowledgment when the transaction completes.
The read-only sharers are the agents of ``dir_sharers`` other than the owner and the requester.
The owner and every agent added by a late update are not known to be read-only, and neither is an agent outside ``dir_sharers`` whose response arrives before the update that names it.
The link ordering rule that this needs awaits the protocol architects' approval, so both revisions are delivered and the base revision ships on the first stepping if that approval is withdrawn.
What the ports and registers show in the second revision is given in the interface page (Second revision).

Entry state
~~~~~~~~~~~

Each tracker entry gains these fields.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Written
     - Use
   * - read-only mask
     - 16
     - at allocation, as ``dir_sharers`` with the owner's bit (when ``dir_owner_valid`` is set) and the requester's bit cleared
     - tells a response from a read-only sharer from any other
   * - second count
     - 6, signed
     - at allocation, 1 with an owner and 0 without; in B2
     - acknowledgments still owed by agents that are not read-only
   * - early-data ready bit
     - 1
     - cleared at allocation, and written in B2 in every cycle from the next values of the data bit, the second count's zero test, the awaited update and the done bit
     - the entry carries data, its second count is zero, it awaits no update, it has not completed and CONTROL bit 4 is set
   * - data-sent flag
     - 1
     - cleared at allocation, set in B3 when the entry's early data completion is selected
     - keeps the data from being sent twice and turns the final completion into a final acknowledgment

The read-only mask is written only at allocation and sits behind the entry's field clock gate with the tag.
A late update adds the popcount of ``upd_add`` to the second count as it does to the main count.
A counted response lowers the second count by one when the responding agent's bit is clear in the read-only mask, so a response from an agent that was never snooped, which may have overtaken its update, is taken as not read-only.
Like the main count, the second count is signed, and a response and an update for one entry in one cycle are both applied to both counts.
The data-sent flag is separate from the sent bit, which keeps its base meaning.

Count loop
~~~~~~~~~~

Both counts are computed side by side in the one-cycle B2 loop, each with its own adder and zero test, from the same update step and the same decision on whether the response counts.
Neither count waits for the other.
As in the base loop, each count sums its outcome with and without the response ahead, and the late duplicate test only selects between them.
The second count's select is the main count's select gated by the responding agent's bit of the read-only mask, which is read out of the agent mask alongside the duplicate test.
The loop writes the done bit as before and the early-data ready bit from the next values of both counts' zero tests, the data bit and the awaited update, so, while CONTROL bit 4 is set, the ready bit rises in the cycle after the owner's data is counted.
The read-only test is taken from the decoded agent mask beside the duplicate test, so the second count's select adds one gate to the first's, and the second adder adds load on the shared update step.
Nothing else in the loop waits for the other count.
The base revision kept 5% of the period (62.5 ps) of slack on the loop for this, and the second revision must still meet timing at sign-off.
The loop's slack is measured at the first placement of the second revision, before it is routed, and recorded with the worst paths.
The update popcount of B1 now drives both adders of every entry, which adds load but no level.

Completion select
~~~~~~~~~~~~~~~~~

An entry is complete when its main count is zero and no update is awaited, as in the base revision.
An entry is ready for an early data completion when its early-data ready bit is set, its chain wait is clear and its data-sent flag is clear.
An entry that still awaits an update is not ready for early data, because an agent that the update will add may already have answered and so hide another agent's debt in the second count (design review DR-17).
An entry is never complete and ready for early data at once, because the ready bit is cleared when the entry completes.
The two ready terms are ORed into the round-robin request of the entry, and B3 selects one completion a cycle as before.
The header kind is ``{split, data}``. The split bit is set when the selected entry is ready for early data or has its data-sent flag set, and the data bit is the entry's data bit with its data-sent flag clear. The same early term decides whether the selection sets the data-sent flag or, for a final completion, the sent bit.

.. list-table:: Completion kinds
   :header-rows: 1

   * - Kind
     - Completion
     - Selected when the entry is
     - Data flit
   * - 0
     - data-less completion
     - complete, without data
     - no
   * - 1
     - data completion
     - complete, with data, data-sent flag clear
     - yes
   * - 2
     - final acknowledgment
     - complete, data-sent flag set
     - no
   * - 3
     - early data completion
     - ready for early data
     - yes

Bit 0 of the kind says that a data flit follows, so the SRAM read in B3 and the packer's data flit start from it as in the base revision, and bit 1 marks a split completion.
Kinds 0, 1 and 2 are final completions.

Requests to one line still complete in the order in which they were taken (design review DR-15).
Early data is selected only for an entry whose chain wait is clear, that is, one with no unreleased predecessor on its line.
Selecting an early data completion sets only the data-sent flag.
The sent bit, the release of the successor and, once the header has left the output register, the retirement of the entry and the return of its entry credit all wait for the entry's final completion.
The tag match still leaves out only sent entries and, as in the base revision, takes the line's youngest entry (the one without a successor), so a new request to a line whose entries have not all sent their final completion chains behind the youngest of them, whether or not that entry has sent its early data.
The data-sent flag is set at the end of the cycle of selection, so an entry's early data completion and final acknowledgment are never selected in one cycle, and they leave the bank in the order of selection.
A successor's early data completion can be selected only after its predecessor's final completion, so on the link it follows that completion.
A CONTROL hold stops the bank selecting completions of every kind.

The early data completion takes the base latency path: beat 1 is counted in B2 at cycle 5, the completion is selected in B3 at cycle 6, and its header flit leaves at cycle 9 and its data flit at cycle 10, within the bound of 12.

Early data enable
~~~~~~~~~~~~~~~~~

Early data completion is enabled by CONTROL bit 4, which is 0 after every reset.
While the bit is clear no bank selects an early data completion, so every transaction ends with a single completion of kind 0 or 1, no final acknowledgment is sent, and the second revision behaves at its ports as the base revision.
This holds after power-up and after a core reset alone until software sets the bit, so the block never sends early data that software has not asked for (design review E-2).
The bit is held in the core domain beside the hold bits, so a register reset alone leaves it as it leaves them.

Every CONTROL write writes bits 4:0 together (design review E-1).
Software changes one of these bits by reading CONTROL, changing the bit and writing the value back.
A read of CONTROL returns the bit in bit 4, the hold bits in bits 3:0 and zero above.
In the base revision bit 4 reads 0 and a write to it has no effect.

.. list-table:: Registers of the early data enable
   :header-rows: 1

   * - Register
     - Clock
     - Reset
     - Loaded
   * - ``u_ahb.access_write_data[4]``
     - ``hclk``
     - none
     - from ``hwdata[4]`` with bits 3:0, at the edge that samples the write data of a core register access
   * - ``u_core_registers.cfg_early``
     - ``clk``
     - 0, by the core reset
     - from ``access_write_data[4]`` by a CONTROL write, in the same cycle as ``cfg_hold``
   * - ``u_ports.early_enable``, in each bank
     - ``clk``
     - none
     - from the bank's ``cfg_early`` input in every cycle
   * - ``early_ready``, the early-data ready bit of each entry
     - ``clk``
     - 0, by the core reset and at allocation
     - in B2 in every other cycle, from the entry's next state as before, ANDed with ``early_enable``

The top drives one ``cfg_early`` wire to a new input of that name on each of the four banks.
No other register is added, and the entry's other state and the completion select do not change. The metal-only ECO of the layout makes the same change from spare cells: at the top two spare flops with their select, reset and read-back gates and five buffers to the banks, and in each bank the pin, a port buffer and two delay buffers, a spare flop, an inverter, four fan-out buffers and one AND-OR spare in front of each entry's ready bit (design review E-3).
The bank's port register has no reset, like the bank's other field registers at its ports.
It holds no stale 1 after a core reset, because the top's bit is 0 from the edge at which the core reset acts, the port register follows one edge later, and the entries leave their own reset one edge after the top.

A CONTROL write is taken by the core domain at one rising edge of ``clk``, edge 0 below.
That edge lies 7.5 to 10 ns after the edge of ``hclk`` that samples ``hwdata``, or later when the crossing is still settling from the previous access, and more than 15 ns before the edge of ``hclk`` at which the write's data phase ends with ``hreadyout`` high.

.. list-table:: Edges of ``clk`` after a CONTROL write
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - ``cfg_early`` takes the written bit 4
   * - 1
     - each bank's port register ``early_enable`` takes it
   * - 2
     - every entry's early-data ready bit is written with it
   * - 3
     - the first B3 selection that sees it ends, setting the data-sent flag of an entry chosen for early data
   * - 6
     - earliest edge at which the header flit of that early data completion is loaded into the output flit register (three cycles after B3, as in the latency table)

Every completion selected after the write's data phase has ended therefore sees the new value of bit 4.
The hold bits act one edge sooner, on the selection that ends at edge 2, because they reach B3 without passing through the entry's ready bit.

The ready bit is written in every cycle from the entry's state, so it follows the bit and holds no decision of its own.
A ready bit written at edge 1 or earlier takes the old value of bit 4, and one written at edge 2 or later the new value.
A transaction becomes eligible at the edge that ends the B2 cycle in which its last condition is met (usually beat 1 of the owner's data, the last acknowledgment from an agent that is not read-only, or the update with ``upd_last``).
Where the bit changes around that edge the outcome is as follows.

.. list-table:: A change of bit 4 as a transaction becomes eligible
   :header-rows: 1

   * - Change
     - Eligible at
     - Outcome
   * - set
     - edge 1 or earlier, and not yet complete at edge 2
     - The ready bit is set at edge 2, and the early data completion can be selected from the selection that ends at edge 3.
   * - set
     - edge 2 or later
     - As with the bit set long before, the ready bit is set at that edge.
   * - clear
     - edge 1 or earlier
     - The ready bit is set at that edge and cleared at edge 2. Early data is sent only if a selection ending at edge 2 or earlier chose it, as it does for an uncontended entry that is eligible at edge 1. Otherwise the transaction ends with one data completion (kind 1).
   * - clear
     - edge 2 or later
     - The ready bit is never set, and the transaction ends with one data completion (kind 1).

A transaction whose early data completion has been selected before the clear has its data-sent flag set and is not affected by it.
It ends with its final acknowledgment (kind 2) when it completes.
A transaction that was ready for early data but not selected by edge 2, because it was held by CONTROL, waited on its chain or found no packer credit, loses the ready bit at edge 2.
It ends with one data completion (kind 1), unless the bit is set again before it completes, in which case it is ready again at edge 2 of that write.

These counts and outcomes were derived from the RTL and confirmed in a directed simulation of the patched sources, in which the change fell from five edges before to six edges after the transaction became eligible, for a set and for a clear.

Ports and packer
~~~~~~~~~~~~~~~~

``collector_bank`` gains one output, ``cmp_split``, registered like the other completion outputs.
With ``cmp_data_kind`` it gives the header kind, ``{cmp_split, cmp_data_kind}``.
An early data completion takes a packer credit and is followed by the 512-bit line, as a data completion is.
``dir_credit`` follows final completions only.

The packer writes ``{cmp_split, cmp_data_kind}`` into the header's kind field, and each of its input buffer entries grows by one bit.
A final acknowledgment is a data-less header and is placed three to a 128-bit slot like the others.
An early data completion is followed by one data flit, in position order, like a data completion.
The top's ports do not change, and ID reads 0x5A52_0002.

Size
~~~~

The second revision adds about 8% of logic, most of it in the 48 entries and a little in the packer.
In the frozen bank outline this takes the bank from 51% to about 55% (see Floorplan).

Build
~~~~~

The second revision is built as an ECO of the frozen design.
The frozen RTL, testbench and flow scripts stay unchanged, so make still rebuilds the base revision's databases from them.
The RTL and testbench changes are patches in ``eco/`` that make applies to a copy.
The second revision's flow synthesizes both levels from the patched copy, takes the outline, pins, taps, blockages and macro placement from the frozen floorplan databases, and places and routes both levels again, the banks at about 55%.
These stay as frozen:

- the top outline
- the top's pins, with their shapes, layers and order
- the partition outlines and their positions in the top
- both flit-buffer SRAMs and the two SRAMs of each bank

The bank's pins may move, and ``cmp_split`` adds one.
The second revision has its own sign-off configuration with the same limits, a table of the frozen items and targets of its own.
Both revisions are signed off, and a script shows that their top pins, outlines and macro placement are identical.

Status
------

The RTL of this revision was first frozen at commit 29a8211.
The second review of the plan (design review DR-13 and DR-14) then changed the top's reset and credit start in commit dd4d42b: the new ``core_reset`` unit, and the ready, credit and ``cmp_valid`` registers in ``directory_ingress``, ``response_port`` and ``flit_queue``.
The bank's RTL did not change.
The RTL is frozen again at dd4d42b, and both levels were laid out from it.
A later change to the RTL needs a reason from a sign-off report, a review finding or a failing test, and is listed here with its commit.

A review finding then asked that no RTL outside ``rtl/lib`` name a kit cell.
In commit 3815d4c the inverter and AO22 cells of the test-mode reset bypass moved from ``core_reset`` and ``reset_synchronizer`` into one wrapper, ``reset_bypass`` in ``rtl/lib``, with one AO22 for each reset that it selects.
The logic did not change.
The top's synthesized netlist of the new RTL was proved equal to that of dd4d42b, register by register and with no input held, and the two differ only in the names of the seven bypass cells (``u_core_reset.u_bypass`` became ``u_core_reset.u_bypass.g_lane[0].u_select``, for example).
The base revision's RTL is frozen at 3815d4c, and its layout and sign-off figures come from it.
The second revision is a patch on this RTL (see Early data completion).
