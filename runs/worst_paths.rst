Worst paths of the signed-off levels
====================================

The tables below are made by ``scripts/worst_paths.py`` from the timing reports of the sign-off runs bank_signoff3 (``collector_bank``) and top_signoff5 (``zorilla_rsp``), both on the RTL of commit 3815d4c, and of the second revision's runs revb_bank_signoff2 and revb_top_signoff2; the two tops were laid out on the flow of commit 7a0786b.
Each gives the five worst setup paths at the slow corner and the five worst hold paths at the fast corner of one mode, with extracted parasitics and the sign-off command's derates.
Cells count the data path from the launching register or port to the capturing one, clock buffers left out.
Paths that touch an SRAM rest on the kit's typical-only SRAM view and are estimates.

collector_bank
--------------

The outstanding-count loop (a response and a late update applied to one entry in one cycle, through the zero test and back to the count) is not among the worst paths.
Its worst endpoint in the sign-off run, taken from the run's endpoint slacks, is:

Count loop, func, slow corner: +195.4 ps, from ``u_tracker.g_entry[11].u_entry.valid$_SDFF_PP0_/QN`` to ``u_tracker.g_entry[11].u_entry.done$_SDFF_PP0_/D``.

That is 195.4 ps, against the 62.5 ps that the base revision keeps for the second count of the early data completion.

The worst setup paths start at the bank's input ports.
The port budget gives an input 0.75 ns of the 1.25 ns period, so the rest of the cycle holds only the port buffer, the hold buffers that the fast corner needs and the first gate before the port register.
Next come the popcount of the live entries into ``sts_live`` and the chain match into ``chain_wait``, about 20 cells each across all 48 entries.
To run faster, the first step would be to take the port registers' inputs straight from the pins with no gate in front (``beat_present`` and the beat clock gate's enable are formed after a gate today), and the second to register the live count in two stages, since LIVE is read through a slow crossing anyway.
The worst hold paths, in every mode, are links of the scan chains (a flop's inverted output into the next flop's scan input), which the flow repairs to 15 ps before routing and to 5 ps in its ECO stage.

.. list-table:: func, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +139.9
     - ``rsp_data_kind``
     - ``u_ports.beat_present$_SDFF_PP0_``
     - 5
     - port to bank port registers
   * - +141.2
     - ``u_tracker.g_entry[9].u_entry.valid$_SDFF_PP0_``
     - ``u_tracker.sts_live[6]$_SDFF_PP0_``
     - 20
     - tracker and count loop
   * - +159.7
     - ``rsp_valid``
     - ``u_ports.u_beat_gate.u_icg``
     - 3
     - port to bank port registers
   * - +163.3
     - ``rsp_data[98]``
     - ``u_ports.beat_data[98]$_DFF_P_``
     - 3
     - port to bank port registers
   * - +169.2
     - ``u_tracker.g_entry[19].u_entry.valid$_SDFF_PP0_``
     - ``u_tracker.g_entry[37].u_entry.chain_wait$_SDFF_PP0_``
     - 23
     - tracker and count loop

.. list-table:: func, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +12.7
     - ``u_tracker.g_entry[43].u_entry.requester[1]$_DFF_P_``
     - ``u_tracker.g_entry[17].u_entry.requester[1]$_DFF_P_``
     - 2
     - tracker and count loop
   * - +13.5
     - ``u_tracker.g_entry[43].u_entry.tag[27]$_DFF_P_``
     - ``u_tracker.g_entry[6].u_entry.tag[26]$_DFF_P_``
     - 2
     - tracker and count loop
   * - +13.5
     - ``u_tracker.g_entry[7].u_entry.count[4]$_SDFF_PP0_``
     - ``u_tracker.g_entry[7].u_entry.owner[0]$_DFF_P_``
     - 2
     - tracker and count loop
   * - +13.6
     - ``u_tracker.g_entry[25].u_entry.tag[16]$_DFF_P_``
     - ``u_tracker.g_entry[33].u_entry.tag[18]$_DFF_P_``
     - 2
     - tracker and count loop
   * - +13.7
     - ``u_tracker.g_entry[22].u_entry.tag[41]$_DFF_P_``
     - ``u_tracker.g_entry[15].u_entry.tag[39]$_DFF_P_``
     - 2
     - tracker and count loop

