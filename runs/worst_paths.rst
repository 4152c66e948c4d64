Worst paths of the signed-off levels
====================================

The tables below are made by ``scripts/worst_paths.py`` from the timing reports of release 1.1's sign-off runs (fresh_release_1_1, a clean clone of commit c86154b whose layouts the flow of commit 2a77be6 built, runs/release_1_1.rst), one section for each of the six configurations, and from the 1 GHz grade's record runs (grade_bank_record, grade_top_record, runs/grade_1ghz.rst) for its two.
Each gives the five worst setup paths at the slow corner and the five worst hold paths at the fast corner of one mode, with extracted parasitics and the sign-off command's derates.
Cells count the data path from the launching register or port to the capturing one, clock buffers left out.
Paths that touch an SRAM rest on the kit's typical-only SRAM view and are estimates.
The count loop's line of each bank (``--loop``) is its worst endpoint among the run's endpoint slacks.
The tops' sections below come from tops that no longer ship: the repaired tops' worst paths, from their record runs, are in runs/worst_paths_repaired_tops.rst.

.. list-table:: Worst slack by configuration, func mode
   :header-rows: 1

   * - Configuration
     - Setup, slow corner
     - Hold, fast corner
     - Count loop, slow corner
   * - ``collector_bank``
     - +120.6 ps
     - +15.3 ps
     - +181.9 ps
   * - ``collector_bank_revb``
     - +55.4 ps
     - +11.1 ps
     - +133.9 ps
   * - ``collector_bank_revb_eco``
     - +55.2 ps
     - +10.7 ps
     - +61.8 ps
   * - ``zorilla_rsp``
     - +157.4 ps
     - +14.7 ps
     - in the banks
   * - ``zorilla_rsp_revb``
     - +143.1 ps
     - +15.4 ps
     - in the banks
   * - ``zorilla_rsp_revb_eco``
     - +143.5 ps
     - +14.4 ps
     - in the banks
   * - ``collector_bank_1ghz``, at 1.0 ns
     - +29.6 ps
     - +11.9 ps
     - +73.3 ps
   * - ``zorilla_rsp_1ghz``, at 1.0 ns
     - +20.3 ps
     - +11.5 ps
     - in the banks

collector_bank
--------------

The outstanding-count loop (a response and a late update applied to one entry in one cycle, through the zero test and back to the count) is not among the worst paths.

Count loop, func, slow corner: +181.9 ps, from ``u_tracker.g_entry[42].u_entry.valid$_SDFF_PP0_/QN`` to ``u_tracker.g_entry[42].u_entry.done$_SDFF_PP0_/D``.

That is 119.4 ps more than the 62.5 ps that the base revision keeps for the second count of the early data completion.

The worst setup path with spares placed runs from the tracker entries' valid bits through completion select into the SRAM's address (21 cells), followed by ``rsp_valid`` into the beat register's clock gate, whose enable the tree clocks early.
The worst hold paths, in every mode, are short links between registers of the same unit (2 cells), which the flow repairs to 15 ps before routing and to 12 ps in its ECO stage.

.. list-table:: func, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +120.6
     - ``u_tracker.g_entry[44].u_entry.valid$_SDFF_PP0_``
     - ``u_data_store.u_sram0.u_macro``
     - 21
     - tracker and count loop to data store
   * - +127.6
     - ``rsp_valid``
     - ``u_ports.u_beat_gate.u_icg``
     - 4
     - port to bank port registers
   * - +129.3
     - ``u_tracker.g_entry[44].u_entry.valid$_SDFF_PP0_``
     - ``u_data_store.u_sram0.u_macro``
     - 21
     - tracker and count loop to data store
   * - +130.4
     - ``u_tracker.g_entry[44].u_entry.valid$_SDFF_PP0_``
     - ``u_data_store.u_sram0.u_macro``
     - 21
     - tracker and count loop to data store
   * - +130.7
     - ``u_tracker.g_entry[40].u_entry.valid$_SDFF_PP0_``
     - ``u_data_store.u_sram1.u_macro``
     - 22
     - tracker and count loop to data store

.. list-table:: func, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +15.3
     - ``u_ports.request_addr[22]$_DFF_P_``
     - ``u_ports.request_addr[30]$_DFF_P_``
     - 2
     - bank port registers
   * - +15.3
     - ``u_tracker.response_hit_q[40]$_SDFF_PP0_``
     - ``u_tracker.response_hit_q[6]$_SDFF_PP0_``
     - 2
     - tracker and count loop
   * - +15.4
     - ``u_tracker.g_entry[6].u_entry.done$_SDFF_PP0_``
     - ``u_tracker.g_entry[6].u_entry.awaiting$_SDFF_PP0_``
     - 2
     - tracker and count loop
   * - +15.4
     - ``u_tracker.g_entry[7].u_entry.chain_wait$_SDFF_PP0_``
     - ``u_select.u_arbiter.after_last[41]$_SDFFE_PP0P_``
     - 2
     - tracker and count loop to completion select
   * - +15.4
     - ``u_tracker.g_entry[9].u_entry.successor_valid$_SDFF_PP0_``
     - ``u_tracker.g_entry[11].u_entry.successor[3]$_DFFE_PP_``
     - 2
     - tracker and count loop

.. list-table:: shift, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +5602.4
     - ``u_data_store.line_high[43]$_DFF_P_``
     - ``cmp_data[299]``
     - 4
     - data store to port
   * - +5603.6
     - ``u_data_store.line_high[53]$_DFF_P_``
     - ``cmp_data[309]``
     - 3
     - data store to port
   * - +5606.8
     - ``u_data_store.line_high[14]$_DFF_P_``
     - ``cmp_data[270]``
     - 3
     - data store to port
   * - +5608.8
     - ``u_data_store.line_high[105]$_DFF_P_``
     - ``cmp_data[361]``
     - 3
     - data store to port
   * - +5612.4
     - ``u_data_store.line_high[44]$_DFF_P_``
     - ``cmp_data[300]``
     - 3
     - data store to port

