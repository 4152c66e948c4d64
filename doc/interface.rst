Zorilla-RSP interface
=====================

Zorilla-RSP collects the snoop responses of one home agent and packs completions into 512-bit link flits.
This page gives everything that can be seen at the ports of the top ``zorilla_rsp`` and of the partition ``collector_bank``, and at the AHB-Lite registers.
A testbench is written from it alone.

Conventions
-----------

Every port of the core domain is sampled and driven on the rising edge of ``clk``, and every AHB-Lite port on the rising edge of ``hclk``.
A valid and ready pair transfers in a cycle in which both are high.
A credit port carries one credit in each cycle in which it is high.
Agents are numbered 0 to 15 and a sharer or agent mask has bit *n* for agent *n*.
A transaction is named by its transaction ID (TID, 0 to 255).

Ports of ``zorilla_rsp``
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - north
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - north
     - core reset, active low, asserted asynchronously
   * - ``hclk``
     - in
     - 1
     - north
     - fabric clock, 200 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - north
     - register reset, active low, asserted asynchronously
   * - ``dir_valid``, ``dir_ready``
     - in, out
     - 1, 1
     - north
     - directory request handshake
   * - ``dir_tid``
     - in
     - 8
     - north
     - TID of the request
   * - ``dir_addr``
     - in
     - 46
     - north
     - line address
   * - ``dir_requester``
     - in
     - 4
     - north
     - requesting agent
   * - ``dir_sharers``
     - in
     - 16
     - north
     - every agent that holds the line, the owner included
   * - ``dir_owner_valid``, ``dir_owner``
     - in
     - 1, 4
     - north
     - the agent that will forward the line, if any
   * - ``dir_late``
     - in
     - 1
     - north
     - a late sharer update will follow for this TID
   * - ``upd_valid``, ``upd_ready``
     - in, out
     - 1, 1
     - north
     - late sharer update handshake
   * - ``upd_tid``
     - in
     - 8
     - north
     - TID that the update belongs to
   * - ``upd_add``
     - in
     - 16
     - north
     - agents added to the snoop set
   * - ``upd_last``
     - in
     - 1
     - north
     - the last update for this TID
   * - ``rsp0_valid``, ``rsp1_valid``
     - in
     - 1
     - south
     - a response beat is on the port
   * - ``rsp0_header``, ``rsp1_header``
     - in
     - 32
     - south
     - response header, see `Response beats`_
   * - ``rsp0_data``, ``rsp1_data``
     - in
     - 256
     - south
     - half of a forwarded line (data responses only)
   * - ``rsp0_credit``, ``rsp1_credit``
     - out
     - 1
     - south
     - returns one response credit to the sender
   * - ``cmp_valid``
     - out
     - 1
     - south
     - a flit is on ``cmp_flit``
   * - ``cmp_flit``
     - out
     - 512
     - south
     - completion flit, see `Completion flits`_
   * - ``cmp_credit``
     - in
     - 1
     - south
     - returns one link credit to the block
   * - ``pass_in``
     - in
     - 576
     - west
     - mesh stop bus, entering
   * - ``pass_out``
     - out
     - 576
     - east
     - mesh stop bus, leaving
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - north
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata``, ``hresp``
     - out
     - 1, 32, 1
     - north
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - north
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40, 40
     - north
     - scan chains: bank *k* at bits 8k to 8k+7, the top's own at 32 to 39 (39 on ``hclk``)

In functional mode ``scan_en`` and ``test_mode`` are low. ``scan_out`` is low until the chains are stitched.

Directory requests
------------------

A request is taken in a cycle in which ``dir_valid`` and ``dir_ready`` are high.
``dir_ready`` comes from a register.
It is high in every cycle in which every one of the four banks has a tracker entry reserved for one more request, and only then, so a request that has been taken is never refused later.
A request to one nearly full bank therefore also holds back requests to the other banks.
The directory may change or withdraw a request until it is taken.

The line address is hashed to a bank:

