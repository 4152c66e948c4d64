Cell counts by unit
===================

The counts come from a build of each level that keeps every module, by ``make units`` (``scripts/count_cells.py``), on the RTL of commit 552465a with ``N_ENTRIES`` at 48.
They are synthesized cells before scan, port buffers and repair, with SRAMs and banks left out.
Keeping the modules apart changes the total by about 1% against the flat netlist that the flow places.

.. list-table:: collector_bank
   :header-rows: 1

   * - Unit
     - Instance
     - Cells
     - Registers
   * - Tracker and count loop
     - ``u_tracker``
     - 17,302
     - 5,147
   * - Completion select
     - ``u_select``
     - 2,009
     - 133
   * - Data store
     - ``u_data_store``
     - 1,596
     - 778
   * - Port registers
     - ``u_ports``
     - 782
     - 386
   * - Flat netlist
     -
     - 21,986
     - 6,445

.. list-table:: zorilla_rsp
   :header-rows: 1

   * - Unit
     - Instance
     - Cells
     - Registers
   * - Completion packer and flit buffer control
     - ``u_packer``
     - 14,411
     - 4,978
   * - TID map
     - ``u_tid_map``
     - 4,708
     - 768
   * - Response crossbar
     - ``u_crossbar``
     - 3,399
     - 1,116
   * - Response ports
     - ``u_response0``, ``u_response1``
     - 5,450
     - 2,900
   * - Pass-through
     - ``u_pass``
     - 2,304
     - 1,152
   * - Core registers
     - ``u_core_registers``
     - 832
     - 187
   * - Directory ingress
     - ``u_directory``
     - 714
     - 286
   * - AHB-Lite registers
     - ``u_ahb``
     - 193
     - 50
   * - Reset synchronizers and the core-state synchronizer
     - ``u_core_reset``, ``u_fabric_reset``, ``u_core_reset_fabric``, ``u_core_state_sync``
     - 26
     - 8
   * - Flat netlist
     -
     - 29,572
     - 11,445

The tracker holds about 360 cells per entry, so each step of ``N_ENTRIES`` moves the bank by about 400 cells with the selection logic that scales with it.