.. list-table:: shift, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +5614.1
     - ``u_data_store.line_high[51]$_DFF_P_``
     - ``cmp_data[307]``
     - 3
     - data store to port
   * - +5615.6
     - ``u_data_store.line_high[52]$_DFF_P_``
     - ``cmp_data[308]``
     - 3
     - data store to port
   * - +5615.8
     - ``u_data_store.line_high[36]$_DFF_P_``
     - ``cmp_data[292]``
     - 3
     - data store to port
   * - +5617.9
     - ``u_data_store.line_high[13]$_DFF_P_``
     - ``cmp_data[269]``
     - 3
     - data store to port
   * - +5622.0
     - ``u_data_store.line_high[72]$_DFF_P_``
     - ``cmp_data[328]``
     - 3
     - data store to port

.. list-table:: shift, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +12.7
     - ``u_tracker.g_entry[43].u_entry.requester[1]$_DFF_P_``
     - ``u_tracker.g_entry[17].u_entry.requester[1]$_DFF_P_``
     - 2
     - tracker and count loop
   * - +13.5
     - ``u_tracker.g_entry[43].u_entry.tag[27]$_DFF_P_``
     - ``u_tracker.g_entry[6].u_entry.tag[26]$_DFF_P_``
     - 2
     - tracker and count loop
   * - +13.5
     - ``u_tracker.g_entry[7].u_entry.count[4]$_SDFF_PP0_``
     - ``u_tracker.g_entry[7].u_entry.owner[0]$_DFF_P_``
     - 2
     - tracker and count loop
   * - +13.6
     - ``u_tracker.g_entry[25].u_entry.tag[16]$_DFF_P_``
     - ``u_tracker.g_entry[33].u_entry.tag[18]$_DFF_P_``
     - 2
     - tracker and count loop
   * - +13.7
     - ``u_tracker.g_entry[22].u_entry.tag[41]$_DFF_P_``
     - ``u_tracker.g_entry[15].u_entry.tag[39]$_DFF_P_``
     - 2
     - tracker and count loop

.. list-table:: capture, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +5614.1
     - ``u_data_store.line_high[51]$_DFF_P_``
     - ``cmp_data[307]``
     - 3
     - data store to port
   * - +5615.6
     - ``u_data_store.line_high[52]$_DFF_P_``
     - ``cmp_data[308]``
     - 3
     - data store to port
   * - +5615.8
     - ``u_data_store.line_high[36]$_DFF_P_``
     - ``cmp_data[292]``
     - 3
     - data store to port
   * - +5617.9
     - ``u_data_store.line_high[13]$_DFF_P_``
     - ``cmp_data[269]``
     - 3
     - data store to port
   * - +5622.0
     - ``u_data_store.line_high[72]$_DFF_P_``
     - ``cmp_data[328]``
     - 3
     - data store to port

.. list-table:: capture, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +12.7
     - ``u_tracker.g_entry[43].u_entry.requester[1]$_DFF_P_``
     - ``u_tracker.g_entry[17].u_entry.requester[1]$_DFF_P_``
     - 2
     - tracker and count loop
   * - +13.5
     - ``u_tracker.g_entry[43].u_entry.tag[27]$_DFF_P_``
     - ``u_tracker.g_entry[6].u_entry.tag[26]$_DFF_P_``
     - 2
     - tracker and count loop
   * - +13.5
     - ``u_tracker.g_entry[7].u_entry.count[4]$_SDFF_PP0_``
     - ``u_tracker.g_entry[7].u_entry.owner[0]$_DFF_P_``
     - 2
     - tracker and count loop
   * - +13.6
     - ``u_tracker.g_entry[25].u_entry.tag[16]$_DFF_P_``
     - ``u_tracker.g_entry[33].u_entry.tag[18]$_DFF_P_``
     - 2
     - tracker and count loop
   * - +13.7
     - ``u_tracker.g_entry[22].u_entry.tag[41]$_DFF_P_``
     - ``u_tracker.g_entry[15].u_entry.tag[39]$_DFF_P_``
     - 2
     - tracker and count loop

zorilla_rsp
-----------