``bank = dir_addr[1:0] ^ dir_addr[3:2] ^ dir_addr[5:4] ^ dir_addr[7:6]``

The directory must keep these rules.
The block's behaviour is not specified when one is broken, except that a beat or update whose TID is not live is dropped and counted in ``ERR_UNKNOWN``.

* The TID of a request is not live. A TID is live from its request transfer until the header flit of its completion has left on ``cmp_flit``.
* ``dir_sharers`` contains the owner when ``dir_owner_valid`` is high, and the owner is not the requester.
* A late update and every response for a TID come after the cycle of that TID's request transfer.
* A late update names only agents that were not yet snooped for that TID (neither in ``dir_sharers`` nor in an earlier update), and never the requester.
* A request with ``dir_late`` low gets no update, and no update follows the one with ``upd_last``.
* Only the last update of a TID may name no agent.
* Every agent that responds was snooped, either through ``dir_sharers`` or through an update, which may still be on its way. A response from an agent that was never snooped can't be told from one that overtook its update, so it is counted.
* Every update and response for a TID, a faulty one included, reaches the block before the TID is used again.

Late sharer updates
-------------------

An update is taken in a cycle in which ``upd_valid`` and ``upd_ready`` are high.
``upd_ready`` comes from a register and is high in every cycle out of reset, because the banks take one update in every cycle.
An update adds the agents in ``upd_add`` to the transaction's snoop set.
It may arrive before or after the responses of the agents that it adds.
The update with ``upd_last`` high ends the updates of a TID.

Response beats
--------------

A response beat is present in a cycle in which ``rspN_valid`` is high.
The sender holds a credit counter for each port, which is zero while ``rst_n`` is low, grows by one in each cycle in which ``rspN_credit`` is high, and falls by one for each beat sent.
A beat may be sent only while the counter is above zero, and a credit seen in one cycle may be spent in the next.
After the core reset ends the block waits 16 cycles, then grants four credits on each port, one a cycle, and then one credit for each beat that leaves its port's queue, whether the beat was used or dropped.
In functional mode ``rspN_credit`` is first sampled high at the 23rd rising edge of ``clk`` after ``rst_n`` rises, and the fourth credit by the 30th (in test mode, the 18th and the 25th).
A sender leaves its own reset at an edge of its own, and must count credits from the 23rd rising edge after ``rst_n`` rises at the latest (see `Resets`_).
It never holds more than four beats of one port.

An acknowledgment is one beat.
A data response is two beats on one port in consecutive cycles: beat 0 carries bits 255 to 0 of the line and beat 1 bits 511 to 256.
Both beats carry the same header except for the beat bit.

.. list-table:: Response header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``tid``
     - TID
   * - 11:8
     - ``agent``
     - responding agent
   * - 12
     - ``data``
     - 0 for an acknowledgment, 1 for a data response
   * - 13
     - ``beat``
     - beat number of a data response, 0 for an acknowledgment
   * - 14
     - ``dirty``
     - the forwarded line is modified
   * - 15
     - ``shared``
     - the responder keeps a shared copy
   * - 17:16
     - ``error``
     - error reported by the responder (0 for none)
   * - 18
     - ``trace``
     - trace tag
   * - 31:19
     - reserved
     - must be zero

Each beat is judged alone, in this order.

#. A beat whose reserved field is not zero is dropped and counted in ``ERR_HEADER``.
#. A beat whose TID is not live, or whose transaction has already completed, is dropped and counted in ``ERR_UNKNOWN``.
#. An acknowledgment, or beat 1 of a data response, from an agent whose bit is already set in the transaction's acknowledged mask is dropped and counted in ``ERR_DUPLICATE``. The mask starts with the requester's bit set, so a response from the requester is a duplicate.
#. Beat 1 of a data response from an agent other than the recorded owner, or for a transaction without an owner, is dropped and counted in ``ERR_OWNER``.
#. Otherwise an acknowledgment, or beat 1 of a data response, is counted: the agent's bit is set in the acknowledged mask, the outstanding count falls by one, and the header's ``dirty``, ``shared``, ``error`` and ``trace`` are ORed into the transaction's completion header.

