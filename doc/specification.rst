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
A beat is judged against the TID map in its response port's register, but matched to a tracker entry by its TID only in the bank, and it can wait in the port's queue in between while the two ports take turns at one bank.
Each queue entry therefore holds a stale bit, set when a new request writes the entry's TID into the map and cleared when the entry is written, and a stale beat is dropped and counted as unknown, so it is never counted for the new transaction.
A beat that leaves the queue in the cycle of that map write reaches B1 together with the request and is not matched to it.
Updates are not queued, and one judged before the map write reaches its bank ahead of the request.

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
The register side takes its own copy of the core reset from ``rst_n`` through a reset synchronizer on ``hclk`` and two more flops (STATUS bit 0), so it sees a short core reset only after the core has left it.
A flop on ``hclk``, cleared with that synchronizer and set one edge after its release, tells the core when STATUS bit 0 has risen even if the first of the two flops missed a short pulse.
The core serves a register request only once that flop is high, synchronized again on ``clk``, and until then holds its request synchronizer high, so a request that the register side raised before it saw the core reset gives no rising edge and never acts after the reset.
The flop falls with ``rst_n`` itself, not at an edge of ``hclk``, so this holds however long ``hclk`` goes without a rising edge across the reset.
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
No other register is added, and the entry's other state and the completion select do not change. The metal-only ECO of the layout makes the same change from spare cells: at the top two spare flops with their select, reset and read-back gates and nine buffers to the banks (one by the register, and one halfway to and one by each bank's pin), and in each bank the pin, a port buffer and two delay buffers, a spare flop, an inverter, four fan-out buffers and one AND-OR spare in front of each entry's ready bit (design review E-3).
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

1 GHz speed grade
-----------------

The 1 GHz grade is the second revision as it ships, with the early data completion and CONTROL bit 4 from both patches in ``eco/``, synthesized and laid out anew at a 1.0 ns core clock.
Every layer is new, and the grade keeps release 1.1's outlines, top pins and pin order, bank and SRAM places, 48 entries in each bank, and the function and cycle behaviour of every port, so its throughput and latency goals are those of the 800 MHz grade in cycles.
The fabric clock, the scan clocks and the uncertainty stay as they are.
The grade's limits keep the port delays of this specification in ps, take each SRAM at 3.75 mW, and share the static drop of 3% as 0.5% in each bank and 2.5% in the top (design review G-1 and G-2).
Its constraints are those of the 800 MHz grade with the 1.0 ns period and crossing bounds, and the bank's own port budgets below.

The grade's sign-off configurations (``collector_bank_1ghz`` and ``zorilla_rsp_1ghz``) include the locked limits, and the testbench runs at 1.0 ns under them before the grade is laid out.
Release 1.2 is the six 800 MHz configurations and the grade, all with the release bars.
If a grade target is still missed after three attempts, release 1.2 takes instead a recorded whole run of the grade that is open on that item alone, and the README says that the grade is not signed off and what limits it (design review G-4).

Budget
~~~~~~

Timed at 1.0 ns, the second revision's routed layouts miss by 211.6 ps in the bank and 104.3 ps at the top, with 1,296 and 2,488 endpoints failing, because they were synthesized and repaired for 1.25 ns.
The same sources synthesized, placed and routed at 1.0 ns by the unchanged flow in the frozen floorplan meet in the bank with 33.5 ps, and at the top miss only on 60 pass-through inputs, by up to 5.9 ps.
The budget is therefore taken from that trial, and the grade is a new layout of both levels at 1.0 ns with the changes below, each for a class that the trial leaves short or thin.
The trial was rebuilt after the bank's output hold budget below was added.
Between the previous build and the rebuilt one the port classes moved by up to 35 ps and the directory ingress by 78 ps, so a margin of a few ps in one trial says nothing about the next run, and the plan does not rely on one.
All figures are from the rebuilt trial in the 1 GHz grade's run record, on the flow's own extraction, which reads the bank about 17 ps worse than sign-off.

