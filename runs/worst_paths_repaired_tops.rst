Worst paths of the repaired tops
================================

The tables below are made by ``scripts/worst_paths.py`` from the timing reports of the four tops' record runs after the repair of the top's RTL (top_repair_record, revb_top_repair_record, eco_top_repair_record, grade_top_repair_record; run at commit 511404a on the layouts that the flow builds from commit 44a5e4d, runs/top_rtl_repair.rst), one section for each top configuration.
They take the place of the tops' sections in runs/worst_paths.rst, which come from release 1.1's runs and the grade's first record run, on tops that no longer ship; that page's bank sections stand, since the banks' layouts did not change and their record runs on the rebuilt banks gave the same figures.
Each gives the five worst setup paths at the slow corner and the five worst hold paths at the fast corner of one mode, with extracted parasitics and the sign-off command's derates.
Cells count the data path from the launching register or port to the capturing one, clock buffers left out.
Paths that touch an SRAM rest on the kit's typical-only SRAM view and are estimates.

.. list-table:: Worst slack by configuration and mode
   :header-rows: 1

   * - Configuration
     - Setup, func, slow corner
     - Hold, func, fast corner
     - Hold, shift and capture, fast corner
   * - ``zorilla_rsp``
     - +161.1 ps
     - +15.2 ps
     - +15.2 ps
   * - ``zorilla_rsp_revb``
     - +142.3 ps
     - +15.1 ps
     - +6.9 ps
   * - ``zorilla_rsp_revb_eco``
     - +142.3 ps
     - +15.1 ps
     - +7.1 ps
   * - ``zorilla_rsp_1ghz``, at 1.0 ns
     - +22.4 ps
     - +10.6 ps
     - +10.6 ps

zorilla_rsp
-----------

The worst setup path is a response port's header into the arrival select of its ingress (7 cells); among the next are pass-through inputs into the first stage.
The worst hold paths in every mode are short links between the two response ingresses' data registers (2 cells).

.. list-table:: func, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +161.1
     - ``rsp1_header[2]``
     - ``u_response1.arrived_select[11]$_DFF_P_``
     - 7
     - port to response ingress
   * - +173.1
     - ``pass_in[349]``
     - ``u_pass.first_stage[349]$_DFF_P_``
     - 3
     - port to pass-through
   * - +174.1
     - ``pass_in[240]``
     - ``u_pass.first_stage[240]$_DFF_P_``
     - 3
     - port to pass-through
   * - +174.8
     - ``rsp1_header[1]``
     - ``u_response1.arrived_select[14]$_DFF_P_``
     - 6
     - port to response ingress
   * - +174.9
     - ``pass_in[207]``
     - ``u_pass.first_stage[207]$_DFF_P_``
     - 4
     - port to pass-through

.. list-table:: func, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +15.2
     - ``u_response1.arrived_data[123]$_DFF_P_``
     - ``u_response0.arrived_data[96]$_DFF_P_``
     - 2
     - response ingress
   * - +15.4
     - ``hwdata[3]``
     - ``u_ahb.access_write_data[3]$_DFFE_PP_``
     - 3
     - port to registers (hclk)
   * - +15.5
     - ``u_response1.arrived_data[90]$_DFF_P_``
     - ``u_response1.arrived_data[37]$_DFF_P_``
     - 2
     - response ingress
   * - +16.0
     - ``u_response0.arrived_data[103]$_DFF_P_``
     - ``u_response0.arrived_data[119]$_DFF_P_``
     - 2
     - response ingress
   * - +16.2
     - ``u_core_registers.access_read_data[15]$_DFFE_PP_``
     - ``u_core_registers.u_fabric_reset_sync.meta$_SDFF_PP0_``
     - 2
     - registers (clk)

.. list-table:: shift, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +540.8
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_owner_errors.count[14]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)
   * - +541.1
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_owner_errors.count[11]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)
   * - +541.9
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_owner_errors.count[8]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)
   * - +542.0
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_owner_errors.count[7]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)
   * - +542.0
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_owner_errors.count[9]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)