Beat 0 of a data response is not counted.
Its data is kept only if it passes rules 1 and 2 and comes from the recorded owner while the owner's bit is still clear, and beat 1's data the same way.
A rejected beat never changes the held line.
If beat 0 alone is dropped and beat 1 is counted, the first half of the completion's line is not specified.

A transaction carries data if one data response was counted for it.

Counting and completion
-----------------------

A transaction's outstanding count starts at the number of agents in ``dir_sharers`` other than the requester.
A counted response lowers it by one and an update raises it by the number of agents in ``upd_add``.
The count is signed, because an update may come after the responses of the agents that it adds.
A response and an update for one transaction in one cycle are both applied in that cycle, and the outcome is the same as in either order.

A transaction completes when its count is zero and no update is awaited.
A request whose count starts at zero and that awaits no update completes without any response.
An acknowledgment from the owner is counted like any other, and the completion then carries no data.
An update is awaited from a request with ``dir_late`` until an update with ``upd_last`` has been taken.
Once it has completed, further beats and updates for its TID are unknown (rule 2), until the TID is used again.

Completions to one line
-----------------------

Requests to one line address go to one bank and complete in the order in which they were taken, whatever the order of their responses.
A request whose line has a transaction in the bank whose completion has not yet been selected waits, once its own count is zero, until that completion has gone to the packer.
Completions to different lines may leave in any order.

Completion flits
----------------

The block sends a flit in a cycle in which ``cmp_valid`` is high.
It holds a link credit counter, which is zero while the core is in reset, grows by one in each cycle in which ``cmp_credit`` is high, and falls by one for each flit sent.
``cmp_valid`` is high only while the counter is above zero.
The block counts ``cmp_credit`` from the sixth rising edge of ``clk`` after ``rst_n`` rises (the first in test mode).
The link may hold at most 127 credits outstanding at the block, and must not return a credit before the sixth rising edge of ``clk`` after ``rst_n`` rises; a link end that waits 16 cycles after its own reset ends, as the block does, meets this however late its synchronizer releases it.

A flit is a header flit or a data flit.
A header flit holds one to twelve completion headers of 42 bits, three to each 128-bit slot.
Header *i* (0 to 11) of a flit lies in slot *s* = *i* / 3 at position *p* = *i* mod 3, at bits ``128*s + 42*p + 41`` down to ``128*s + 42*p``.
Headers fill positions 0 upwards with no gap, and every position after the last and bits 127 and 126 of each slot are zero.
The flits that follow a header flit are one data flit for each data completion in it, in position order, with nothing between them.
The next flit after them is a header flit.
A data flit carries a line, with bits 255 to 0 from the owner's beat 0 and bits 511 to 256 from beat 1.

.. list-table:: Completion header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``valid``
     - 1 in every header
   * - 2:1
     - ``kind``
     - 0 data-less completion, 1 data completion; 2 and 3 are not used in this revision
   * - 10:3
     - ``tid``
     - TID
   * - 14:11
     - ``requester``
     - requesting agent, from the request
   * - 30:15
     - ``acked``
     - acknowledged mask: the requester and every agent whose response was counted
   * - 31
     - ``dirty``
     - OR of the counted responses' ``dirty``
   * - 32
     - ``shared``
     - OR of the counted responses' ``shared``
   * - 34:33
     - ``error``
     - OR of the counted responses' ``error``
   * - 35
     - ``trace``
     - OR of the counted responses' ``trace``
   * - 37:36
     - ``bank``
     - bank that held the transaction
   * - 41:38
     - reserved
     - zero

How completions are grouped into header flits is free.
A flit that waits for a link credit is held in the flit buffer of 64 flits, and flits leave in the order in which the packer formed them.
When the buffer is full the packer stops taking completions, so the banks hold theirs, and new requests are held off once a bank's entries are all in use.