.. list-table:: Worst setup slack at 1.0 ns by class, slow corner (ps)
   :header-rows: 1

   * - Level
     - Class
     - Second revision
     - Trial
     - Change
   * - bank
     - completion select and chain release (B3)
     - -211.6
     - +43.3
     -
   * - bank
     - SRAM address of B3 (estimate)
     - -203.1
     - +33.5
     -
   * - bank
     - live count
     - -197.1
     - +80.4
     -
   * - bank
     - allocation of a request into an entry
     - -153.7
     - +54.7
     -
   * - bank
     - count loop (B2)
     - -134.9
     - +47.0
     -
   * - bank
     - TID match and update popcount (B1)
     - -97.4
     - +77.6
     -
   * - top
     - response inputs
     - -104.3
     - +1.3
     - port cells and hold delay
   * - top
     - response ingress and crossbar
     - -101.7
     - +48.7
     -
   * - top
     - directory ingress and TID map
     - -61.8
     - +13.8
     -
   * - top
     - packer into the flit register and the flit buffer (estimate)
     - -98.0
     - +25.7
     -
   * - top
     - pass-through inputs
     - -94.2
     - -5.9
     - port cells and hold delay
   * - top
     - pass-through outputs
     - -89.3
     - +29.0
     - port cells
   * - top
     - directory and update inputs
     - -36.6
     - +59.7
     -
   * - top
     - response credit outputs
     - -42.2
     - +55.9
     -
   * - top
     - completion outputs
     - -26.8
     - +65.2
     -

Count loop
~~~~~~~~~~

The loop's worst path at 1.0 ns runs from an entry's valid bit through the update step and the adder to the zero test and the same entry's done bit (``u_tracker.g_entry[42].u_entry.valid`` in the trial, ``g_entry[28]`` in the second revision).
Each stage is rounded to 0.1 ps, so a column can differ from its slack by that much.

.. list-table:: Worst count loop path into ``done`` (ps)
   :header-rows: 1

   * - Stage
     - Second revision
     - Trial
   * - read: the valid bit's clock to output and its fan-out buffers
     - 259.4
     - 167.6
   * - adjustment by a response and an update together: step and adder
     - 550.9
     - 511.9
   * - zero test and select
     - 169.9
     - 118.1
   * - write back: last gate and setup
     - 81.0
     - 78.5
   * - clock skew and uncertainty
     - 73.6
     - 76.9
   * - slack
     - -134.9
     - +47.0

Most of the clock stage is skew inside the entry, because the valid bit is clocked after the done bit (45.2 ps in the trial and 49.2 ps in the second revision).
The second count's zero test into the early-data ready bit closed with 62.3 ps in the rebuilt trial and 56.0 ps in the previous build, against 47.0 ps and 62.6 ps for the done bit, so its cost lies within the run-to-run spread.
No slack is reserved on the loop for a further change in this grade.

Thresholds
~~~~~~~~~~

The base bank is about 96% RVT, so faster cells are the first lever.
LVT has no cap and comes first.
SLVT is held to 25% of each level's cells, counted by the own SLVT check without fill, decap and taps.
At the typical corner of the power figures an LVT cell of these layouts leaks 12 to 18 times as much as an RVT cell and an SLVT cell 58 to 116 times, and both are counted in the grade's power.
Synthesis maps to RVT and LVT, and SLVT is taken only by the repair stages, for paths that a swap to LVT leaves short.
The repair swaps thresholds before it sizes up or buffers, because a swap keeps the cell's footprint and the bank has no room to grow: after repair the second revision's bank fills 85.4% of the area free of macros on sign-off's measure.

.. list-table:: Thresholds and cells after the routed repair
   :header-rows: 1

   * - Level
     - Second revision: RVT, LVT, SLVT
     - Trial: RVT, LVT, SLVT
     - Cells' leakage at the typical corner, second revision and trial
   * - ``collector_bank``
     - 95.4%, 4.1%, 0.5%
     - 88.8%, 9.4%, 1.8%
     - 7.8 uW, 13.9 uW
   * - ``zorilla_rsp``
     - 97.4%, 2.6%, 0.0%
     - 92.2%, 5.7%, 2.1%
     - 9.1 uW, 26.4 uW

The trial let synthesis use all three thresholds and ended far under the cap with 5,404.5 um2 of cells in the bank, 0.1% less than the second revision, so the order above trades at most its 1.8% of SLVT cells for LVT, and the grade's first run checks that the trial's slack holds with that order.
The bank's utilization in the specification's measure goes from 60.3% in the synthesized netlist to 68.3% after the scan swap, 72.1% placed, 76.9% after the clock tree and its repair, and 78.3% routed, against 60.1% to 78.4% in the second revision, and each run of the grade reports it at every stage.

Port paths
~~~~~~~~~~