.. list-table:: shift, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +15.3
     - ``u_ports.request_addr[22]$_DFF_P_``
     - ``u_ports.request_addr[30]$_DFF_P_``
     - 2
     - bank port registers
   * - +15.3
     - ``u_tracker.response_hit_q[40]$_SDFF_PP0_``
     - ``u_tracker.response_hit_q[6]$_SDFF_PP0_``
     - 2
     - tracker and count loop
   * - +15.4
     - ``u_tracker.g_entry[6].u_entry.done$_SDFF_PP0_``
     - ``u_tracker.g_entry[6].u_entry.awaiting$_SDFF_PP0_``
     - 2
     - tracker and count loop
   * - +15.4
     - ``u_tracker.g_entry[7].u_entry.chain_wait$_SDFF_PP0_``
     - ``u_select.u_arbiter.after_last[41]$_SDFFE_PP0P_``
     - 2
     - tracker and count loop to completion select
   * - +15.4
     - ``u_tracker.g_entry[9].u_entry.successor_valid$_SDFF_PP0_``
     - ``u_tracker.g_entry[11].u_entry.successor[3]$_DFFE_PP_``
     - 2
     - tracker and count loop

.. list-table:: capture, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +5602.4
     - ``u_data_store.line_high[43]$_DFF_P_``
     - ``cmp_data[299]``
     - 4
     - data store to port
   * - +5603.6
     - ``u_data_store.line_high[53]$_DFF_P_``
     - ``cmp_data[309]``
     - 3
     - data store to port
   * - +5606.8
     - ``u_data_store.line_high[14]$_DFF_P_``
     - ``cmp_data[270]``
     - 3
     - data store to port
   * - +5608.8
     - ``u_data_store.line_high[105]$_DFF_P_``
     - ``cmp_data[361]``
     - 3
     - data store to port
   * - +5612.4
     - ``u_data_store.line_high[44]$_DFF_P_``
     - ``cmp_data[300]``
     - 3
     - data store to port

.. list-table:: capture, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +15.3
     - ``u_ports.request_addr[22]$_DFF_P_``
     - ``u_ports.request_addr[30]$_DFF_P_``
     - 2
     - bank port registers
   * - +15.3
     - ``u_tracker.response_hit_q[40]$_SDFF_PP0_``
     - ``u_tracker.response_hit_q[6]$_SDFF_PP0_``
     - 2
     - tracker and count loop
   * - +15.4
     - ``u_tracker.g_entry[6].u_entry.done$_SDFF_PP0_``
     - ``u_tracker.g_entry[6].u_entry.awaiting$_SDFF_PP0_``
     - 2
     - tracker and count loop
   * - +15.4
     - ``u_tracker.g_entry[7].u_entry.chain_wait$_SDFF_PP0_``
     - ``u_select.u_arbiter.after_last[41]$_SDFFE_PP0P_``
     - 2
     - tracker and count loop to completion select
   * - +15.4
     - ``u_tracker.g_entry[9].u_entry.successor_valid$_SDFF_PP0_``
     - ``u_tracker.g_entry[11].u_entry.successor[3]$_DFFE_PP_``
     - 2
     - tracker and count loop

collector_bank, second revision
-------------------------------

The second count sits beside the first in the count loop, and its worst endpoint before the metal-only change is still the done bit:

Count loop, func, slow corner: +133.9 ps, from ``u_tracker.g_entry[28].u_entry.valid$_SDFF_PP0_/QN`` to ``u_tracker.g_entry[28].u_entry.done$_SDFF_PP0_/D``.


The worst setup paths are the chain match into ``chain_wait`` that reads the data-sent flags of all 48 entries (25 cells), which the early data completion adds.
The worst hold path is the scan input ``scan_in[3]`` into the port register that starts chain 3 (+11.1 ps), in every mode since the scan path is timed in func too.

.. list-table:: func, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +55.4
     - ``u_tracker.g_entry[11].u_entry.data_sent$_SDFF_PP0_``
     - ``u_tracker.g_entry[29].u_entry.chain_wait$_SDFF_PP0_``
     - 25
     - tracker and count loop
   * - +57.1
     - ``u_tracker.g_entry[11].u_entry.data_sent$_SDFF_PP0_``
     - ``u_tracker.g_entry[0].u_entry.chain_wait$_SDFF_PP0_``
     - 25
     - tracker and count loop
   * - +57.7
     - ``u_tracker.g_entry[11].u_entry.data_sent$_SDFF_PP0_``
     - ``u_tracker.g_entry[8].u_entry.chain_wait$_SDFF_PP0_``
     - 25
     - tracker and count loop
   * - +59.1
     - ``u_tracker.g_entry[0].u_entry.data_sent$_SDFF_PP0_``
     - ``u_tracker.g_entry[24].u_entry.chain_wait$_SDFF_PP0_``
     - 28
     - tracker and count loop
   * - +59.3
     - ``u_tracker.g_entry[0].u_entry.data_sent$_SDFF_PP0_``
     - ``u_tracker.g_entry[16].u_entry.chain_wait$_SDFF_PP0_``
     - 26
     - tracker and count loop

.. list-table:: func, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +11.1
     - ``scan_in[3]``
     - ``u_ports.request_addr[3]$_DFF_P_``
     - 3
     - port to bank port registers
   * - +13.2
     - ``u_tracker.g_entry[28].u_entry.count[4]$_SDFF_PP0_``
     - ``u_tracker.g_entry[30].u_entry.read_only[4]$_DFF_P_``
     - 3
     - tracker and count loop
   * - +14.2
     - ``u_ports.beat_data[65]$_DFF_P_``
     - ``u_data_store.held_beat[69]$_DFF_P_``
     - 3
     - bank port registers to data store
   * - +14.2
     - ``u_tracker.g_entry[3].u_entry.owner[1]$_DFF_P_``
     - ``u_tracker.g_entry[44].u_entry.owner[2]$_DFF_P_``
     - 2
     - tracker and count loop
   * - +14.4
     - ``u_tracker.g_entry[28].u_entry.other_count[5]$_SDFF_PP0_``
     - ``u_tracker.g_entry[30].u_entry.read_only[6]$_DFF_P_``
     - 2
     - tracker and count loop