Throughput and latency
----------------------

The block takes a response beat in every cycle on each port while the two ports' beats go to different banks.
Two ports that send to one bank at once take it in turn, because a port that wins the bank against the other gives the other priority the next time both send to it, and a data response holds the bank for both beats.
The block sends a flit in every cycle while it has one and holds a credit.
Without contention, the last flit of a completion leaves at most 12 cycles after its last response beat is on the port.

Pass-through
------------

``pass_out`` is ``pass_in`` two cycles of ``clk`` earlier.
It has no reset and keeps running while ``rst_n`` is low.

Registers
---------

The registers are an AHB-Lite slave on ``hclk``.
A transfer is taken when ``hsel``, ``hready`` and ``htrans[1]`` are high.
Only word transfers are served: a transfer with ``hsize`` other than 2, with ``haddr[1:0]`` not zero or to an offset that is not in the table gets the two-cycle ERROR response.
ID and STATUS answer with no wait state.
The other registers are in the core domain, and their transfers have wait states while the access crosses to ``clk`` and back.
While STATUS bit 0 is high, a transfer to a core register gets the ERROR response. One that is waiting when ``rst_n`` falls ends with either response, and in neither case acts after the core reset.
A write to a read-only register is ignored with an OKAY response.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x5A52_0001
     - block and revision
   * - 0x004
     - STATUS
     - RO
     - 
     - bit 0 is high while the core is in reset, as seen in ``hclk`` (see `Core reset alone`_); a register reset does not change it
   * - 0x008
     - CONTROL
     - RW
     - 0
     - bits 3:0 hold completions: while bit *k* is set bank *k* selects no completion; bit 4 reads 0 in this revision (see `Registers in the second revision`_)
   * - 0x00C
     - ERR_HEADER
     - RC
     - 0
     - beats dropped for a reserved field, 16 bits, saturating
   * - 0x010
     - ERR_UNKNOWN
     - RC
     - 0
     - beats and updates dropped for an unknown TID, 16 bits, saturating
   * - 0x014
     - ERR_DUPLICATE
     - RC
     - 0
     - responses dropped as a second acknowledgment, 16 bits, saturating
   * - 0x018
     - ERR_OWNER
     - RC
     - 0
     - data responses dropped as not from the owner, 16 bits, saturating
   * - 0x01C
     - LIVE
     - RO
     - 0
     - tracker entries in use: bank 0 in bits 6:0, bank 1 in 14:8, bank 2 in 22:16, bank 3 in 30:24
   * - 0x020
     - FLITS
     - RO
     - 0
     - flits in the flit buffer in bits 6:0, link credits held in bits 22:16
   * - 0x024
     - COMPLETIONS
     - RC
     - 0
     - completion headers sent, 32 bits, wrapping

RC registers are read-only and cleared by a write of any value.
A clearing write acts at edge 0, as a CONTROL write does (specification, Early data enable), and a header whose flit is on ``cmp_flit`` at the edge before edge 0 or later is counted after the clear.
Each count follows the port events that it counts by a few cycles of ``clk``, so a read, or a clear, may or may not include the events of the last few cycles before it.
Only bits 3:0 of ``hwdata`` are used, by CONTROL, and bits 4:0 in the second revision.
A CONTROL write writes all of them, so software changes one bit by read, modify and write.
``htrans[0]`` is ignored, since a sequential transfer is served like a non-sequential one.
Other bits read as zero.
Counts are exact in the core domain and are read through the crossing, so a read returns the value of one cycle of ``clk`` during the transfer.

Resets
------

``hresetn`` is asserted asynchronously and released through a two-stage synchronizer on ``hclk``: the register reset ends at the second rising edge of ``hclk`` after ``hresetn`` rises.