The port delays stay this specification's, so the ports lose 250 ps of their 800 MHz margin.
In the trial every failing port path holds no logic, only the port cell, the hold repair's delay cells and the wire in front of the register.
These paths fail on hold delay, not on distance.
Each of the 60 failing pass-through inputs has 27.2 to 44.8 ps of hold slack at the fast corner, against the flow's hold margins of 15 ps and, after routing, 12 ps, and 59 of them pass through delay cells, which are about 2.5 times slower at the slow corner than at the fast one.
``pass_in[477]``, for example, has its register 4.0 um from the pin and passes five delay cells that take 217.7 ps at the slow corner, and it misses by 2.3 ps with 31.5 ps of hold slack.
The failing registers lie 4.0 to 143.0 um from their pins, and the five first-stage registers farthest from the west edge, up to 214 um, meet.
The hold repair also takes over the port cell.
On 16 of the failing inputs the port cell has become a delay cell, and on 33 delay cells stand between the pin and the port cell.
Where the port cell is still the flow's BUFx2, it is slow on a long wire (77.3 ps with a 141.5 ps slew to the register of ``pass_in[570]``, 84 um away), and ``pass_in[132]``, the one failing input without delay cells, reaches its register 123 um away through two BUFx2 cells in 157.5 ps.

.. list-table::
   :header-rows: 1

   * - Interface
     - Delay
     - Second revision
     - Trial
     - Plan
   * - Directory and updates, in and out
     - 0.50 ns
     - -36.6 ps
     - +59.7 ps
     - none
   * - Responses, in
     - 0.625 ns
     - -104.3 ps
     - +1.3 ps, headers +3.6 ps
     - port cells and hold delay
   * - Responses, out
     - 0.625 ns
     - -42.2 ps
     - +55.9 ps
     - none
   * - Completions, in and out
     - 0.56 ns
     - -26.8 ps
     - +65.2 ps
     - none
   * - Pass-through, in
     - 0.68 ns
     - -94.2 ps
     - -5.9 ps
     - port cells and hold delay
   * - Pass-through, out
     - 0.68 ns
     - -89.3 ps
     - +29.0 ps
     - port cells
   * - AHB-Lite
     - 2.0 ns on ``hclk``
     - +988.7 ps
     - +971.8 ps
     - none

The grade bounds the hold delay on the path from each core-clock input to its first register:

- Port paths are repaired for hold with the flow's own margins, 15 ps before routing and 12 ps in the routed repair, and never with a larger one.
- The port cells of the response and pass-through ports are LVT BUFx4 cells beside their pins, fixed so that no repair resizes them or places a cell between them and the pin. Any hold delay that a port path needs is placed after the port cell, next to its register, where the wire that the delay cell drives is short.
- A scripted step at the start of the routed repair stage removes delay cells from the port paths, the largest first, wherever the path's hold slack at the fast corner stays at or above 12 ps without them. The stage's setup and hold repairs then run as before.

On the failing input with the least excess, 15.2 ps of hold slack above the routed margin is worth about 38 ps at the slow corner, more than six times the trial's worst miss.
The pass-through stages stay where the placer puts them (in the trial the first stage is 62 um from the west edge on average and the second 41 um from the east edge).
Distance does not decide which port paths fail, and a register moved to its pin gives up wire delay that the hold repair would put back in slower delay cells.
Both stages keep their registers and the pass-through keeps its two cycles, with a full cycle between the stages (+83.0 ps in the trial).
The grade's run records the hold slack at the fast corner of each input class beside its setup slack.

Bank port budgets
~~~~~~~~~~~~~~~~~

Each interface of the bank gets the time that the top leaves it, measured at the top's side of the bank's pins from the mean clock arrival.
The 800 MHz budgets of 750 ps in and 500 ps out would leave an input 212 ps inside the bank at 1.0 ns, where the second revision's bank needs 393 ps from ``rsp_data`` to its beat register.
The hold budget of a functional input is 30 ps, because the top's registers reach the bank's inputs no earlier than 34.7 ps after the mean at the fast corner, so the bank no longer pads those inputs for a hold that the top already gives: the trial's bank has 221 delay cells on its inputs' worst paths, against 562 in the second revision's.
The functional outputs have a hold budget of 15 ps (design review G-11).
At the fast corner the top's registers behind them are clocked after the mean and need the data held up to 13.8 ps longer than the hold uncertainty covers (``cmp_data``, 13.7 ps in the trial), while a budget of 0 ps would promise only the uncertainty.
The chain ports take no hold budget, since they come from and go to the top's own pins.
The shift and capture modes keep the same hold budgets, because the same registers of the top drive and take these ports on the same tree in every mode, while the reset, which reaches the bank from the top's pin through the reset bypass in those modes, keeps none (design review G-13).