.. list-table:: shift, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +5570.8
     - ``rsp_valid``
     - ``u_ports.u_beat_gate.u_icg``
     - 4
     - port to bank port registers
   * - +5585.0
     - ``u_data_store.line_low[227]$_DFF_P_``
     - ``cmp_data[227]``
     - 4
     - data store to port
   * - +5586.7
     - ``rsp_data[88]``
     - ``u_ports.beat_data[88]$_DFF_P_``
     - 4
     - port to bank port registers
   * - +5597.4
     - ``u_data_store.line_high[110]$_DFF_P_``
     - ``cmp_data[366]``
     - 3
     - data store to port
   * - +5598.4
     - ``u_data_store.line_low[136]$_DFF_P_``
     - ``cmp_data[136]``
     - 4
     - data store to port

.. list-table:: shift, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +11.1
     - ``scan_in[3]``
     - ``u_ports.request_addr[3]$_DFF_P_``
     - 3
     - port to bank port registers
   * - +13.2
     - ``u_tracker.g_entry[28].u_entry.count[4]$_SDFF_PP0_``
     - ``u_tracker.g_entry[30].u_entry.read_only[4]$_DFF_P_``
     - 3
     - tracker and count loop
   * - +14.2
     - ``u_ports.beat_data[65]$_DFF_P_``
     - ``u_data_store.held_beat[69]$_DFF_P_``
     - 3
     - bank port registers to data store
   * - +14.2
     - ``u_tracker.g_entry[3].u_entry.owner[1]$_DFF_P_``
     - ``u_tracker.g_entry[44].u_entry.owner[2]$_DFF_P_``
     - 2
     - tracker and count loop
   * - +14.4
     - ``u_tracker.g_entry[28].u_entry.other_count[5]$_SDFF_PP0_``
     - ``u_tracker.g_entry[30].u_entry.read_only[6]$_DFF_P_``
     - 2
     - tracker and count loop

.. list-table:: capture, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +5570.8
     - ``rsp_valid``
     - ``u_ports.u_beat_gate.u_icg``
     - 4
     - port to bank port registers
   * - +5585.0
     - ``u_data_store.line_low[227]$_DFF_P_``
     - ``cmp_data[227]``
     - 4
     - data store to port
   * - +5586.7
     - ``rsp_data[88]``
     - ``u_ports.beat_data[88]$_DFF_P_``
     - 4
     - port to bank port registers
   * - +5597.4
     - ``u_data_store.line_high[110]$_DFF_P_``
     - ``cmp_data[366]``
     - 3
     - data store to port
   * - +5598.4
     - ``u_data_store.line_low[136]$_DFF_P_``
     - ``cmp_data[136]``
     - 4
     - data store to port

.. list-table:: capture, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +11.1
     - ``scan_in[3]``
     - ``u_ports.request_addr[3]$_DFF_P_``
     - 3
     - port to bank port registers
   * - +13.2
     - ``u_tracker.g_entry[28].u_entry.count[4]$_SDFF_PP0_``
     - ``u_tracker.g_entry[30].u_entry.read_only[4]$_DFF_P_``
     - 3
     - tracker and count loop
   * - +14.2
     - ``u_ports.beat_data[65]$_DFF_P_``
     - ``u_data_store.held_beat[69]$_DFF_P_``
     - 3
     - bank port registers to data store
   * - +14.2
     - ``u_tracker.g_entry[3].u_entry.owner[1]$_DFF_P_``
     - ``u_tracker.g_entry[44].u_entry.owner[2]$_DFF_P_``
     - 2
     - tracker and count loop
   * - +14.4
     - ``u_tracker.g_entry[28].u_entry.other_count[5]$_SDFF_PP0_``
     - ``u_tracker.g_entry[30].u_entry.read_only[6]$_DFF_P_``
     - 2
     - tracker and count loop

collector_bank, second revision after the metal-only change
-----------------------------------------------------------

After the metal-only change each entry's early-eligible register is fed through a spare AND-OR gate that sits up to 23.5 um away, and the loop's worst endpoint moves there:

Count loop, func, slow corner: +61.8 ps, from ``u_tracker.agent_mask_q[14]$_DFF_P_/QN`` to ``u_tracker.g_entry[43].u_entry.early_ready$_SDFF_PP0_/D``.


That is 72.1 ps less than before the change, and the loop still meets the period.
The other worst paths are those of the second revision before the change, within 2 ps.

.. list-table:: func, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +55.2
     - ``u_tracker.g_entry[11].u_entry.data_sent$_SDFF_PP0_``
     - ``u_tracker.g_entry[29].u_entry.chain_wait$_SDFF_PP0_``
     - 25
     - tracker and count loop
   * - +55.6
     - ``u_tracker.g_entry[11].u_entry.data_sent$_SDFF_PP0_``
     - ``u_tracker.g_entry[0].u_entry.chain_wait$_SDFF_PP0_``
     - 25
     - tracker and count loop
   * - +56.6
     - ``u_tracker.g_entry[0].u_entry.data_sent$_SDFF_PP0_``
     - ``u_tracker.g_entry[24].u_entry.chain_wait$_SDFF_PP0_``
     - 28
     - tracker and count loop
   * - +57.5
     - ``u_tracker.g_entry[11].u_entry.data_sent$_SDFF_PP0_``
     - ``u_tracker.g_entry[8].u_entry.chain_wait$_SDFF_PP0_``
     - 25
     - tracker and count loop
   * - +58.2
     - ``u_tracker.g_entry[0].u_entry.data_sent$_SDFF_PP0_``
     - ``u_tracker.g_entry[16].u_entry.chain_wait$_SDFF_PP0_``
     - 28
     - tracker and count loop

.. list-table:: func, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +10.7
     - ``scan_in[3]``
     - ``u_ports.request_addr[3]$_DFF_P_``
     - 3
     - port to bank port registers
   * - +13.3
     - ``u_tracker.g_entry[28].u_entry.count[4]$_SDFF_PP0_``
     - ``u_tracker.g_entry[30].u_entry.read_only[4]$_DFF_P_``
     - 3
     - tracker and count loop
   * - +14.1
     - ``u_tracker.g_entry[15].u_entry.read_only[7]$_DFF_P_``
     - ``u_tracker.g_entry[9].u_entry.read_only[10]$_DFF_P_``
     - 3
     - tracker and count loop
   * - +14.2
     - ``u_ports.beat_data[65]$_DFF_P_``
     - ``u_data_store.held_beat[69]$_DFF_P_``
     - 3
     - bank port registers to data store
   * - +14.2
     - ``u_tracker.g_entry[3].u_entry.owner[1]$_DFF_P_``
     - ``u_tracker.g_entry[44].u_entry.owner[2]$_DFF_P_``
     - 2
     - tracker and count loop