``rst_n`` is caught asynchronously, so that a low pulse of any length resets the core, but it acts on the ports and on the core only at rising edges of ``clk``.
``dir_ready``, ``upd_ready``, ``rsp0_credit``, ``rsp1_credit`` and ``cmp_valid`` come from registers and change only at a rising edge of ``clk``.
After ``rst_n`` falls, they are low from the third rising edge of ``clk`` (the fourth if ``rst_n`` falls within the setup time of the first), and the core reset acts from the edge after that.
No port therefore takes a transfer at an edge at which the logic behind it is in reset.
At power-up, with ``rst_n`` low as ``clk`` starts, the same holds from the first rising edge of ``clk``: the five outputs may take any value at the first two edges and are low from the third.
A transfer taken at an edge after ``rst_n`` fell but before the core reset acts is lost with every other.
The core reset ends at the fifth rising edge of ``clk`` after ``rst_n`` rises: ``dir_ready`` and ``upd_ready`` rise at that edge, and the first transfer can be taken at the sixth.

The link-layer ends of the three credit ports share ``rst_n`` but leave reset through synchronizers of their own, so their releases and the block's can lie cycles apart.
Each end that grants credits waits 16 cycles after its own reset ends before its first credit: the block's first response credit is at the 23rd rising edge after ``rst_n`` rises, and it counts link credits from the sixth.
A sender may thus leave reset as late as the 23rd edge, 17 cycles after the core, and a link end at any edge, and no credit is lost.

``test_mode`` bypasses the synchronizers: while it is high, each reset pin acts on its domain directly.
The core and its ports are then in reset at every rising edge of ``clk`` at which ``rst_n`` is low.
``rst_n`` must then be low at two or more rising edges of ``clk`` and at one or more of ``hclk``, because each bank registers it once and the register side samples it on ``hclk``.
The core is out of reset at the first rising edge of ``clk`` after ``rst_n`` rises, the ready outputs rise at that edge, and the first transfer can be taken at the second.
A transfer offered at the first edge after ``rst_n`` falls is lost.
STATUS bit 0 then rises at the second rising edge of ``hclk`` after ``rst_n`` falls and falls at the second after it rises.
The register domain is out of reset at the first rising edge of ``hclk`` after ``hresetn`` rises.
With ``test_mode`` high and ``scan_en`` low the block otherwise behaves as in functional mode.

Core reset alone
~~~~~~~~~~~~~~~~

``dir_ready``, ``upd_ready``, ``rsp0_credit``, ``rsp1_credit`` and ``cmp_valid`` fall at the third or fourth rising edge of ``clk`` after ``rst_n`` falls, one edge before the core reset acts, and stay low until the core reset has ended.
Every transaction, queued beat and buffered flit is lost, every count and counter in the core domain is cleared, and CONTROL returns to zero.
The link-layer ends of the three credit ports share ``rst_n``, so the senders' response credits and the block's link credits both start from zero, and each granting end waits before its first credit as `Resets`_ gives.
``pass_out`` keeps following ``pass_in``.
On the AHB-Lite side STATUS bit 0 rises within three cycles of ``hclk``, transfers to core registers end with the ERROR response, and ID and STATUS are served as usual.
In the first cycle after the core reset ends, ``dir_ready`` and ``upd_ready`` are already high and a request can be taken.
STATUS bit 0 falls at the fourth rising edge of ``hclk`` after ``rst_n`` rises, or at the fifth if ``rst_n`` rises within the recovery time of the first.
A read of STATUS taken at that edge still returns bit 0 high, and one taken at the next edge returns it low.
The edge is counted from ``rst_n`` and not from the end of the core reset, because the register side takes its copy of the core reset from the pin.
A transfer to a core register is served once STATUS bit 0 has fallen, so the first one that can be served is taken at the edge after the fall.

Register reset alone
~~~~~~~~~~~~~~~~~~~~