.. list-table:: shift, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +15.2
     - ``u_response1.arrived_data[123]$_DFF_P_``
     - ``u_response0.arrived_data[96]$_DFF_P_``
     - 2
     - response ingress
   * - +15.4
     - ``hwdata[3]``
     - ``u_ahb.access_write_data[3]$_DFFE_PP_``
     - 3
     - port to registers (hclk)
   * - +15.5
     - ``u_response1.arrived_data[90]$_DFF_P_``
     - ``u_response1.arrived_data[37]$_DFF_P_``
     - 2
     - response ingress
   * - +16.0
     - ``u_response0.arrived_data[103]$_DFF_P_``
     - ``u_response0.arrived_data[119]$_DFF_P_``
     - 2
     - response ingress
   * - +16.2
     - ``u_core_registers.access_read_data[15]$_DFFE_PP_``
     - ``u_core_registers.u_fabric_reset_sync.meta$_SDFF_PP0_``
     - 2
     - registers (clk)

.. list-table:: capture, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +540.8
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_owner_errors.count[14]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)
   * - +541.1
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_owner_errors.count[11]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)
   * - +541.9
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_owner_errors.count[8]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)
   * - +542.0
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_owner_errors.count[7]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)
   * - +542.0
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.u_owner_errors.count[9]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)

.. list-table:: capture, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +15.2
     - ``u_response1.arrived_data[123]$_DFF_P_``
     - ``u_response0.arrived_data[96]$_DFF_P_``
     - 2
     - response ingress
   * - +15.4
     - ``hwdata[3]``
     - ``u_ahb.access_write_data[3]$_DFFE_PP_``
     - 3
     - port to registers (hclk)
   * - +15.5
     - ``u_response1.arrived_data[90]$_DFF_P_``
     - ``u_response1.arrived_data[37]$_DFF_P_``
     - 2
     - response ingress
   * - +16.0
     - ``u_response0.arrived_data[103]$_DFF_P_``
     - ``u_response0.arrived_data[119]$_DFF_P_``
     - 2
     - response ingress
   * - +16.2
     - ``u_core_registers.access_read_data[15]$_DFFE_PP_``
     - ``u_core_registers.u_fabric_reset_sync.meta$_SDFF_PP0_``
     - 2
     - registers (clk)


zorilla_rsp, second revision
----------------------------

The worst setup path is the directory ingress's request register into ``ready_held`` (20 cells).
The worst hold path of the scan modes is ``rst_n`` through the reset bypass into ``u_directory.upd_ready`` (+6.9 ps; +11.1 ps on release 1.1's layout); functional hold is held by short links between the response ingresses' data registers (+15.1 ps).

.. list-table:: func, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +142.3
     - ``u_directory.request[30]$_DFF_P_``
     - ``u_directory.ready_held$_SDFF_PP0_``
     - 20
     - directory ingress
   * - +145.9
     - ``rsp0_header[3]``
     - ``u_response0.arrived_select[11]$_DFF_P_``
     - 8
     - port to response ingress
   * - +148.8
     - ``rsp0_header[4]``
     - ``u_response0.arrived_select[18]$_DFF_P_``
     - 7
     - port to response ingress
   * - +149.3
     - ``rsp0_header[4]``
     - ``u_response0.arrived_select[30]$_DFF_P_``
     - 7
     - port to response ingress
   * - +153.9
     - ``pass_in[302]``
     - ``u_pass.first_stage[302]$_DFF_P_``
     - 3
     - port to pass-through

.. list-table:: func, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +15.1
     - ``u_response0.arrived_data[55]$_DFF_P_``
     - ``u_response1.arrived_data[89]$_DFF_P_``
     - 2
     - response ingress
   * - +15.3
     - ``u_response0.arrived_select[16]$_DFF_P_``
     - ``u_tid_map.live[107]$_SDFF_PP0_``
     - 2
     - response ingress to directory ingress (TID map)
   * - +15.9
     - ``u_response0.arrived_data[62]$_DFF_P_``
     - ``u_response0.arrived_data[15]$_DFF_P_``
     - 2
     - response ingress
   * - +16.1
     - ``u_pass.pass_out[508]$_DFF_P_``
     - ``u_pass.pass_out[501]$_DFF_P_``
     - 2
     - pass-through
   * - +16.1
     - ``u_response0.arrived_select[28]$_DFF_P_``
     - ``u_tid_map.live[170]$_SDFF_PP0_``
     - 2
     - response ingress to directory ingress (TID map)

.. list-table:: shift, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +612.8
     - ``u_ahb.access_index[0]$_DFFE_PP_``
     - ``u_core_registers.u_owner_errors.count[13]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)
   * - +635.4
     - ``u_ahb.access_index[1]$_DFFE_PP_``
     - ``u_core_registers.u_duplicate_errors.count[6]$_SDFF_PP0_``
     - 10
     - registers (hclk) to registers (clk)
   * - +635.4
     - ``u_ahb.access_index[1]$_DFFE_PP_``
     - ``u_core_registers.u_duplicate_errors.count[7]$_SDFF_PP0_``
     - 10
     - registers (hclk) to registers (clk)
   * - +635.4
     - ``u_ahb.access_index[1]$_DFFE_PP_``
     - ``u_core_registers.u_duplicate_errors.count[8]$_SDFF_PP0_``
     - 10
     - registers (hclk) to registers (clk)
   * - +635.8
     - ``u_ahb.access_index[1]$_DFFE_PP_``
     - ``u_core_registers.u_duplicate_errors.count[9]$_SDFF_PP0_``
     - 10
     - registers (hclk) to registers (clk)