.. list-table:: shift, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +5568.9
     - ``rsp_valid``
     - ``u_ports.u_beat_gate.u_icg``
     - 4
     - port to bank port registers
   * - +5584.1
     - ``u_data_store.line_low[227]$_DFF_P_``
     - ``cmp_data[227]``
     - 4
     - data store to port
   * - +5587.6
     - ``rsp_data[88]``
     - ``u_ports.beat_data[88]$_DFF_P_``
     - 4
     - port to bank port registers
   * - +5596.4
     - ``u_data_store.line_high[110]$_DFF_P_``
     - ``cmp_data[366]``
     - 3
     - data store to port
   * - +5597.5
     - ``u_data_store.line_low[136]$_DFF_P_``
     - ``cmp_data[136]``
     - 4
     - data store to port

.. list-table:: shift, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +10.7
     - ``scan_in[3]``
     - ``u_ports.request_addr[3]$_DFF_P_``
     - 3
     - port to bank port registers
   * - +13.3
     - ``u_tracker.g_entry[28].u_entry.count[4]$_SDFF_PP0_``
     - ``u_tracker.g_entry[30].u_entry.read_only[4]$_DFF_P_``
     - 3
     - tracker and count loop
   * - +14.1
     - ``u_tracker.g_entry[15].u_entry.read_only[7]$_DFF_P_``
     - ``u_tracker.g_entry[9].u_entry.read_only[10]$_DFF_P_``
     - 3
     - tracker and count loop
   * - +14.2
     - ``u_ports.beat_data[65]$_DFF_P_``
     - ``u_data_store.held_beat[69]$_DFF_P_``
     - 3
     - bank port registers to data store
   * - +14.2
     - ``u_tracker.g_entry[3].u_entry.owner[1]$_DFF_P_``
     - ``u_tracker.g_entry[44].u_entry.owner[2]$_DFF_P_``
     - 2
     - tracker and count loop

.. list-table:: capture, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +5568.9
     - ``rsp_valid``
     - ``u_ports.u_beat_gate.u_icg``
     - 4
     - port to bank port registers
   * - +5584.1
     - ``u_data_store.line_low[227]$_DFF_P_``
     - ``cmp_data[227]``
     - 4
     - data store to port
   * - +5587.6
     - ``rsp_data[88]``
     - ``u_ports.beat_data[88]$_DFF_P_``
     - 4
     - port to bank port registers
   * - +5596.4
     - ``u_data_store.line_high[110]$_DFF_P_``
     - ``cmp_data[366]``
     - 3
     - data store to port
   * - +5597.5
     - ``u_data_store.line_low[136]$_DFF_P_``
     - ``cmp_data[136]``
     - 4
     - data store to port

.. list-table:: capture, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +10.7
     - ``scan_in[3]``
     - ``u_ports.request_addr[3]$_DFF_P_``
     - 3
     - port to bank port registers
   * - +13.3
     - ``u_tracker.g_entry[28].u_entry.count[4]$_SDFF_PP0_``
     - ``u_tracker.g_entry[30].u_entry.read_only[4]$_DFF_P_``
     - 3
     - tracker and count loop
   * - +14.1
     - ``u_tracker.g_entry[15].u_entry.read_only[7]$_DFF_P_``
     - ``u_tracker.g_entry[9].u_entry.read_only[10]$_DFF_P_``
     - 3
     - tracker and count loop
   * - +14.2
     - ``u_ports.beat_data[65]$_DFF_P_``
     - ``u_data_store.held_beat[69]$_DFF_P_``
     - 3
     - bank port registers to data store
   * - +14.2
     - ``u_tracker.g_entry[3].u_entry.owner[1]$_DFF_P_``
     - ``u_tracker.g_entry[44].u_entry.owner[2]$_DFF_P_``
     - 2
     - tracker and count loop

zorilla_rsp
-----------

The count loop lies inside the banks, whose timing views give the top only their port timing.
The worst setup paths run from the response header port ``rsp0_header[5]`` into the response ingress's select registers (6 cells), limited by the port budget.
In the shift and capture modes the clock is 10 ns, and the worst setup paths are the crossings from ``hclk`` to ``clk``, bounded to one core period by the constraints.
The worst hold path in the scan modes is ``rst_n`` through the reset bypass into ``u_directory.upd_ready`` (+11.6 ps), and in func the links between the registers' read data (2 cells).

.. list-table:: func, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +157.4
     - ``rsp0_header[5]``
     - ``u_response0.arrived_select[30]$_DFF_P_``
     - 6
     - port to response ingress
   * - +158.5
     - ``rsp0_header[7]``
     - ``u_response0.arrived_select[23]$_DFF_P_``
     - 6
     - port to response ingress
   * - +159.0
     - ``rsp0_header[5]``
     - ``u_response0.arrived_select[18]$_DFF_P_``
     - 6
     - port to response ingress
   * - +159.5
     - ``rsp0_header[5]``
     - ``u_response0.arrived_select[29]$_DFF_P_``
     - 6
     - port to response ingress
   * - +161.1
     - ``rsp0_header[5]``
     - ``u_response0.arrived_select[22]$_DFF_P_``
     - 6
     - port to response ingress

.. list-table:: func, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +14.7
     - ``u_core_registers.access_read_data[26]$_DFFE_PP_``
     - ``u_core_registers.access_read_data[31]$_DFFE_PP_``
     - 2
     - registers (clk)
   * - +14.8
     - ``hwdata[2]``
     - ``u_ahb.access_write_data[2]$_DFFE_PP_``
     - 3
     - port to registers (hclk)
   * - +15.0
     - ``u_core_registers.access_read_data[27]$_DFFE_PP_``
     - ``u_core_registers.access_read_data[30]$_DFFE_PP_``
     - 2
     - registers (clk)
   * - +15.0
     - ``u_core_registers.access_read_data[29]$_DFFE_PP_``
     - ``u_core_registers.access_read_data[21]$_DFFE_PP_``
     - 2
     - registers (clk)
   * - +15.1
     - ``u_pass.pass_out[20]$_DFF_P_``
     - ``u_pass.pass_out[262]$_DFF_P_``
     - 2
     - pass-through