While ``hresetn`` is low, ``hreadyout`` is high, ``hresp`` is low and no transfer is taken.
The core domain is not affected: CONTROL and the counts keep their values and traffic goes on.
A write that was waiting for the crossing when ``hresetn`` fell may or may not take effect.
In the first cycle after the register reset ends a transfer is taken and served as usual.
A transfer must not be offered before the third rising edge of ``hclk`` after ``hresetn`` rises; one offered earlier is not taken, and its data phase ends with the OKAY response.

Ports of ``collector_bank``
---------------------------

The bank is the partition placed four times as ``u_bank0`` to ``u_bank3``.
Its ports are registered on both sides of the boundary, and it runs on ``clk`` with the core reset already synchronized.
``rst_n`` is sampled synchronously.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock and synchronized core reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan
   * - ``dir_valid``, ``dir_tid``, ``dir_addr``, ``dir_requester``, ``dir_sharers``, ``dir_owner_valid``, ``dir_owner``, ``dir_late``
     - in
     - 1, 8, 46, 4, 16, 1, 4, 1
     - a request for this bank
   * - ``dir_credit``
     - out
     - 1
     - one entry credit, returned as an entry is released
   * - ``upd_valid``, ``upd_tid``, ``upd_add``, ``upd_last``
     - in
     - 1, 8, 16, 1
     - an update for this bank
   * - ``rsp_valid``, ``rsp_tid``, ``rsp_agent``, ``rsp_data_kind``, ``rsp_beat``, ``rsp_dirty``, ``rsp_shared``, ``rsp_error``, ``rsp_trace``
     - in
     - 1, 8, 4, 1, 1, 1, 1, 2, 1
     - a response beat for this bank, header fields as at the top
   * - ``rsp_data``
     - in
     - 256
     - beat data
   * - ``cmp_valid``, ``cmp_data_kind``, ``cmp_tid``, ``cmp_requester``, ``cmp_acked``, ``cmp_dirty``, ``cmp_shared``, ``cmp_error``, ``cmp_trace``
     - out
     - 1, 1, 8, 4, 16, 1, 1, 2, 1
     - a completion to the packer, header fields as at the top
   * - ``cmp_data``
     - out
     - 512
     - the held line of a data completion
   * - ``cmp_credit``
     - in
     - 1
     - one packer input credit
   * - ``cfg_hold``
     - in
     - 1
     - select no completion
   * - ``sts_live``
     - out
     - 7
     - tracker entries in use
   * - ``sts_unknown``, ``sts_duplicate``, ``sts_owner``
     - out
     - 1, 1, 1
     - one dropped beat or update of each kind

The top starts with ``N_ENTRIES`` entry credits for each bank and sends a request only while it holds one.
The bank starts with as many packer credits as the packer's input buffer has entries (two) and sends a completion only while it holds one.
A bank takes one request, one update and one response beat in every cycle.
Request, update and response beat each take the same number of cycles from their port at the top to the bank's pins.
The bank writes a new entry at the end of the cycle after the request reaches its port registers, so an update or beat that reaches the bank's pins one cycle after its request is matched to that entry.
The bank registers ``rst_n`` once, so it leaves reset one cycle after ``rst_n`` rises at its pin.
``dir_credit`` is high for one cycle for each released entry, in the cycle after that entry's completion was on ``cmp_valid``.
``cmp_data`` is valid only in a cycle in which ``cmp_valid`` and ``cmp_data_kind`` are high.
``sts_unknown``, ``sts_duplicate`` and ``sts_owner`` are high for one cycle for each drop of their kind.
An update and a beat can both be dropped as unknown in one cycle, and the second pulse of ``sts_unknown`` then follows in a later cycle.

Second revision
---------------

The second revision adds early data completion.
Everything on this page holds for it except what this section gives, and the ports of ``zorilla_rsp`` do not change.

Early data completion
~~~~~~~~~~~~~~~~~~~~~