.. list-table:: shift, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +6.9
     - ``rst_n``
     - ``u_directory.upd_ready$_DFF_P_``
     - 3
     - port to directory ingress
   * - +15.1
     - ``u_response0.arrived_data[55]$_DFF_P_``
     - ``u_response1.arrived_data[89]$_DFF_P_``
     - 2
     - response ingress
   * - +15.3
     - ``u_response0.arrived_select[16]$_DFF_P_``
     - ``u_tid_map.live[107]$_SDFF_PP0_``
     - 2
     - response ingress to directory ingress (TID map)
   * - +15.9
     - ``u_response0.arrived_data[62]$_DFF_P_``
     - ``u_response0.arrived_data[15]$_DFF_P_``
     - 2
     - response ingress
   * - +16.1
     - ``u_pass.pass_out[508]$_DFF_P_``
     - ``u_pass.pass_out[501]$_DFF_P_``
     - 2
     - pass-through

.. list-table:: capture, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +612.8
     - ``u_ahb.access_index[0]$_DFFE_PP_``
     - ``u_core_registers.u_owner_errors.count[13]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)
   * - +635.4
     - ``u_ahb.access_index[1]$_DFFE_PP_``
     - ``u_core_registers.u_duplicate_errors.count[6]$_SDFF_PP0_``
     - 10
     - registers (hclk) to registers (clk)
   * - +635.4
     - ``u_ahb.access_index[1]$_DFFE_PP_``
     - ``u_core_registers.u_duplicate_errors.count[7]$_SDFF_PP0_``
     - 10
     - registers (hclk) to registers (clk)
   * - +635.4
     - ``u_ahb.access_index[1]$_DFFE_PP_``
     - ``u_core_registers.u_duplicate_errors.count[8]$_SDFF_PP0_``
     - 10
     - registers (hclk) to registers (clk)
   * - +635.8
     - ``u_ahb.access_index[1]$_DFFE_PP_``
     - ``u_core_registers.u_duplicate_errors.count[9]$_SDFF_PP0_``
     - 10
     - registers (hclk) to registers (clk)

.. list-table:: capture, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +6.9
     - ``rst_n``
     - ``u_directory.upd_ready$_DFF_P_``
     - 3
     - port to directory ingress
   * - +15.1
     - ``u_response0.arrived_data[55]$_DFF_P_``
     - ``u_response1.arrived_data[89]$_DFF_P_``
     - 2
     - response ingress
   * - +15.3
     - ``u_response0.arrived_select[16]$_DFF_P_``
     - ``u_tid_map.live[107]$_SDFF_PP0_``
     - 2
     - response ingress to directory ingress (TID map)
   * - +15.9
     - ``u_response0.arrived_data[62]$_DFF_P_``
     - ``u_response0.arrived_data[15]$_DFF_P_``
     - 2
     - response ingress
   * - +16.1
     - ``u_pass.pass_out[508]$_DFF_P_``
     - ``u_pass.pass_out[501]$_DFF_P_``
     - 2
     - pass-through