.. list-table:: shift, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +573.2
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_owner_errors.count[10]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)
   * - +574.3
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_owner_errors.count[7]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)
   * - +574.9
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_owner_errors.count[3]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)
   * - +575.6
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_owner_errors.count[4]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)
   * - +575.6
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_owner_errors.count[8]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)

.. list-table:: shift, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +11.6
     - ``rst_n``
     - ``u_directory.upd_ready$_DFF_P_``
     - 3
     - port to directory ingress
   * - +14.7
     - ``u_core_registers.access_read_data[26]$_DFFE_PP_``
     - ``u_core_registers.access_read_data[31]$_DFFE_PP_``
     - 2
     - registers (clk)
   * - +14.8
     - ``hwdata[2]``
     - ``u_ahb.access_write_data[2]$_DFFE_PP_``
     - 3
     - port to registers (hclk)
   * - +15.0
     - ``u_core_registers.access_read_data[27]$_DFFE_PP_``
     - ``u_core_registers.access_read_data[30]$_DFFE_PP_``
     - 2
     - registers (clk)
   * - +15.0
     - ``u_core_registers.access_read_data[29]$_DFFE_PP_``
     - ``u_core_registers.access_read_data[21]$_DFFE_PP_``
     - 2
     - registers (clk)

.. list-table:: capture, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +573.2
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_owner_errors.count[10]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)
   * - +574.3
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_owner_errors.count[7]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)
   * - +574.9
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_owner_errors.count[3]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)
   * - +575.6
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_owner_errors.count[4]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)
   * - +575.6
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_owner_errors.count[8]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)

.. list-table:: capture, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +11.6
     - ``rst_n``
     - ``u_directory.upd_ready$_DFF_P_``
     - 3
     - port to directory ingress
   * - +14.7
     - ``u_core_registers.access_read_data[26]$_DFFE_PP_``
     - ``u_core_registers.access_read_data[31]$_DFFE_PP_``
     - 2
     - registers (clk)
   * - +14.8
     - ``hwdata[2]``
     - ``u_ahb.access_write_data[2]$_DFFE_PP_``
     - 3
     - port to registers (hclk)
   * - +15.0
     - ``u_core_registers.access_read_data[27]$_DFFE_PP_``
     - ``u_core_registers.access_read_data[30]$_DFFE_PP_``
     - 2
     - registers (clk)
   * - +15.0
     - ``u_core_registers.access_read_data[29]$_DFFE_PP_``
     - ``u_core_registers.access_read_data[21]$_DFFE_PP_``
     - 2
     - registers (clk)


zorilla_rsp, second revision
----------------------------

The worst setup paths are again the response header port into the response ingress's select registers, here from ``rsp1_header[1]`` (8 cells).
The scan modes' worst hold path is the same ``rst_n`` path as the base top's (+11.1 ps), and func hold is held by the response ingress and the pass-through registers (2 cells, +15.4 ps), after the ECO stage's repair to 12 ps.

.. list-table:: func, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +143.1
     - ``rsp1_header[1]``
     - ``u_response1.arrived_select[13]$_DFF_P_``
     - 8
     - port to response ingress
   * - +150.8
     - ``rsp1_header[1]``
     - ``u_response1.arrived_select[14]$_DFF_P_``
     - 8
     - port to response ingress
   * - +152.0
     - ``rsp1_header[1]``
     - ``u_response1.arrived_select[5]$_DFF_P_``
     - 8
     - port to response ingress
   * - +153.3
     - ``rsp1_header[1]``
     - ``u_response1.arrived_select[6]$_DFF_P_``
     - 8
     - port to response ingress
   * - +156.0
     - ``rsp1_header[1]``
     - ``u_response1.arrived_select[1]$_DFF_P_``
     - 8
     - port to response ingress

.. list-table:: func, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +15.4
     - ``u_response1.arrived_data[10]$_DFF_P_``
     - ``u_response0.arrived_data[36]$_DFF_P_``
     - 2
     - response ingress
   * - +15.6
     - ``u_pass.pass_out[548]$_DFF_P_``
     - ``u_pass.pass_out[423]$_DFF_P_``
     - 2
     - pass-through
   * - +15.7
     - ``u_pass.pass_out[51]$_DFF_P_``
     - ``u_pass.pass_out[356]$_DFF_P_``
     - 2
     - pass-through
   * - +15.8
     - ``u_core_registers.access_read_data[17]$_DFFE_PP_``
     - ``u_directory.bank_request[23]$_DFF_P_``
     - 2
     - registers (clk) to directory ingress
   * - +15.8
     - ``u_core_registers.access_read_data[28]$_DFFE_PP_``
     - ``u_directory.bank_update[14]$_DFF_P_``
     - 2
     - registers (clk) to directory ingress

.. list-table:: shift, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +650.3
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.access_read_data[1]$_DFFE_PP_``
     - 10
     - registers (hclk) to registers (clk)
   * - +654.9
     - ``u_ahb.access_index[1]$_DFFE_PP_``
     - ``u_core_registers.access_read_data[3]$_DFFE_PP_``
     - 9
     - registers (hclk) to registers (clk)
   * - +659.1
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_owner_errors.count[10]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)
   * - +659.2
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_owner_errors.count[8]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)
   * - +659.3
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_owner_errors.count[4]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)

.. list-table:: shift, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +11.1
     - ``rst_n``
     - ``u_directory.upd_ready$_DFF_P_``
     - 3
     - port to directory ingress
   * - +15.4
     - ``u_response1.arrived_data[10]$_DFF_P_``
     - ``u_response0.arrived_data[36]$_DFF_P_``
     - 2
     - response ingress
   * - +15.6
     - ``u_pass.pass_out[548]$_DFF_P_``
     - ``u_pass.pass_out[423]$_DFF_P_``
     - 2
     - pass-through
   * - +15.7
     - ``u_pass.pass_out[51]$_DFF_P_``
     - ``u_pass.pass_out[356]$_DFF_P_``
     - 2
     - pass-through
   * - +15.8
     - ``u_core_registers.access_read_data[28]$_DFFE_PP_``
     - ``u_directory.bank_update[14]$_DFF_P_``
     - 2
     - registers (clk) to directory ingress