The read-only sharers of a transaction are the agents in ``dir_sharers`` other than the owner and the requester.
Every other agent is taken as not read-only: the owner, each agent added by an update, and an agent outside ``dir_sharers`` whose response is counted before the update that names it.
Besides its outstanding count, each transaction has a second count of the acknowledgments owed by agents that are not read-only.
It starts at 1 for a request with ``dir_owner_valid`` and at 0 otherwise, rises by the number of agents in ``upd_add`` with each update, and falls by one with each counted response from an agent that is not read-only.
It is signed, and a response and an update for one transaction in one cycle are both applied to both counts.

A transaction is eligible for early data while all of these hold:

- it carries data, that is, beat 1 of the owner's data response has been counted
- it has not completed
- no update is awaited for it
- its second count is zero
- no earlier transaction on its line is still waiting for its final completion
- it has not sent an early data completion
- CONTROL bit 4 is set (see `Registers in the second revision`_)

An awaited update holds early data back, because an agent that the update will add may already have answered, and its counted response would then hide in the second count the acknowledgment that another agent still owes (design review DR-17).
An eligible transaction sends an early data completion (kind 3), followed by its data flit, and a final acknowledgment (kind 2) once it completes.
A transaction that completes before an early data completion has been sent ends with one completion, as in the base revision.
While CONTROL bit 4 is set, a transaction is split unless it completes first, and which of the two endings it gets is free except in the case bounded under `Throughput and latency in the second revision`_.

.. list-table:: Completion kinds in the second revision
   :header-rows: 1

   * - ``kind``
     - Completion
     - Sent when
     - Data flit
   * - 0
     - data-less completion
     - the transaction completes without data
     - no
   * - 1
     - data completion
     - the transaction completes with data and has sent no early data completion
     - yes
   * - 2
     - final acknowledgment
     - the transaction completes after its early data completion
     - no
   * - 3
     - early data completion
     - the transaction is eligible
     - yes

Kinds 0, 1 and 2 are final completions, and every transaction has exactly one.
A header of kind 2 is placed like any other header, three to a 128-bit slot.
A header of kind 3 is followed by its data flit in position order, as a data completion is, and the flit holds the owner's line as given under `Completion flits`_.

Every header carries ``valid``, ``kind``, ``tid``, ``requester`` and ``bank`` as in the base revision.
A final completion, of any of the three kinds, carries the complete ``acked`` mask and the OR of every counted response's ``dirty``, ``shared``, ``error`` and ``trace``.
The early data completion carries the ``acked`` mask as it stood when the completion was sent, which holds at least the requester and the owner and lies within the final acknowledgment's mask.
Its ``dirty``, ``shared``, ``error`` and ``trace`` are the OR of the counted responses of exactly the agents in that mask.

Order and TIDs
~~~~~~~~~~~~~~

Completions to one line leave in the order in which their requests were taken, and a split transaction's two completions keep that place together.
On ``cmp_flit`` every completion of a transaction comes after the final completion of every earlier transaction on its line, and its early data completion comes before its final acknowledgment, in an earlier header flit.
A request taken while an earlier transaction on its line has sent its early data but not its final acknowledgment waits behind that transaction.
Completions to different lines may leave in any order.

A TID is live from its request transfer until the header flit with its final completion has left on ``cmp_flit``.
An early data completion does not end it, and the directory must not use the TID again before the final completion.
The five rules of `Response beats`_ apply until the transaction completes, after an early data completion as before it.
The owner's bit is set in the acknowledged mask once its data has been counted, so a later acknowledgment or beat 1 from the owner is a duplicate, and no later beat changes the line.