The count loop lies inside the banks, whose timing views give the top only their port timing.
On the layout built on bank views timed with their extracted wires (top_signoff5), the worst setup paths of the top run from the response header port ``rsp0_header[6]`` into the response ingress's select registers (7 cells), limited by the port budget; the COMPLETIONS counter (the number of headers in a flit added into the 32-bit count of ``core_registers`` in one cycle), worst on the earlier layout at +137.0 ps, is no longer among the five.
To run faster, the response headers' map lookup would move behind the port register, and the counter would take the flit's header count into a register first and add it a cycle later, which a count read through the crossing allows.
In the shift and capture modes the clock is 10 ns, and the worst paths are the crossings from ``hclk`` to ``clk``, bounded to one core period by the constraints.
The worst hold paths run between neighbouring registers of the response crossbar and the packer's inputs, and within the directory ingress (2 cells each), repaired to the same margins.

.. list-table:: func, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +152.8
     - ``rsp0_header[6]``
     - ``u_response0.arrived_select[23]$_DFF_P_``
     - 7
     - port to response ingress
   * - +156.4
     - ``rsp0_header[6]``
     - ``u_response0.arrived_select[24]$_DFF_P_``
     - 7
     - port to response ingress
   * - +157.8
     - ``rsp0_header[6]``
     - ``u_response0.arrived_select[26]$_DFF_P_``
     - 7
     - port to response ingress
   * - +158.0
     - ``rsp0_header[6]``
     - ``u_response0.arrived_select[25]$_DFF_P_``
     - 7
     - port to response ingress
   * - +159.8
     - ``rsp0_header[6]``
     - ``u_response0.arrived_select[21]$_DFF_P_``
     - 7
     - port to response ingress

.. list-table:: func, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +14.0
     - ``u_crossbar.bank_beat_data[26]$_DFF_P_``
     - ``u_packer.g_input[0].u_input.second[97]$_DFF_P_``
     - 2
     - response crossbar to completion packer
   * - +14.0
     - ``u_directory.bank_request[74]$_DFF_P_``
     - ``u_directory.update_select[18]$_DFF_P_``
     - 2
     - directory ingress
   * - +14.1
     - ``u_crossbar.bank_beat_data[48]$_DFF_P_``
     - ``u_packer.g_input[0].u_input.second[91]$_DFF_P_``
     - 2
     - response crossbar to completion packer
   * - +14.3
     - ``u_packer.g_input[1].u_input.second[455]$_DFF_P_``
     - ``u_packer.g_input[1].u_input.second[439]$_DFF_P_``
     - 2
     - completion packer
   * - +14.3
     - ``u_packer.g_input[2].u_input.second[496]$_DFF_P_``
     - ``u_packer.g_input[2].u_input.second[430]$_DFF_P_``
     - 2
     - completion packer

.. list-table:: shift, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +572.2
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_unknown_errors.count[10]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)
   * - +573.0
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_unknown_errors.count[3]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)
   * - +573.2
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_unknown_errors.count[6]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)
   * - +573.4
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_unknown_errors.count[8]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)
   * - +574.1
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_unknown_errors.count[5]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)

.. list-table:: shift, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +14.0
     - ``u_crossbar.bank_beat_data[26]$_DFF_P_``
     - ``u_packer.g_input[0].u_input.second[97]$_DFF_P_``
     - 2
     - response crossbar to completion packer
   * - +14.0
     - ``u_directory.bank_request[74]$_DFF_P_``
     - ``u_directory.update_select[18]$_DFF_P_``
     - 2
     - directory ingress
   * - +14.1
     - ``u_crossbar.bank_beat_data[48]$_DFF_P_``
     - ``u_packer.g_input[0].u_input.second[91]$_DFF_P_``
     - 2
     - response crossbar to completion packer
   * - +14.3
     - ``u_packer.g_input[1].u_input.second[455]$_DFF_P_``
     - ``u_packer.g_input[1].u_input.second[439]$_DFF_P_``
     - 2
     - completion packer
   * - +14.3
     - ``u_packer.g_input[2].u_input.second[496]$_DFF_P_``
     - ``u_packer.g_input[2].u_input.second[430]$_DFF_P_``
     - 2
     - completion packer

.. list-table:: capture, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +572.2
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_unknown_errors.count[10]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)
   * - +573.0
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_unknown_errors.count[3]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)
   * - +573.2
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_unknown_errors.count[6]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)
   * - +573.4
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_unknown_errors.count[8]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)
   * - +574.1
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_unknown_errors.count[5]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)