zorilla_rsp, second revision after the metal-only change
--------------------------------------------------------

The change touches only the enable bit's nets and spares, and its worst paths are those of the second revision before it, with the same setup and functional hold and 0.2 ps more on the scan modes' ``rst_n`` path (+7.1 ps).

.. list-table:: func, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +142.3
     - ``u_directory.request[30]$_DFF_P_``
     - ``u_directory.ready_held$_SDFF_PP0_``
     - 20
     - directory ingress
   * - +146.5
     - ``rsp0_header[3]``
     - ``u_response0.arrived_select[11]$_DFF_P_``
     - 8
     - port to response ingress
   * - +149.3
     - ``rsp0_header[4]``
     - ``u_response0.arrived_select[18]$_DFF_P_``
     - 7
     - port to response ingress
   * - +149.8
     - ``rsp0_header[4]``
     - ``u_response0.arrived_select[30]$_DFF_P_``
     - 7
     - port to response ingress
   * - +154.5
     - ``pass_in[302]``
     - ``u_pass.first_stage[302]$_DFF_P_``
     - 3
     - port to pass-through

.. list-table:: func, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +15.1
     - ``u_response0.arrived_data[55]$_DFF_P_``
     - ``u_response1.arrived_data[89]$_DFF_P_``
     - 2
     - response ingress
   * - +15.3
     - ``hwdata[4]``
     - ``spare_48_sdfh1``
     - 3
     - port
   * - +15.3
     - ``u_response0.arrived_select[16]$_DFF_P_``
     - ``u_tid_map.live[107]$_SDFF_PP0_``
     - 2
     - response ingress to directory ingress (TID map)
   * - +15.9
     - ``u_response0.arrived_data[62]$_DFF_P_``
     - ``u_response0.arrived_data[15]$_DFF_P_``
     - 2
     - response ingress
   * - +16.1
     - ``u_pass.pass_out[508]$_DFF_P_``
     - ``u_pass.pass_out[501]$_DFF_P_``
     - 2
     - pass-through

.. list-table:: shift, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +584.0
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.access_read_data[4]$_DFFE_PP_``
     - 11
     - registers (hclk) to registers (clk)
   * - +586.8
     - ``u_ahb.access_index[0]$_DFFE_PP_``
     - ``u_core_registers.u_owner_errors.count[13]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)
   * - +605.7
     - ``u_ahb.access_index[1]$_DFFE_PP_``
     - ``u_core_registers.u_duplicate_errors.count[6]$_SDFF_PP0_``
     - 10
     - registers (hclk) to registers (clk)
   * - +605.7
     - ``u_ahb.access_index[1]$_DFFE_PP_``
     - ``u_core_registers.u_duplicate_errors.count[7]$_SDFF_PP0_``
     - 10
     - registers (hclk) to registers (clk)
   * - +605.7
     - ``u_ahb.access_index[1]$_DFFE_PP_``
     - ``u_core_registers.u_duplicate_errors.count[8]$_SDFF_PP0_``
     - 10
     - registers (hclk) to registers (clk)

.. list-table:: shift, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +7.1
     - ``rst_n``
     - ``u_directory.upd_ready$_DFF_P_``
     - 3
     - port to directory ingress
   * - +15.1
     - ``u_response0.arrived_data[55]$_DFF_P_``
     - ``u_response1.arrived_data[89]$_DFF_P_``
     - 2
     - response ingress
   * - +15.3
     - ``hwdata[4]``
     - ``spare_48_sdfh1``
     - 3
     - port
   * - +15.3
     - ``u_response0.arrived_select[16]$_DFF_P_``
     - ``u_tid_map.live[107]$_SDFF_PP0_``
     - 2
     - response ingress to directory ingress (TID map)
   * - +15.9
     - ``u_response0.arrived_data[62]$_DFF_P_``
     - ``u_response0.arrived_data[15]$_DFF_P_``
     - 2
     - response ingress