.. list-table:: capture, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +650.3
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.access_read_data[1]$_DFFE_PP_``
     - 10
     - registers (hclk) to registers (clk)
   * - +654.9
     - ``u_ahb.access_index[1]$_DFFE_PP_``
     - ``u_core_registers.access_read_data[3]$_DFFE_PP_``
     - 9
     - registers (hclk) to registers (clk)
   * - +659.1
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_owner_errors.count[10]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)
   * - +659.2
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_owner_errors.count[8]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)
   * - +659.3
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_owner_errors.count[4]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)

.. list-table:: capture, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +11.1
     - ``rst_n``
     - ``u_directory.upd_ready$_DFF_P_``
     - 3
     - port to directory ingress
   * - +15.4
     - ``u_response1.arrived_data[10]$_DFF_P_``
     - ``u_response0.arrived_data[36]$_DFF_P_``
     - 2
     - response ingress
   * - +15.6
     - ``u_pass.pass_out[548]$_DFF_P_``
     - ``u_pass.pass_out[423]$_DFF_P_``
     - 2
     - pass-through
   * - +15.7
     - ``u_pass.pass_out[51]$_DFF_P_``
     - ``u_pass.pass_out[356]$_DFF_P_``
     - 2
     - pass-through
   * - +15.8
     - ``u_core_registers.access_read_data[28]$_DFFE_PP_``
     - ``u_directory.bank_update[14]$_DFF_P_``
     - 2
     - registers (clk) to directory ingress


zorilla_rsp, second revision after the metal-only change
--------------------------------------------------------

The metal-only change leaves the worst setup paths of the second revision's top within 0.4 ps.
Its new worst func hold path is ``hwdata[4]`` into the spare register that holds the write data's bit 4 (+14.4 ps), and the scan modes' is the ``rst_n`` path (+11.2 ps).

.. list-table:: func, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +143.5
     - ``rsp1_header[1]``
     - ``u_response1.arrived_select[13]$_DFF_P_``
     - 8
     - port to response ingress
   * - +151.2
     - ``rsp1_header[1]``
     - ``u_response1.arrived_select[14]$_DFF_P_``
     - 8
     - port to response ingress
   * - +152.4
     - ``rsp1_header[1]``
     - ``u_response1.arrived_select[5]$_DFF_P_``
     - 8
     - port to response ingress
   * - +153.8
     - ``rsp1_header[1]``
     - ``u_response1.arrived_select[6]$_DFF_P_``
     - 8
     - port to response ingress
   * - +156.4
     - ``rsp1_header[1]``
     - ``u_response1.arrived_select[1]$_DFF_P_``
     - 8
     - port to response ingress

.. list-table:: func, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +14.4
     - ``hwdata[4]``
     - ``spare_48_sdfh1``
     - 3
     - port
   * - +15.4
     - ``u_response1.arrived_data[10]$_DFF_P_``
     - ``u_response0.arrived_data[36]$_DFF_P_``
     - 2
     - response ingress
   * - +15.6
     - ``u_pass.pass_out[548]$_DFF_P_``
     - ``u_pass.pass_out[423]$_DFF_P_``
     - 2
     - pass-through
   * - +15.7
     - ``hwdata[0]``
     - ``u_ahb.access_write_data[0]$_DFFE_PP_``
     - 3
     - port to registers (hclk)
   * - +15.7
     - ``u_pass.pass_out[51]$_DFF_P_``
     - ``u_pass.pass_out[356]$_DFF_P_``
     - 2
     - pass-through

.. list-table:: shift, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +559.2
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.access_read_data[4]$_DFFE_PP_``
     - 11
     - registers (hclk) to registers (clk)
   * - +602.5
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.access_read_data[1]$_DFFE_PP_``
     - 10
     - registers (hclk) to registers (clk)
   * - +616.7
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_owner_errors.count[10]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)
   * - +616.8
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_owner_errors.count[8]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)
   * - +616.9
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_owner_errors.count[4]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)

.. list-table:: shift, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +11.2
     - ``rst_n``
     - ``u_directory.upd_ready$_DFF_P_``
     - 3
     - port to directory ingress
   * - +14.4
     - ``hwdata[4]``
     - ``spare_48_sdfh1``
     - 3
     - port
   * - +15.4
     - ``u_response1.arrived_data[10]$_DFF_P_``
     - ``u_response0.arrived_data[36]$_DFF_P_``
     - 2
     - response ingress
   * - +15.6
     - ``u_pass.pass_out[548]$_DFF_P_``
     - ``u_pass.pass_out[423]$_DFF_P_``
     - 2
     - pass-through
   * - +15.7
     - ``hwdata[0]``
     - ``u_ahb.access_write_data[0]$_DFFE_PP_``
     - 3
     - port to registers (hclk)

.. list-table:: capture, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +559.2
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.access_read_data[4]$_DFFE_PP_``
     - 11
     - registers (hclk) to registers (clk)
   * - +602.5
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.access_read_data[1]$_DFFE_PP_``
     - 10
     - registers (hclk) to registers (clk)
   * - +616.7
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_owner_errors.count[10]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)
   * - +616.8
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_owner_errors.count[8]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)
   * - +616.9
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_owner_errors.count[4]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)

.. list-table:: capture, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +11.2
     - ``rst_n``
     - ``u_directory.upd_ready$_DFF_P_``
     - 3
     - port to directory ingress
   * - +14.4
     - ``hwdata[4]``
     - ``spare_48_sdfh1``
     - 3
     - port
   * - +15.4
     - ``u_response1.arrived_data[10]$_DFF_P_``
     - ``u_response0.arrived_data[36]$_DFF_P_``
     - 2
     - response ingress
   * - +15.6
     - ``u_pass.pass_out[548]$_DFF_P_``
     - ``u_pass.pass_out[423]$_DFF_P_``
     - 2
     - pass-through
   * - +15.7
     - ``hwdata[0]``
     - ``u_ahb.access_write_data[0]$_DFFE_PP_``
     - 3
     - port to registers (hclk)

collector_bank, 1 GHz grade
---------------------------

At 1.0 ns the worst setup path is the chain input ``scan_in[0]`` to its first register in the functional mode, through its port cell and the hold repair's delay cells, and the worst inside the bank runs from an entry's data-sent flag through completion select into another entry's chain wait.
The count loop meets with room, at the second count's zero test into the early-data ready bit:

Count loop, func, slow corner: +73.3 ps, from ``u_tracker.g_entry[22].u_entry.valid$_SDFF_PP0_/QN`` to ``u_tracker.g_entry[22].u_entry.early_ready$_SDFF_PP0_/D``.

The worst hold path of the scan modes is ``rst_n`` into ``bank_rst_n`` (+3.5 ps), which the flow, repairing the functional mode with the reset's budget of 30 ps, leaves with no padding.

.. list-table:: func, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +29.6
     - ``scan_in[0]``
     - ``u_tracker.g_entry[21].u_entry.tag[29]$_DFF_P_``
     - 4
     - port to tracker and count loop
   * - +53.8
     - ``u_tracker.g_entry[10].u_entry.data_sent$_SDFF_PP0_``
     - ``u_tracker.g_entry[0].u_entry.chain_wait$_SDFF_PP0_``
     - 26
     - tracker and count loop
   * - +56.6
     - ``u_tracker.g_entry[10].u_entry.data_sent$_SDFF_PP0_``
     - ``u_tracker.g_entry[2].u_entry.chain_wait$_SDFF_PP0_``
     - 25
     - tracker and count loop
   * - +57.1
     - ``u_tracker.g_entry[13].u_entry.early_ready$_SDFF_PP0_``
     - ``u_select.slot_header[21]$_DFFE_PP_``
     - 22
     - tracker and count loop to completion select
   * - +58.6
     - ``u_tracker.g_entry[10].u_entry.data_sent$_SDFF_PP0_``
     - ``u_tracker.g_entry[8].u_entry.chain_wait$_SDFF_PP0_``
     - 25
     - tracker and count loop

.. list-table:: func, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +11.9
     - ``u_data_store.held_beat[201]$_DFF_P_``
     - ``u_data_store.u_sram1.u_macro``
     - 4
     - data store
   * - +12.0
     - ``u_data_store.held_beat[186]$_DFF_P_``
     - ``u_data_store.u_sram1.u_macro``
     - 4
     - data store
   * - +12.1
     - ``u_tracker.g_entry[7].u_entry.tag[42]$_DFF_P_``
     - ``u_tracker.g_entry[0].u_entry.tag[42]$_DFF_P_``
     - 3
     - tracker and count loop
   * - +12.2
     - ``u_data_store.held_beat[139]$_DFF_P_``
     - ``u_data_store.u_sram1.u_macro``
     - 4
     - data store
   * - +12.2
     - ``u_ports.beat_data[186]$_DFF_P_``
     - ``u_tracker.g_entry[31].u_entry.other_count[3]$_SDFF_PP0_``
     - 3
     - bank port registers to tracker and count loop

.. list-table:: shift, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +5564.5
     - ``rsp_data_kind``
     - ``u_ports.u_beat_gate.u_icg``
     - 3
     - port to bank port registers
   * - +5643.7
     - ``rsp_data_kind``
     - ``u_ports.beat_present$_SDFF_PP0_``
     - 3
     - port to bank port registers
   * - +5650.2
     - ``u_data_store.line_high[123]$_DFF_P_``
     - ``cmp_data[379]``
     - 3
     - data store to port
   * - +5656.5
     - ``u_data_store.line_high[119]$_DFF_P_``
     - ``cmp_data[375]``
     - 3
     - data store to port
   * - +5656.7
     - ``u_data_store.line_high[110]$_DFF_P_``
     - ``cmp_data[366]``
     - 3
     - data store to port

.. list-table:: shift, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +3.5
     - ``rst_n``
     - ``bank_rst_n$_DFF_P_``
     - 3
     - port
   * - +11.9
     - ``u_data_store.held_beat[201]$_DFF_P_``
     - ``u_data_store.u_sram1.u_macro``
     - 4
     - data store
   * - +12.0
     - ``u_data_store.held_beat[186]$_DFF_P_``
     - ``u_data_store.u_sram1.u_macro``
     - 4
     - data store
   * - +12.1
     - ``u_tracker.g_entry[7].u_entry.tag[42]$_DFF_P_``
     - ``u_tracker.g_entry[0].u_entry.tag[42]$_DFF_P_``
     - 3
     - tracker and count loop
   * - +12.2
     - ``u_data_store.held_beat[139]$_DFF_P_``
     - ``u_data_store.u_sram1.u_macro``
     - 4
     - data store

.. list-table:: capture, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +5564.5
     - ``rsp_data_kind``
     - ``u_ports.u_beat_gate.u_icg``
     - 3
     - port to bank port registers
   * - +5643.7
     - ``rsp_data_kind``
     - ``u_ports.beat_present$_SDFF_PP0_``
     - 3
     - port to bank port registers
   * - +5650.2
     - ``u_data_store.line_high[123]$_DFF_P_``
     - ``cmp_data[379]``
     - 3
     - data store to port
   * - +5656.5
     - ``u_data_store.line_high[119]$_DFF_P_``
     - ``cmp_data[375]``
     - 3
     - data store to port
   * - +5656.7
     - ``u_data_store.line_high[110]$_DFF_P_``
     - ``cmp_data[366]``
     - 3
     - data store to port

.. list-table:: capture, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +3.5
     - ``rst_n``
     - ``bank_rst_n$_DFF_P_``
     - 3
     - port
   * - +11.9
     - ``u_data_store.held_beat[201]$_DFF_P_``
     - ``u_data_store.u_sram1.u_macro``
     - 4
     - data store
   * - +12.0
     - ``u_data_store.held_beat[186]$_DFF_P_``
     - ``u_data_store.u_sram1.u_macro``
     - 4
     - data store
   * - +12.1
     - ``u_tracker.g_entry[7].u_entry.tag[42]$_DFF_P_``
     - ``u_tracker.g_entry[0].u_entry.tag[42]$_DFF_P_``
     - 3
     - tracker and count loop
   * - +12.2
     - ``u_data_store.held_beat[139]$_DFF_P_``
     - ``u_data_store.u_sram1.u_macro``
     - 4
     - data store

zorilla_rsp, 1 GHz grade
------------------------