.. list-table:: capture, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +14.0
     - ``u_crossbar.bank_beat_data[26]$_DFF_P_``
     - ``u_packer.g_input[0].u_input.second[97]$_DFF_P_``
     - 2
     - response crossbar to completion packer
   * - +14.0
     - ``u_directory.bank_request[74]$_DFF_P_``
     - ``u_directory.update_select[18]$_DFF_P_``
     - 2
     - directory ingress
   * - +14.1
     - ``u_crossbar.bank_beat_data[48]$_DFF_P_``
     - ``u_packer.g_input[0].u_input.second[91]$_DFF_P_``
     - 2
     - response crossbar to completion packer
   * - +14.3
     - ``u_packer.g_input[1].u_input.second[455]$_DFF_P_``
     - ``u_packer.g_input[1].u_input.second[439]$_DFF_P_``
     - 2
     - completion packer
   * - +14.3
     - ``u_packer.g_input[2].u_input.second[496]$_DFF_P_``
     - ``u_packer.g_input[2].u_input.second[430]$_DFF_P_``
     - 2
     - completion packer


Second revision
---------------

The second count sits beside the first in the count loop, and its worst endpoint is the new early-data ready bit:

Count loop, func, slow corner: +165.9 ps, from ``u_tracker.g_entry[19].u_entry.valid$_SDFF_PP0_/QN`` to ``u_tracker.g_entry[19].u_entry.early_ready$_SDFF_PP0_/D``.

That is 29.5 ps less than the base revision's loop, and still more than the 62.5 ps kept for it.
At the first placement, with estimated wires and ideal clocks (``scripts/count_loop.tcl`` on ``7_legal.odb``), the loop had 81.0 ps in the base revision and 130.2 ps in the second; the repair of that stage buffers the update step's broadcast differently in each.
The bank's worst setup paths are again at its input ports, followed by the read of the data-sent flags into the SRAM's read address (about 31 cells across the 48 entries), which the early data completion adds to completion select.
The top's logic changed only in the packer's header kind, but its layout is a new one: its worst setup path is the pass-through's first stage from ``pass_in[332]`` (+157.4 ps), limited by its port budget, followed by the directory ingress's ready decision (the request register through the entry-credit test into ``ready_held``, 22 cells, +166.8 ps). Registering the entry-credit test a cycle earlier would be the next step there.
Its worst hold paths are at the response data ports into the response ingress (+4.5 ps at ``rsp0_data[142]``, 3 cells), repaired by the ECO stage to its 5 ps margin at extraction; a larger hold margin at the top is the next step if that path moves.

collector_bank, second revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: func, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +126.0
     - ``rsp_valid``
     - ``u_ports.u_beat_gate.u_icg``
     - 4
     - port to bank port registers
   * - +132.4
     - ``u_tracker.g_entry[0].u_entry.data_sent$_SDFF_PP0_``
     - ``u_data_store.u_sram1.u_macro``
     - 31
     - tracker and count loop to data store
   * - +135.0
     - ``u_tracker.g_entry[0].u_entry.data_sent$_SDFF_PP0_``
     - ``u_data_store.u_sram1.u_macro``
     - 32
     - tracker and count loop to data store
   * - +137.0
     - ``u_tracker.g_entry[0].u_entry.data_sent$_SDFF_PP0_``
     - ``u_data_store.u_sram1.u_macro``
     - 32
     - tracker and count loop to data store
   * - +141.7
     - ``u_tracker.g_entry[7].u_entry.valid$_SDFF_PP0_``
     - ``u_tracker.sts_live[6]$_SDFF_PP0_``
     - 18
     - tracker and count loop