.. list-table:: capture, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +584.0
     - ``u_ahb.access_index[3]$_DFFE_PP_``
     - ``u_core_registers.access_read_data[4]$_DFFE_PP_``
     - 11
     - registers (hclk) to registers (clk)
   * - +586.8
     - ``u_ahb.access_index[0]$_DFFE_PP_``
     - ``u_core_registers.u_owner_errors.count[13]$_SDFF_PP0_``
     - 11
     - registers (hclk) to registers (clk)
   * - +605.7
     - ``u_ahb.access_index[1]$_DFFE_PP_``
     - ``u_core_registers.u_duplicate_errors.count[6]$_SDFF_PP0_``
     - 10
     - registers (hclk) to registers (clk)
   * - +605.7
     - ``u_ahb.access_index[1]$_DFFE_PP_``
     - ``u_core_registers.u_duplicate_errors.count[7]$_SDFF_PP0_``
     - 10
     - registers (hclk) to registers (clk)
   * - +605.7
     - ``u_ahb.access_index[1]$_DFFE_PP_``
     - ``u_core_registers.u_duplicate_errors.count[8]$_SDFF_PP0_``
     - 10
     - registers (hclk) to registers (clk)

.. list-table:: capture, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +7.1
     - ``rst_n``
     - ``u_directory.upd_ready$_DFF_P_``
     - 3
     - port to directory ingress
   * - +15.1
     - ``u_response0.arrived_data[55]$_DFF_P_``
     - ``u_response1.arrived_data[89]$_DFF_P_``
     - 2
     - response ingress
   * - +15.3
     - ``hwdata[4]``
     - ``spare_48_sdfh1``
     - 3
     - port
   * - +15.3
     - ``u_response0.arrived_select[16]$_DFF_P_``
     - ``u_tid_map.live[107]$_SDFF_PP0_``
     - 2
     - response ingress to directory ingress (TID map)
   * - +15.9
     - ``u_response0.arrived_data[62]$_DFF_P_``
     - ``u_response0.arrived_data[15]$_DFF_P_``
     - 2
     - response ingress


zorilla_rsp at 1.0 ns
---------------------

The worst setup paths are pass-through inputs into the first stage (+22.4 ps), with no logic between the port cell and the register, only the hold delay that the routed repair left them.
The worst hold path in every mode is a directory input into its port register (+10.6 ps).

.. list-table:: func, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +22.4
     - ``pass_in[398]``
     - ``u_pass.first_stage[398]$_DFF_P_``
     - 4
     - port to pass-through
   * - +22.9
     - ``pass_in[331]``
     - ``u_pass.first_stage[331]$_DFF_P_``
     - 4
     - port to pass-through
   * - +24.3
     - ``pass_in[391]``
     - ``u_pass.first_stage[391]$_DFF_P_``
     - 5
     - port to pass-through
   * - +24.6
     - ``pass_in[376]``
     - ``u_pass.first_stage[376]$_DFF_P_``
     - 5
     - port to pass-through
   * - +25.3
     - ``pass_in[516]``
     - ``u_pass.first_stage[516]$_DFF_P_``
     - 5
     - port to pass-through

.. list-table:: func, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +10.6
     - ``dir_addr[31]``
     - ``u_directory.request[57]$_DFF_P_``
     - 3
     - port to directory ingress
   * - +11.0
     - ``u_crossbar.bank_beat_data[91]$_DFF_P_``
     - ``u_packer.g_input[0].u_input.head[516]$_DFF_P_``
     - 2
     - response crossbar to completion packer
   * - +11.2
     - ``pass_in[143]``
     - ``u_pass.first_stage[143]$_DFF_P_``
     - 4
     - port to pass-through
   * - +11.2
     - ``pass_in[469]``
     - ``u_pass.first_stage[469]$_DFF_P_``
     - 6
     - port to pass-through
   * - +11.3
     - ``u_pass.pass_out[257]$_DFF_P_``
     - ``u_pass.pass_out[348]$_DFF_P_``
     - 2
     - pass-through