At 1.0 ns the worst setup paths are the pass-through inputs into the first stage (+20.3 ps), with no logic between the port cell and the register, only the hold delay that the routed repair left them; the response inputs, which failed in the first build, are no longer among the worst.
The worst hold paths in every mode are a directory input into its port register and short links from the crossbar and the response ingress into the packer (+11.5 ps), where the flow's routed repair, on its own extraction, had left the level at +12.3 ps.

.. list-table:: func, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +20.3
     - ``pass_in[114]``
     - ``u_pass.first_stage[114]$_DFF_P_``
     - 5
     - port to pass-through
   * - +20.4
     - ``pass_in[541]``
     - ``u_pass.first_stage[541]$_DFF_P_``
     - 4
     - port to pass-through
   * - +20.9
     - ``pass_in[10]``
     - ``u_pass.first_stage[10]$_DFF_P_``
     - 5
     - port to pass-through
   * - +20.9
     - ``pass_in[256]``
     - ``u_pass.first_stage[256]$_DFF_P_``
     - 4
     - port to pass-through
   * - +21.5
     - ``pass_in[179]``
     - ``u_pass.first_stage[179]$_DFF_P_``
     - 5
     - port to pass-through

.. list-table:: func, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +11.5
     - ``dir_addr[13]``
     - ``u_directory.request[39]$_DFF_P_``
     - 3
     - port to directory ingress
   * - +11.5
     - ``u_crossbar.bank_beat_data[155]$_DFF_P_``
     - ``u_packer.g_input[0].u_input.second[217]$_DFF_P_``
     - 2
     - response crossbar to completion packer
   * - +11.5
     - ``u_response0.arrived_data[4]$_DFF_P_``
     - ``u_response0.g_entry[0].stored[47]$_DFF_P_``
     - 2
     - response ingress
   * - +11.6
     - ``u_crossbar.bank_beat_data[222]$_DFF_P_``
     - ``u_packer.g_input[0].u_input.second[63]$_DFF_P_``
     - 2
     - response crossbar to completion packer
   * - +11.6
     - ``u_response0.arrived_header[8]$_DFF_P_``
     - ``u_response0.g_entry[3].stored[234]$_DFF_P_``
     - 2
     - response ingress

.. list-table:: shift, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +368.9
     - ``u_ahb.access_index[1]$_DFFE_PP_``
     - ``u_core_registers.completions[24]$_SDFF_PP0_``
     - 9
     - registers (hclk) to registers (clk)
   * - +371.6
     - ``u_ahb.access_index[1]$_DFFE_PP_``
     - ``u_core_registers.completions[17]$_SDFF_PP0_``
     - 9
     - registers (hclk) to registers (clk)
   * - +381.4
     - ``u_ahb.access_index[1]$_DFFE_PP_``
     - ``u_core_registers.completions[23]$_SDFF_PP0_``
     - 9
     - registers (hclk) to registers (clk)
   * - +381.6
     - ``u_ahb.access_index[1]$_DFFE_PP_``
     - ``u_core_registers.completions[26]$_SDFF_PP0_``
     - 9
     - registers (hclk) to registers (clk)
   * - +382.0
     - ``u_ahb.access_index[1]$_DFFE_PP_``
     - ``u_core_registers.completions[19]$_SDFF_PP0_``
     - 9
     - registers (hclk) to registers (clk)

.. list-table:: shift, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +11.5
     - ``dir_addr[13]``
     - ``u_directory.request[39]$_DFF_P_``
     - 3
     - port to directory ingress
   * - +11.5
     - ``u_crossbar.bank_beat_data[155]$_DFF_P_``
     - ``u_packer.g_input[0].u_input.second[217]$_DFF_P_``
     - 2
     - response crossbar to completion packer
   * - +11.5
     - ``u_response0.arrived_data[4]$_DFF_P_``
     - ``u_response0.g_entry[0].stored[47]$_DFF_P_``
     - 2
     - response ingress
   * - +11.6
     - ``u_crossbar.bank_beat_data[222]$_DFF_P_``
     - ``u_packer.g_input[0].u_input.second[63]$_DFF_P_``
     - 2
     - response crossbar to completion packer
   * - +11.6
     - ``u_response0.arrived_header[8]$_DFF_P_``
     - ``u_response0.g_entry[3].stored[234]$_DFF_P_``
     - 2
     - response ingress

.. list-table:: capture, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +368.9
     - ``u_ahb.access_index[1]$_DFFE_PP_``
     - ``u_core_registers.completions[24]$_SDFF_PP0_``
     - 9
     - registers (hclk) to registers (clk)
   * - +371.6
     - ``u_ahb.access_index[1]$_DFFE_PP_``
     - ``u_core_registers.completions[17]$_SDFF_PP0_``
     - 9
     - registers (hclk) to registers (clk)
   * - +381.4
     - ``u_ahb.access_index[1]$_DFFE_PP_``
     - ``u_core_registers.completions[23]$_SDFF_PP0_``
     - 9
     - registers (hclk) to registers (clk)
   * - +381.6
     - ``u_ahb.access_index[1]$_DFFE_PP_``
     - ``u_core_registers.completions[26]$_SDFF_PP0_``
     - 9
     - registers (hclk) to registers (clk)
   * - +382.0
     - ``u_ahb.access_index[1]$_DFFE_PP_``
     - ``u_core_registers.completions[19]$_SDFF_PP0_``
     - 9
     - registers (hclk) to registers (clk)

.. list-table:: capture, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +11.5
     - ``dir_addr[13]``
     - ``u_directory.request[39]$_DFF_P_``
     - 3
     - port to directory ingress
   * - +11.5
     - ``u_crossbar.bank_beat_data[155]$_DFF_P_``
     - ``u_packer.g_input[0].u_input.second[217]$_DFF_P_``
     - 2
     - response crossbar to completion packer
   * - +11.5
     - ``u_response0.arrived_data[4]$_DFF_P_``
     - ``u_response0.g_entry[0].stored[47]$_DFF_P_``
     - 2
     - response ingress
   * - +11.6
     - ``u_crossbar.bank_beat_data[222]$_DFF_P_``
     - ``u_packer.g_input[0].u_input.second[63]$_DFF_P_``
     - 2
     - response crossbar to completion packer
   * - +11.6
     - ``u_response0.arrived_header[8]$_DFF_P_``
     - ``u_response0.g_entry[3].stored[234]$_DFF_P_``
     - 2
     - response ingress