.. list-table:: func, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +13.2
     - ``u_tracker.g_entry[24].u_entry.early_ready$_SDFF_PP0_``
     - ``u_tracker.update_hit_q[35]$_SDFF_PP0_``
     - 2
     - tracker and count loop
   * - +13.6
     - ``u_tracker.g_entry[18].u_entry.flags[4]$_SDFF_PP0_``
     - ``u_tracker.g_entry[18].u_entry.acked[12]$_SDFF_PP0_``
     - 2
     - tracker and count loop
   * - +14.7
     - ``u_tracker.g_entry[25].u_entry.requester[1]$_DFF_P_``
     - ``u_tracker.g_entry[35].u_entry.requester[0]$_DFF_P_``
     - 2
     - tracker and count loop
   * - +14.8
     - ``u_tracker.g_entry[4].u_entry.other_count[2]$_SDFF_PP0_``
     - ``u_data_store.line_high[89]$_DFF_P_``
     - 2
     - tracker and count loop to data store
   * - +15.0
     - ``u_tracker.g_entry[29].u_entry.tag[41]$_DFF_P_``
     - ``u_tracker.g_entry[9].u_entry.tag[39]$_DFF_P_``
     - 2
     - tracker and count loop

.. list-table:: shift, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +5577.1
     - ``u_data_store.line_low[194]$_DFF_P_``
     - ``cmp_data[194]``
     - 4
     - data store to port
   * - +5586.7
     - ``u_ports.request_addr[37]$_DFF_P_``
     - ``scan_out[1]``
     - 3
     - bank port registers to port
   * - +5592.2
     - ``u_data_store.line_high[93]$_DFF_P_``
     - ``cmp_data[349]``
     - 3
     - data store to port
   * - +5598.6
     - ``u_data_store.line_high[138]$_DFF_P_``
     - ``cmp_data[394]``
     - 3
     - data store to port
   * - +5602.4
     - ``u_data_store.line_high[214]$_DFF_P_``
     - ``cmp_data[470]``
     - 3
     - data store to port

.. list-table:: shift, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +13.2
     - ``u_tracker.g_entry[24].u_entry.early_ready$_SDFF_PP0_``
     - ``u_tracker.update_hit_q[35]$_SDFF_PP0_``
     - 2
     - tracker and count loop
   * - +13.6
     - ``u_tracker.g_entry[18].u_entry.flags[4]$_SDFF_PP0_``
     - ``u_tracker.g_entry[18].u_entry.acked[12]$_SDFF_PP0_``
     - 2
     - tracker and count loop
   * - +14.7
     - ``u_tracker.g_entry[25].u_entry.requester[1]$_DFF_P_``
     - ``u_tracker.g_entry[35].u_entry.requester[0]$_DFF_P_``
     - 2
     - tracker and count loop
   * - +14.8
     - ``u_tracker.g_entry[4].u_entry.other_count[2]$_SDFF_PP0_``
     - ``u_data_store.line_high[89]$_DFF_P_``
     - 2
     - tracker and count loop to data store
   * - +15.0
     - ``u_tracker.g_entry[29].u_entry.tag[41]$_DFF_P_``
     - ``u_tracker.g_entry[9].u_entry.tag[39]$_DFF_P_``
     - 2
     - tracker and count loop

.. list-table:: capture, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +5577.1
     - ``u_data_store.line_low[194]$_DFF_P_``
     - ``cmp_data[194]``
     - 4
     - data store to port
   * - +5586.7
     - ``u_ports.request_addr[37]$_DFF_P_``
     - ``scan_out[1]``
     - 3
     - bank port registers to port
   * - +5592.2
     - ``u_data_store.line_high[93]$_DFF_P_``
     - ``cmp_data[349]``
     - 3
     - data store to port
   * - +5598.6
     - ``u_data_store.line_high[138]$_DFF_P_``
     - ``cmp_data[394]``
     - 3
     - data store to port
   * - +5602.4
     - ``u_data_store.line_high[214]$_DFF_P_``
     - ``cmp_data[470]``
     - 3
     - data store to port

.. list-table:: capture, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +13.2
     - ``u_tracker.g_entry[24].u_entry.early_ready$_SDFF_PP0_``
     - ``u_tracker.update_hit_q[35]$_SDFF_PP0_``
     - 2
     - tracker and count loop
   * - +13.6
     - ``u_tracker.g_entry[18].u_entry.flags[4]$_SDFF_PP0_``
     - ``u_tracker.g_entry[18].u_entry.acked[12]$_SDFF_PP0_``
     - 2
     - tracker and count loop
   * - +14.7
     - ``u_tracker.g_entry[25].u_entry.requester[1]$_DFF_P_``
     - ``u_tracker.g_entry[35].u_entry.requester[0]$_DFF_P_``
     - 2
     - tracker and count loop
   * - +14.8
     - ``u_tracker.g_entry[4].u_entry.other_count[2]$_SDFF_PP0_``
     - ``u_data_store.line_high[89]$_DFF_P_``
     - 2
     - tracker and count loop to data store
   * - +15.0
     - ``u_tracker.g_entry[29].u_entry.tag[41]$_DFF_P_``
     - ``u_tracker.g_entry[9].u_entry.tag[39]$_DFF_P_``
     - 2
     - tracker and count loop