.. list-table:: shift, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +359.0
     - ``u_ahb.access_index[2]$_DFFE_PP_``
     - ``u_core_registers.access_read_data[1]$_DFFE_PP_``
     - 10
     - registers (hclk) to registers (clk)
   * - +366.0
     - ``u_ahb.access_index[1]$_DFFE_PP_``
     - ``u_core_registers.completions[28]$_SDFF_PP0_``
     - 9
     - registers (hclk) to registers (clk)
   * - +367.3
     - ``u_ahb.access_index[1]$_DFFE_PP_``
     - ``u_core_registers.completions[17]$_SDFF_PP0_``
     - 9
     - registers (hclk) to registers (clk)
   * - +368.0
     - ``u_ahb.access_index[1]$_DFFE_PP_``
     - ``u_core_registers.completions[23]$_SDFF_PP0_``
     - 9
     - registers (hclk) to registers (clk)
   * - +368.3
     - ``u_ahb.access_index[1]$_DFFE_PP_``
     - ``u_core_registers.completions[29]$_SDFF_PP0_``
     - 9
     - registers (hclk) to registers (clk)

.. list-table:: shift, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +10.6
     - ``dir_addr[31]``
     - ``u_directory.request[57]$_DFF_P_``
     - 3
     - port to directory ingress
   * - +11.0
     - ``u_crossbar.bank_beat_data[91]$_DFF_P_``
     - ``u_packer.g_input[0].u_input.head[516]$_DFF_P_``
     - 2
     - response crossbar to completion packer
   * - +11.2
     - ``pass_in[143]``
     - ``u_pass.first_stage[143]$_DFF_P_``
     - 4
     - port to pass-through
   * - +11.2
     - ``pass_in[469]``
     - ``u_pass.first_stage[469]$_DFF_P_``
     - 6
     - port to pass-through
   * - +11.3
     - ``u_pass.pass_out[257]$_DFF_P_``
     - ``u_pass.pass_out[348]$_DFF_P_``
     - 2
     - pass-through

.. list-table:: capture, setup at the slow corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +359.0
     - ``u_ahb.access_index[2]$_DFFE_PP_``
     - ``u_core_registers.access_read_data[1]$_DFFE_PP_``
     - 10
     - registers (hclk) to registers (clk)
   * - +366.0
     - ``u_ahb.access_index[1]$_DFFE_PP_``
     - ``u_core_registers.completions[28]$_SDFF_PP0_``
     - 9
     - registers (hclk) to registers (clk)
   * - +367.3
     - ``u_ahb.access_index[1]$_DFFE_PP_``
     - ``u_core_registers.completions[17]$_SDFF_PP0_``
     - 9
     - registers (hclk) to registers (clk)
   * - +368.0
     - ``u_ahb.access_index[1]$_DFFE_PP_``
     - ``u_core_registers.completions[23]$_SDFF_PP0_``
     - 9
     - registers (hclk) to registers (clk)
   * - +368.3
     - ``u_ahb.access_index[1]$_DFFE_PP_``
     - ``u_core_registers.completions[29]$_SDFF_PP0_``
     - 9
     - registers (hclk) to registers (clk)

.. list-table:: capture, hold at the fast corner
   :header-rows: 1

   * - Slack (ps)
     - Start
     - End
     - Cells
     - Unit
   * - +10.6
     - ``dir_addr[31]``
     - ``u_directory.request[57]$_DFF_P_``
     - 3
     - port to directory ingress
   * - +11.0
     - ``u_crossbar.bank_beat_data[91]$_DFF_P_``
     - ``u_packer.g_input[0].u_input.head[516]$_DFF_P_``
     - 2
     - response crossbar to completion packer
   * - +11.2
     - ``pass_in[143]``
     - ``u_pass.first_stage[143]$_DFF_P_``
     - 4
     - port to pass-through
   * - +11.2
     - ``pass_in[469]``
     - ``u_pass.first_stage[469]$_DFF_P_``
     - 6
     - port to pass-through
   * - +11.3
     - ``u_pass.pass_out[257]$_DFF_P_``
     - ``u_pass.pass_out[348]$_DFF_P_``
     - 2
     - pass-through