.. list-table:: Bank port budgets at 1.0 ns, outside the bank
   :header-rows: 1

   * - Ports
     - Setup
     - Hold
     - Top's time, second revision and trial
   * - ``dir_*``, ``upd_*`` in
     - 690 ps
     - 30 ps
     - 671 ps, 641 ps
   * - ``rsp_*`` in, but for the two below
     - 600 ps
     - 30 ps
     - 571 ps, 539 ps
   * - ``rsp_valid``, ``rsp_data_kind``
     - 450 ps
     - 30 ps
     - 339 ps, 439 ps
   * - ``cmp_credit``, ``cfg_*``, ``rst_n``
     - 650 ps
     - 30 ps
     - 624 ps, 474 ps
   * - ``scan_in``
     - 690 ps
     - 0 ps
     - 654 ps, 634 ps
   * - ``dir_*``, ``cmp_*``, ``sts_*`` out
     - 500 ps
     - 15 ps
     - 482 ps, 463 ps
   * - ``scan_out``
     - 500 ps
     - 0 ps
     - 828 ps, 689 ps

``rsp_valid`` and ``rsp_data_kind`` have a budget of their own because they enable the beat register's clock gate, which the tree clocks about 150 ps ahead of the registers.
The chain ports keep the directory's budget in the functional mode, and the path from a bank's last chain flop to the top's ``scan_out`` is held by the top's own timing (+76.2 ps in the trial).

Power grid
~~~~~~~~~~

The grid does not change.
Scaled from the second revision's sign-off runs (internal and switching power by 1.25, leakage unchanged, each SRAM at 3.75 mW), the block takes 124.1 mW at 1.0 ns, and the drops stay inside the grade's shares.

.. list-table:: Workload power and static drop at 1.0 ns (estimates)
   :header-rows: 1

   * - Level
     - Power
     - Drop, VDD and VSS
     - Share
   * - ``collector_bank``
     - 21.9 mW
     - 0.17%, 0.20%
     - 0.5%
   * - ``zorilla_rsp``, with its banks
     - 124.1 mW
     - 1.37%, 1.52%
     - 2.5%

Clock tree
~~~~~~~~~~

The trees are built as at 800 MHz, with a skew bound of 25 ps in the flow under the 30 ps across the levels within which the port registers on both sides of a bank boundary are held.
The trial's registers on those paths lie within 18.3 ps of their mean at the slow corner and 14.8 ps at the fast corner.
The grade uses no useful skew, because no path in the trial calls for it.
A later run may skew a register only for a path that it names, and the register must stay within the bound if it is on a port path.

RTL changes
~~~~~~~~~~~

No RTL change is planned for the grade.
Every class inside the levels meets at 1.0 ns in both trials, and the port paths that miss hold no logic for an RTL change to take out.
A change had been held in reserve for the response headers, moving the TID decode from in front of the port register ``arrived_select`` to behind ``arrived_header``, and it is dropped for two reasons (design review G-9).
It does not reach the thinnest header paths, because ``rsp0_header[15]`` (+3.6 ps in the trial) and ``rsp0_header[11]`` (+4.6 ps) end at ``arrived_header`` through delay cells alone, and after the move every TID bit would be a path of that kind.
It does not fit its new cycle either, because the decode with its fan-out buffer takes 85.9 ps (``rsp1_header[1]``) to 116.6 ps (``rsp0_header[3]``) in LVT and SLVT cells, while the worst path from ``arrived_select`` into the response queue and the crossbar has 60.6 ps.
The response headers are therefore treated like the other port paths, by the port cells and the bound on hold delay above.

Result
~~~~~~

The plan's changes are built into the grade's flow settings, and the fourth build, whose placement stage still lets the timing-driven placer swap cells to SLVT, is the grade's layout (runs/grade_1ghz.rst, The grade's layout).
Both grade configurations pass sign-off with the locked limits: the bank with +29.6 ps of setup and +3.5 ps of hold (on the reset input in the scan modes), and the top with +20.3 ps of setup and +11.5 ps of hold.
The bank's share of the static drop is met with 0.19%, the top's with 1.51% (VSS), and the block takes 126.7 mW in the testbench's workload, against the 124.1 mW scaled from the 800 MHz runs above.
The bank's utilization goes from 60.3% in the synthesized netlist to 77.1% after the routed repair, in the specification's measure.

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