zorilla_rsp, second revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: func, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +157.4
     - ``pass_in[332]``
     - ``u_pass.first_stage[332]$_DFF_P_``
     - 3
     - port to pass-through
   * - +166.8
     - ``u_directory.request[30]$_DFF_P_``
     - ``u_directory.ready_held$_SDFF_PP0_``
     - 22
     - directory ingress
   * - +168.1
     - ``rsp0_header[2]``
     - ``u_response0.arrived_select[11]$_DFF_P_``
     - 8
     - port to response ingress
   * - +168.9
     - ``pass_in[233]``
     - ``u_pass.first_stage[233]$_DFF_P_``
     - 3
     - port to pass-through
   * - +170.7
     - ``pass_in[215]``
     - ``u_pass.first_stage[215]$_DFF_P_``
     - 4
     - port to pass-through

.. list-table:: func, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +4.5
     - ``rsp0_data[142]``
     - ``u_response0.arrived_data[142]$_DFF_P_``
     - 3
     - port to response ingress
   * - +6.2
     - ``rsp1_data[216]``
     - ``u_response1.arrived_data[216]$_DFF_P_``
     - 3
     - port to response ingress
   * - +6.4
     - ``rsp0_data[195]``
     - ``u_response0.arrived_data[195]$_DFF_P_``
     - 3
     - port to response ingress
   * - +9.4
     - ``rsp0_data[181]``
     - ``u_response0.arrived_data[181]$_DFF_P_``
     - 3
     - port to response ingress
   * - +10.9
     - ``rsp1_data[227]``
     - ``u_response1.arrived_data[227]$_DFF_P_``
     - 3
     - port to response ingress

.. list-table:: shift, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +576.3
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_owner_errors.count[10]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)
   * - +576.3
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_owner_errors.count[4]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)
   * - +576.4
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_owner_errors.count[6]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)
   * - +576.9
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_owner_errors.count[8]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)
   * - +577.0
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_owner_errors.count[3]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)

.. list-table:: shift, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +4.5
     - ``rsp0_data[142]``
     - ``u_response0.arrived_data[142]$_DFF_P_``
     - 3
     - port to response ingress
   * - +6.2
     - ``rsp1_data[216]``
     - ``u_response1.arrived_data[216]$_DFF_P_``
     - 3
     - port to response ingress
   * - +6.4
     - ``rsp0_data[195]``
     - ``u_response0.arrived_data[195]$_DFF_P_``
     - 3
     - port to response ingress
   * - +9.4
     - ``rsp0_data[181]``
     - ``u_response0.arrived_data[181]$_DFF_P_``
     - 3
     - port to response ingress
   * - +10.8
     - ``rst_n``
     - ``u_directory.upd_ready$_DFF_P_``
     - 3
     - port to directory ingress

.. list-table:: capture, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +576.3
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_owner_errors.count[10]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)
   * - +576.3
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_owner_errors.count[4]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)
   * - +576.4
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_owner_errors.count[6]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)
   * - +576.9
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_owner_errors.count[8]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)
   * - +577.0
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_owner_errors.count[3]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)

.. list-table:: capture, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +4.5
     - ``rsp0_data[142]``
     - ``u_response0.arrived_data[142]$_DFF_P_``
     - 3
     - port to response ingress
   * - +6.2
     - ``rsp1_data[216]``
     - ``u_response1.arrived_data[216]$_DFF_P_``
     - 3
     - port to response ingress
   * - +6.4
     - ``rsp0_data[195]``
     - ``u_response0.arrived_data[195]$_DFF_P_``
     - 3
     - port to response ingress
   * - +9.4
     - ``rsp0_data[181]``
     - ``u_response0.arrived_data[181]$_DFF_P_``
     - 3
     - port to response ingress
   * - +10.8
     - ``rst_n``
     - ``u_directory.upd_ready$_DFF_P_``
     - 3
     - port to directory ingress