Where events meet
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A response and an update for one transaction in one cycle
     - Both are applied to both counts, and the outcome is the same as in either order.
   * - The last read-only acknowledgment arrives while the transaction is eligible and before its early data completion has been sent
     - If the transaction completes before an early data completion has been sent, it ends with one data completion (kind 1), and otherwise it sends kind 3 and then kind 2. Either ending is allowed, except in the case bounded under `Throughput and latency in the second revision`_.
   * - An update, with or without ``upd_last``, taken before or after beat 1 of the owner's data, while the transaction awaits updates
     - No early data completion is sent before the update with ``upd_last`` has been taken. The added agents join both counts, so early data then also waits for those of them that have not answered.
   * - The update with ``upd_last`` reaches a transaction that carries data, with only read-only sharers still owing
     - While CONTROL bit 4 is set, the transaction becomes eligible, and its early data completion can be selected from the next cycle.
   * - An update that adds an agent after the early data completion has left
     - Not possible within the directory's rules, because no update follows the one with ``upd_last`` and early data waits for that one. If it happens, both counts rise and the final acknowledgment waits for the added agents' responses.
   * - A response from an agent counted before the update that names it
     - The response lowers both counts and the update raises them again. Early data waits for the last update, so by then the second count is exact.
   * - Early data completion and final acknowledgment of one transaction
     - Never sent in one cycle. The final acknowledgment leaves after the early data completion.
   * - Two transactions on one line
     - The later one's first completion, early or final, leaves after the earlier one's final completion.
   * - Beats from the owner after its data has been counted
     - Judged by the rules of `Response beats`_: beat 1 and an acknowledgment are duplicates, and the line is not changed.
   * - CONTROL hold bit *k* set while a transaction in bank *k* is eligible
     - Bank *k* selects no completion of any kind while the bit is set. A transaction that completes while held ends with kind 1, or with kind 2 if its early data completion had already been sent.
   * - Core reset alone with an early data completion sent and its final acknowledgment outstanding
     - As given under `Core reset alone`_: the transaction is lost with every other and no final acknowledgment follows. The link-layer ends share ``rst_n``, so they are reset with the block and beats in flight are lost. The TID may be used again by a request in the first cycle after the core reset ends, and the directory's rule that every response for a TID arrives before the TID is used again holds across the reset.
   * - Register reset alone with early data completions outstanding
     - The core is not affected. Early data completions and final acknowledgments go on, and the core registers keep counting. A transfer in the first cycle after the register reset ends is served as usual.

Registers in the second revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Second revision
   * - ID
     - reads 0x5A52_0002
   * - COMPLETIONS
     - counts completion headers, so a split transaction counts two
   * - LIVE
     - counts an entry until its transaction's final completion releases it
   * - CONTROL
     - hold bit *k* stops bank *k* selecting completions of every kind, early data completions included, and bit 4 enables early data completion

CONTROL bit 4 is 0 after every reset, and a register reset alone leaves it unchanged.
While it is clear no transaction is eligible, so every transaction ends with one completion of kind 0 or 1 as in the base revision, and the ports behave as the base revision's except that ID reads 0x5A52_0002.
A CONTROL write writes bit 4 with the hold bits, and a read returns it beside them.
When a change of the bit takes effect, and what it does to a transaction that is becoming eligible or has already sent its early data, is given in the specification page (Early data enable).

Throughput and latency in the second revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The response and flit rates of the base revision hold, and a split transaction takes one more header position but no more data flits.
A transaction may be eligible as soon as its data is counted and still have a read-only acknowledgment to send when its early data completion's data flit leaves.
Without contention and with CONTROL bit 4 set, that data flit then leaves at most 12 cycles after beat 1 of the owner's data is on its port.
The final completion keeps the base bound of 12 cycles after the transaction's last response beat.

Bank port in the second revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``collector_bank`` gains one output and one input.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cmp_split``
     - out
     - 1
     - the completion is one of a split pair; ``{cmp_split, cmp_data_kind}`` is the header kind
   * - ``cfg_early``
     - in
     - 1
     - CONTROL bit 4, early data completion enabled; the four banks share one wire

``cmp_split`` is registered like the other completion outputs and is valid only in a cycle in which ``cmp_valid`` is high.
``cmp_data`` is valid in a cycle in which ``cmp_valid`` and ``cmp_data_kind`` are high, which is kinds 1 and 3.
Every completion takes one packer credit.
``dir_credit`` follows only final completions, in the cycle after the completion was on ``cmp_valid``, and ``sts_live`` counts an entry until its final completion releases it.
