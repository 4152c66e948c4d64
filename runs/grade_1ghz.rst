1 GHz grade: timing budget and trial layout
===========================================

The 1 GHz grade is the second revision with the early data enable (the sources with both patches in ``eco/``) at a 1.0 ns core clock, laid out anew in release 1.1's outlines, pins and macro places.
Two things were timed at 1.0 ns with the grade's functional constraints: the second revision's routed layouts before the metal-only change, which were synthesized and repaired for 1.25 ns, and a trial of the twice-patched sources synthesized, placed and routed at 1.0 ns by the unchanged flow in the frozen floorplan.
The trial meets in the bank and misses at the top only on pass-through and response inputs, by up to 11.4 ps.
Nothing here was signed off.

How it was run
--------------

``scripts/grade_timing.tcl`` times one database in a session of the layout tool: the routed databases with the flow's own extraction of their routed repair stage (``11_eco.spef``) and propagated clocks, the placed ones on placement estimates with ideal clocks, each with its level's ``constraints/LEVEL_1ghz_func.sdc``, the slow corner for setup and the fast one for hold.
The top reads the bank's timing views of the same build.
It writes the worst path into every endpoint, the worst path of every core-clock port, and, for a bank, the count loop of each tracker entry alone (from the entry's own registers and the tracker's B1 registers to the registers that the loop writes), so that a request's allocation into an entry does not hide the loop.
``scripts/grade_bank_budget.tcl`` measures at the top the time taken on the top's side of every bank port, ``scripts/grade_census.tcl`` counts thresholds, cell area and cell leakage of each stage's database, ``scripts/grade_classes.py`` sorts the endpoints into the classes below, and ``scripts/grade_power.py`` scales power and drop.
``make grade-tables`` (``flow/grade.mk``) runs them all into ``build/grade_sta`` and writes every generated table of this record.
Its ``GRADE_SIGNOFF`` names the folder of the sign-off runs whose power is scaled, here that of the release run.

The trial is ``make grade-trial-route-top``, which writes the frozen floorplans of the base revision into ``build/grade_trial`` and runs the second revision's flow there on the twice-patched copy with ``GRADE=_1ghz``.
The bank took 80 s from synthesis to its routed database and the top 2 min 10 s from its floorplan, on six cores.
Global routing left no place short of real tracks (201 places over the adjusted capacity in the bank, 432 at the top), and detailed routing left no violation at either level.
``make grade-trial-levels`` runs the own skew check and flat timing of the functional mode at 1.0 ns on the routed trial.

The same sessions were held against sign-off at 1.25 ns, with the 800 MHz constraints on the second revision's layouts.
They read the bank 17.0 ps worse than its sign-off run and the top 2.6 ps better, and the count loop 18.8 ps worse.

.. list-table:: These sessions against sign-off, second revision at 1.25 ns, slow corner
   :header-rows: 1

   * - Figure
     - These sessions
     - Sign-off
   * - ``collector_bank`` setup
     - +38.4 ps
     - +55.4 ps (spares_revb_bank_record)
   * - ``zorilla_rsp`` setup
     - +145.7 ps
     - +143.1 ps (spares_revb_top_record)
   * - Count loop
     - +115.1 ps
     - +133.9 ps (``scripts/worst_paths.py --loop`` on the record run)

Results
-------

.. list-table:: At 1.0 ns, these sessions on the routed databases
   :header-rows: 1

   * - Figure
     - Second revision
     - Trial
   * - ``collector_bank`` setup, slow
     - -211.6 ps, 1,296 endpoints failing, TNS -83.4 ns
     - +41.7 ps
   * - ``collector_bank`` hold, fast
     - +11.6 ps
     - +9.8 ps
   * - Count loop, slow
     - -134.9 ps
     - +56.0 ps
   * - ``zorilla_rsp`` setup, slow
     - -104.3 ps, 2,488 endpoints failing, TNS -81.5 ns
     - -11.4 ps, 40 endpoints failing, TNS -0.15 ns
   * - ``zorilla_rsp`` hold, fast
     - +15.7 ps
     - +10.9 ps
   * - Flat timing of the functional mode (own script), setup and hold
     - not run
     - -9.4 ps (``pass_out[163]``), +6.4 ps
   * - Clock skew at the bank boundaries (own check), slow and fast
     - 25.2 and 14.7 ps (own check on release 1.1's layouts)
     - 18.8 and 10.4 ps
   * - Bank cells after the routed repair
     - 34,688
     - 34,146
   * - Top cells after the routed repair
     - 54,618
     - 56,001

The second revision fails at 1.0 ns in every class whose 800 MHz slack was under 250 ps.
In the bank the worst paths run from an entry's data-sent flag through completion select into another entry's chain wait (-211.6 ps) and into the SRAM read address of B3 (-203.1 ps), then the live count into ``sts_live`` (-197.1 ps), allocation into an entry's field clock gate (-153.7 ps) and the count loop (-134.9 ps).
At the top they run from the response headers through the TID decode into ``arrived_select`` (-104.3 ps), from that register into the response queue count and the crossbar (-101.7 and -66.5 ps), from the packer's data select into the flit register and the flit buffer's write data (-98.0 and -96.8 ps), and through the pass-through ports both ways (-94.2 and -89.3 ps).

Synthesized and repaired at 1.0 ns, the same RTL meets in the bank with 41.7 ps, and its count loop with 56.0 ps.
The flow got there with more fast cells and no more area: 9.8% LVT and 3.0% SLVT in the bank against 4.1% and 0.5%, and 5,370 um2 of cells after the routed repair against 5,408 um2.
The loop's worst path into ``done`` shows where the time went: its read (the entry's valid bit, clock to output and the buffers on its fan-out) fell from 259.4 ps to 122.7 ps, and its adder from 550.9 ps to 518.7 ps.
In the second revision that path also lost 49 ps to the clock, the launching valid bit being clocked that much after the capturing done bit of the same entry.

The trial's top fails only on 38 of the 576 pass-through inputs and two response data inputs, all paths with no logic between the port and its register::

    680.0 1047.1 ^ input external delay
      2.6 1049.7 ^ pass_in[128] (in)
     30.9 1080.6 ^ hold19249/Y (HB1xp67_ASAP7_75t_R)
     48.7 1129.3 ^ hold37345/Y (HB2xp67_ASAP7_75t_R)
    101.1 1230.4 ^ input14679/Y (HB1xp67_ASAP7_75t_R)
      2.2 1232.6 ^ u_pass.first_stage[128]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
    -56.6 1221.2   library setup time
    -11.4   slack (VIOLATED)

The port cell ``input14679`` was placed by the flow as a BUFx2 and left by the hold repair as the weakest delay cell, which drives the 7.3 fF wire to the register in 101 ps with a 168 ps slew.
The failing response input ``rsp0_data[247]`` has the same cell in the same place (115.7 ps).
The placer took the pass-through stages toward their pins: the first stage stands 45 um from the west edge on average (204 um in the second revision) and the second stage 34 um from the east edge (101 um), but single registers stayed up to 175 um from their pins, and those are the ones that fail.
Flat timing reads the pass-through outputs worst instead (-9.4 ps, +5.8 ps at the top alone), because its mean clock arrival, from which the port budgets count, takes in the banks' registers too.

A first trial, with ``rsp_data_kind`` at the responses' budget of 600 ps instead of 450 ps, gave +40.6 ps in the bank and -14.2 ps at the top on three pass-through inputs, with the response inputs at +4.7 ps.
Runs that differ only that much move the thin classes by about 5 ps.

Collector bank
--------------

The tables of this section are generated by ``scripts/grade_classes.py`` (``make grade-tables``).

.. list-table:: Setup endpoints of ``collector_bank`` at 1.0 ns by class, slow corner
   :header-rows: 1

   * - Class
     - second revision, routed: failing of timed, worst (ps)
     - trial, routed: failing of timed, worst (ps)
   * - completion select and chain release (B3)
     - 479 of 1422, -211.6
     - 0 of 1421, +48.6
   * - SRAM address and enables (reads and writes)
     - 16 of 16, -203.1
     - 0 of 16, +41.7
   * - status counters
     - 8 of 27, -197.1
     - 0 of 28, +113.7
   * - request allocation into an entry
     - 628 of 9896, -153.7
     - 0 of 9953, +68.0
   * - count loop (B2)
     - 150 of 1287, -134.9
     - 0 of 1229, +56.0
   * - TID match and update popcount (B1)
     - 2 of 281, -97.4
     - 0 of 281, +81.5
   * - data store
     - 11 of 1047, -86.1
     - 0 of 1047, +104.1
   * - responses, in
     - 2 of 278, -31.2
     - 0 of 278, +141.8
   * - scan chain ports
     - 0 of 16, +8.4
     - 0 of 16, +56.2
   * - directory and updates, in
     - 0 of 107, +13.2
     - 0 of 107, +94.9
   * - completions and entry credit, out
     - 0 of 548, +37.9
     - 0 of 548, +46.3
   * - credit, CONTROL and reset, in
     - 0 of 3, +55.7
     - 0 of 4, +111.1
   * - status, out
     - 0 of 10, +188.3
     - 0 of 10, +194.6
   * - directory and updates, out
     - 0 of 1, +233.6
     - 0 of 1, +243.2
   * - SRAM writes (data and mask)
     - 0 of 512, +399.4
     - 0 of 512, +460.1
   * - SRAM reads (read data)
     - 0 of 512, +634.4
     - 0 of 512, +635.1
   * - bank port registers
     - 0 of 380, +673.1
     - 0 of 382, +670.4
   * - other
     - 0 of 1, +837.5
     - 0 of 1, +808.4

.. list-table:: Worst failing path of each class, second revision, routed
   :header-rows: 1

   * - Class
     - Slack (ps)
     - Start
     - End
   * - completion select and chain release (B3)
     - -211.6
     - ``u_tracker.g_entry[11].u_entry.data_sent$_SDFF_PP0_/QN``
     - ``u_tracker.g_entry[29].u_entry.chain_wait$_SDFF_PP0_/D``
   * - SRAM address and enables (reads and writes)
     - -203.1
     - ``u_tracker.g_entry[11].u_entry.data_sent$_SDFF_PP0_/QN``
     - ``u_data_store.u_sram1.u_macro/addr_in[3]``
   * - status counters
     - -197.1
     - ``u_tracker.g_entry[2].u_entry.valid$_SDFF_PP0_/QN``
     - ``u_tracker.sts_live[6]$_SDFF_PP0_/D``
   * - request allocation into an entry
     - -153.7
     - ``u_tracker.g_entry[15].u_entry.valid$_SDFF_PP0_/QN``
     - ``u_tracker.g_entry[34].u_entry.u_field_gate.u_icg/ENA``
   * - count loop (B2)
     - -134.9
     - ``u_tracker.g_entry[28].u_entry.valid$_SDFF_PP0_/QN``
     - ``u_tracker.g_entry[28].u_entry.done$_SDFF_PP0_/D``
   * - TID match and update popcount (B1)
     - -97.4
     - ``u_ports.response_agent[2]$_DFF_P_/QN``
     - ``u_tracker.from_owner_q$_SDFF_PP0_/D``
   * - data store
     - -86.1
     - ``u_tracker.g_entry[0].u_entry.data_sent$_SDFF_PP0_/QN``
     - ``u_data_store.pending_low$_SDFF_PP0_/D``
   * - responses, in
     - -31.2
     - ``rsp_data[88]``
     - ``u_ports.beat_data[88]$_DFF_P_/D``

.. list-table:: Count loop's own paths, by the register they write
   :header-rows: 1

   * - Register written by the loop
     - second revision, routed: failing of timed, worst (ps)
     - trial, routed: failing of timed, worst (ps)
   * - ``count``, count: a response and an update applied together
     - 5 of 288, -40.3
     - 0 of 288, +114.1
   * - ``other_count``, second count
     - 61 of 288, -73.4
     - 0 of 288, +131.0
   * - ``done``, zero test into the done bit
     - 47 of 48, -134.9
     - 0 of 48, +62.6
   * - ``early_ready``, second count's zero test into the early-data ready bit
     - 47 of 48, -127.1
     - 0 of 48, +56.0
   * - ``acked``, write back of the acknowledged mask
     - 0 of 768, +23.4
     - 0 of 768, +187.0
   * - ``flags``, write back of the response flags
     - 0 of 240, +87.4
     - 0 of 240, +176.7
   * - ``carries_data``, write back of the data bit
     - 0 of 48, +43.8
     - 0 of 48, +192.4
   * - ``awaiting``, awaited update
     - 0 of 48, +217.2
     - 0 of 48, +294.5

.. list-table:: Worst loop path split by stage (ps), second revision, routed
   :header-rows: 1

   * - Into
     - Read (clock to output and fan-out)
     - Adder
     - Decision, select and zero test
     - Write back (last gate and setup)
     - Clock skew and uncertainty
     - Slack
     - Cells
   * - ``count``
     - 246.8
     - 0.0
     - 648.2
     - 87.6
     - 57.8
     - -40.3
     - 14
   * - ``other_count``
     - 318.4
     - 0.0
     - 658.5
     - 31.0
     - 65.6
     - -73.4
     - 15
   * - ``done``
     - 259.4
     - 550.9
     - 169.9
     - 81.0
     - 73.6
     - -134.9
     - 17
   * - ``early_ready``
     - 259.4
     - 557.1
     - 166.2
     - 71.9
     - 72.6
     - -127.1
     - 18
   * - ``acked``
     - 246.8
     - 0.0
     - 556.0
     - 112.5
     - 61.3
     - +23.4
     - 12

.. list-table:: Worst loop path split by stage (ps), trial, routed
   :header-rows: 1

   * - Into
     - Read (clock to output and fan-out)
     - Adder
     - Decision, select and zero test
     - Write back (last gate and setup)
     - Clock skew and uncertainty
     - Slack
     - Cells
   * - ``count``
     - 249.1
     - 0.0
     - 524.7
     - 45.0
     - 67.0
     - +114.1
     - 13
   * - ``other_count``
     - 216.2
     - 0.0
     - 563.2
     - 31.4
     - 58.2
     - +131.0
     - 16
   * - ``done``
     - 122.7
     - 518.7
     - 138.6
     - 75.4
     - 82.0
     - +62.6
     - 13
   * - ``early_ready``
     - 146.8
     - 548.2
     - 122.9
     - 48.9
     - 77.2
     - +56.0
     - 17
   * - ``acked``
     - 208.5
     - 0.0
     - 452.2
     - 106.7
     - 45.5
     - +187.0
     - 13

.. list-table:: Hold at 1.0 ns, fast corner
   :header-rows: 1

   * - Run
     - Failing
     - Worst (ps)
     - Start
     - End
   * - second revision, routed
     - 0 of 16344
     - +11.6
     - ``scan_in[3]``
     - ``u_ports.request_addr[3]$_DFF_P_/SI``
   * - trial, routed
     - 0 of 16346
     - +9.8
     - ``scan_in[0]``
     - ``u_tracker.g_entry[29].u_entry.tag[22]$_DFF_P_/SI``


Top
---

The tables of this section are generated by ``scripts/grade_classes.py`` (``make grade-tables``).

.. list-table:: Setup endpoints of ``zorilla_rsp`` at 1.0 ns by class, slow corner
   :header-rows: 1

   * - Class
     - second revision, routed: failing of timed, worst (ps)
     - second revision, placed: failing of timed, worst (ps)
     - trial, placed: failing of timed, worst (ps)
     - trial, routed: failing of timed, worst (ps)
   * - directory ingress and TID map
     - 3 of 1967, -61.8
     - 2 of 1967, -220.4
     - 0 of 1967, +68.8
     - 0 of 1966, +92.0
   * - pass-through, out
     - 544 of 576, -89.3
     - 504 of 576, -162.6
     - 7 of 576, -54.6
     - 0 of 576, +5.8
   * - pass-through, in
     - 555 of 576, -94.2
     - 129 of 576, -124.8
     - 0 of 576, +47.6
     - 38 of 576, -11.4
   * - responses, in
     - 295 of 642, -104.3
     - 29 of 642, -40.4
     - 0 of 642, +89.3
     - 2 of 642, -3.2
   * - response ingress
     - 12 of 5166, -101.7
     - 4 of 5166, -53.8
     - 0 of 5166, +54.8
     - 0 of 5166, +42.1
   * - completion packer and flit buffer control
     - 208 of 7188, -98.0
     - 55 of 6572, -60.9
     - 0 of 6618, +88.1
     - 0 of 6939, +78.5
   * - flit buffer SRAM writes (data and mask)
     - 370 of 512, -96.8
     - 0 of 512, +0.5
     - 0 of 512, +183.0
     - 0 of 512, +77.1
   * - scan chain ports
     - 8 of 80, -53.0
     - 5 of 80, -70.6
     - 0 of 80, +41.1
     - 0 of 80, +77.3
   * - response crossbar
     - 457 of 2231, -66.5
     - 222 of 2231, -62.2
     - 0 of 2231, +118.6
     - 0 of 2231, +36.1
   * - registers and resets
     - 20 of 451, -36.6
     - 2 of 451, -43.0
     - 0 of 454, +85.2
     - 0 of 436, +61.5
   * - responses, out
     - 1 of 2, -42.2
     - 0 of 2, +45.2
     - 0 of 2, +93.5
     - 0 of 2, +65.3
   * - directory and updates, in
     - 13 of 139, -36.6
     - 0 of 139, +134.1
     - 0 of 139, +142.0
     - 0 of 140, +63.8
   * - completions, out
     - 2 of 513, -26.8
     - 1 of 513, -27.7
     - 0 of 513, +101.7
     - 0 of 513, +66.5
   * - into the banks
     - 0 of 1544, +42.4
     - 0 of 1544, +256.5
     - 0 of 1548, +270.3
     - 0 of 1548, +152.3
   * - flit buffer SRAM address and enables (reads and writes)
     - 0 of 16, +85.8
     - 0 of 16, +260.1
     - 0 of 16, +346.5
     - 0 of 16, +199.2
   * - pass-through stages
     - 0 of 1727, +424.6
     - 0 of 1727, +557.7
     - 0 of 1728, +271.7
     - 0 of 1728, +89.8
   * - directory and updates, out
     - 0 of 2, +158.4
     - 0 of 2, +230.9
     - 0 of 2, +189.0
     - 0 of 2, +101.9
   * - completions, in
     - 0 of 1, +105.7
     - 0 of 1, +208.6
     - 0 of 1, +214.3
     - 0 of 1, +105.9
   * - out of the banks
     - 0 of 2791, +191.3
     - 0 of 3407, +285.7
     - 0 of 3360, +306.5
     - 0 of 3057, +248.7
   * - clock crossings
     - 0 of 166, +384.7
     - 0 of 166, +387.0
     - 0 of 167, +399.2
     - 0 of 167, +351.0
   * - resets, in
     - 0 of 4, +975.3
     - 0 of 4, +918.5
     - 0 of 4, +971.7
     - 0 of 4, +966.6
   * - AHB-Lite, in
     - 0 of 47, +988.7
     - 0 of 47, +978.4
     - 0 of 48, +980.1
     - 0 of 48, +971.4
   * - AHB-Lite, out
     - 0 of 34, +2507.4
     - 0 of 34, +2641.9
     - 0 of 34, +2603.8
     - 0 of 34, +2609.9

.. list-table:: Worst failing path of each class, second revision, routed
   :header-rows: 1

   * - Class
     - Slack (ps)
     - Start
     - End
   * - directory ingress and TID map
     - -61.8
     - ``u_directory.request[26]$_DFF_P_/QN``
     - ``u_directory.ready_held$_SDFF_PP0_/D``
   * - pass-through, out
     - -89.3
     - ``u_pass.pass_out[249]$_DFF_P_/QN``
     - ``pass_out[249]``
   * - pass-through, in
     - -94.2
     - ``pass_in[136]``
     - ``u_pass.first_stage[136]$_DFF_P_/D``
   * - responses, in
     - -104.3
     - ``rsp1_header[1]``
     - ``u_response1.arrived_select[13]$_DFF_P_/D``
   * - response ingress
     - -101.7
     - ``u_response0.arrived_select[31]$_DFF_P_/QN``
     - ``u_response0.queued[2]$_SDFF_PP0_/D``
   * - completion packer and flit buffer control
     - -98.0
     - ``u_packer.data_first_bank[0]$_SDFFE_PP0P_/QN``
     - ``u_packer.u_flit_queue.flit_register[11]$_DFF_P_/D``
   * - flit buffer SRAM writes (data and mask)
     - -96.8
     - ``u_packer.data_first_bank[0]$_SDFFE_PP0P_/QN``
     - ``u_packer.u_flit_queue.g_half[0].u_flit_sram.u_macro/wd_in[204]``
   * - scan chain ports
     - -53.0
     - ``u_bank1/scan_out[1]``
     - ``scan_out[9]``
   * - response crossbar
     - -66.5
     - ``u_response0.arrived_select[31]$_DFF_P_/QN``
     - ``u_crossbar.bank_beat_data[994]$_DFF_P_/D``
   * - registers and resets
     - -36.6
     - ``u_core_registers.u_owner_errors.count[0]$_SDFF_PP0_/QN``
     - ``u_core_registers.u_owner_errors.count[10]$_SDFF_PP0_/D``
   * - responses, out
     - -42.2
     - ``u_response0.credit_pulse$_SDFF_PP0_/QN``
     - ``rsp0_credit``
   * - directory and updates, in
     - -36.6
     - ``upd_tid[0]``
     - ``u_directory.update_select[14]$_DFF_P_/D``
   * - completions, out
     - -26.8
     - ``u_packer.u_flit_queue.flit_register_valid$_SDFF_PP0_/QN``
     - ``cmp_valid``

.. list-table:: Worst failing path of each class, trial, routed
   :header-rows: 1

   * - Class
     - Slack (ps)
     - Start
     - End
   * - pass-through, in
     - -11.4
     - ``pass_in[128]``
     - ``u_pass.first_stage[128]$_DFF_P_/D``
   * - responses, in
     - -3.2
     - ``rsp0_data[247]``
     - ``u_response0.arrived_data[247]$_DFF_P_/D``

.. list-table:: Hold at 1.0 ns, fast corner
   :header-rows: 1

   * - Run
     - Failing
     - Worst (ps)
     - Start
     - End
   * - second revision, routed
     - 0 of 26203
     - +15.7
     - ``u_response1.arrived_data[10]$_DFF_P_/QN``
     - ``u_response0.arrived_data[36]$_DFF_P_/SI``
   * - trial, routed
     - 0 of 26211
     - +10.9
     - ``pass_in[197]``
     - ``u_pass.first_stage[197]$_DFF_P_/D``


Thresholds and utilization
--------------------------

Utilization is the logic cells' area (fill, decap and taps left out) over the core less the SRAMs, the specification's measure, on each stage's database.
The synthesized netlists fill 60.1% (second revision) and 60.3% (trial) of the same area.
On sign-off's own measure of free area the second revision's routed bank fills 85.4% (spares_revb_bank_record), and the trial's routed bank holds 0.7% less cell area than it.
The thresholds are counted the same way, as the own SLVT check counts them, and the leakage is that of those cells at the typical corner.
At that corner an LVT cell of these layouts leaks 12 to 18 times as much as an RVT cell, and an SLVT cell 58 to 116 times.

The tables of this section are generated by ``scripts/grade_classes.py`` from the tables of ``scripts/grade_census.tcl`` (``make grade-tables``).

.. list-table:: Threshold census and utilization by stage, ``collector_bank``
   :header-rows: 1

   * - Run
     - Stage
     - Cells
     - RVT
     - LVT
     - SLVT
     - Cell area (um2)
     - Utilization
     - Cells' leakage, typical (uW)
   * - second revision
     - 4_scan
     - 25814
     - 96.8%
     - 1.4%
     - 1.8%
     - 4702.6
     - 68.2%
     - 6.8
   * - second revision
     - 5_place
     - 27869
     - 97.1%
     - 2.7%
     - 0.2%
     - 4899.5
     - 71.0%
     - 5.1
   * - second revision
     - 7_legal
     - 28822
     - 97.2%
     - 2.6%
     - 0.1%
     - 4969.0
     - 72.0%
     - 5.1
   * - second revision
     - 8_cts
     - 32954
     - 95.1%
     - 4.3%
     - 0.6%
     - 5303.2
     - 76.9%
     - 8.2
   * - second revision
     - 9_global_route
     - 33981
     - 95.3%
     - 4.2%
     - 0.5%
     - 5367.3
     - 77.8%
     - 7.8
   * - second revision
     - final
     - 34688
     - 95.4%
     - 4.1%
     - 0.5%
     - 5408.4
     - 78.4%
     - 7.8
   * - trial
     - 4_scan
     - 25762
     - 94.5%
     - 3.3%
     - 2.2%
     - 4712.6
     - 68.3%
     - 8.9
   * - trial
     - 5_place
     - 27881
     - 86.4%
     - 10.0%
     - 3.6%
     - 4907.4
     - 71.1%
     - 16.9
   * - trial
     - 7_legal
     - 28835
     - 86.9%
     - 9.6%
     - 3.5%
     - 4976.9
     - 72.1%
     - 16.8
   * - trial
     - 8_cts
     - 33061
     - 87.5%
     - 10.0%
     - 2.6%
     - 5301.3
     - 76.8%
     - 15.7
   * - trial
     - 9_global_route
     - 33365
     - 86.9%
     - 10.0%
     - 3.1%
     - 5324.8
     - 77.2%
     - 17.1
   * - trial
     - final
     - 34146
     - 87.2%
     - 9.8%
     - 3.0%
     - 5370.4
     - 77.8%
     - 17.1

.. list-table:: Threshold census and utilization by stage, ``zorilla_rsp``
   :header-rows: 1

   * - Run
     - Stage
     - Cells
     - RVT
     - LVT
     - SLVT
     - Cell area (um2)
     - Utilization
     - Cells' leakage, typical (uW)
   * - second revision
     - 7_legal
     - 44441
     - 96.9%
     - 2.8%
     - 0.3%
     - 7209.0
     - 23.2%
     - 9.3
   * - second revision
     - final
     - 54618
     - 97.4%
     - 2.6%
     - 0.0%
     - 7793.7
     - 25.1%
     - 9.1
   * - trial
     - 7_legal
     - 45313
     - 91.4%
     - 7.0%
     - 1.6%
     - 7268.1
     - 23.4%
     - 17.2
   * - trial
     - final
     - 56001
     - 91.1%
     - 5.6%
     - 3.2%
     - 7807.9
     - 25.2%
     - 32.3

Bank port budgets
-----------------

The 800 MHz bank gives every input 750 ps outside the bank and every output 500 ps, of 1,250 ps.
Kept at 1.0 ns, that leaves an input 212 ps inside the bank after the uncertainty, and the second revision's bank needs up to 393 ps from ``rsp_data`` to its beat register, because two hold cells stand on that path (the inputs' hold budget is 0 ps after the mean).
The top's side, measured by ``scripts/grade_bank_budget.tcl`` on the second revision's routed top, takes at most 671 ps to the directory and update inputs, 571 ps to the response inputs, 624 ps to the reset and 482 ps from the completion outputs, and its registers reach the bank's inputs at least 41 ps after the mean at the fast corner.
The grade's bank constraints now give each interface the time that the top leaves it, and take 30 ps of the top's earliest arrival for hold.
The directory and update inputs get 690 ps, the response inputs 600 ps, and the credit, CONTROL and reset inputs 650 ps, and every output keeps 500 ps.
``rsp_valid`` and ``rsp_data_kind`` get 450 ps, because they enable the beat register's clock gate, which the tree clocks about 150 ps ahead of the registers (the second revision's bank missed by 16.6 ps on ``rsp_data_kind`` at 600 ps, while the top takes 339 ps to it).
Every functional input has a hold budget of 30 ps, and the chain inputs, which come straight from the top's pins, keep 0 ps.

Both sides are counted from their own level's mean clock arrival with the late derate on the whole latency, so the two columns of a line do not add up exactly, and flat timing is the check across the levels.
In the trial the top's earliest arrival at a functional bank input was 35.6 ps (``rsp_data``) at the fast corner.
The inputs' worst paths in the trial's bank pass through about a third as many hold cells as in the second revision's (406 hold-cell pins on the worst paths of 397 inputs, against 1,124 on 396), and ``rsp_data[88]`` reaches its beat register through the port cell alone with 187.1 ps to spare.

The table is generated by ``scripts/grade_classes.py`` from the tables of ``scripts/grade_bank_budget.tcl`` and ``scripts/grade_timing.tcl`` (``make grade-tables``).

.. list-table:: Bank port budgets at 1.0 ns against both sides (ps, slow corner, worst port of each line)
   :header-rows: 1

   * - Ports
     - Direction
     - Budget
     - Top's time, second revision
     - Top's time, trial
     - Bank's room, second revision
     - Bank's room, trial
   * - ``dir_*`` ``upd_*``
     - input
     - 690
     - 671
     - 618
     - 703
     - 785
   * - ``rsp_tid*`` ``rsp_agent*`` ``rsp_data[*]`` ``rsp_beat`` ``rsp_dirty`` ``rsp_shared`` ``rsp_error*`` ``rsp_trace``
     - input
     - 600
     - 571
     - 506
     - 569
     - 743
   * - ``rsp_valid`` ``rsp_data_kind``
     - input
     - 450
     - 339
     - 435
     - 567
     - 592
   * - ``cmp_*`` ``cfg_*`` ``rst_n``
     - input
     - 650
     - 624
     - 548
     - 706
     - 761
   * - ``scan_in*``
     - input
     - 690
     - 654
     - 643
     - 698
     - 746
   * - ``dir_*`` ``cmp_*`` ``sts_*``
     - output
     - 500
     - 482
     - 497
     - 538
     - 546
   * - ``scan_out*``
     - output
     - 500
     - 828
     - 729
     - 660
     - 691

Power and static drop
---------------------

The grade's power is scaled from the release run's sign-off reports of the second revision with the metal-only change (fresh_release_1_1, whose figures equal eco_bank_record and eco_top_record).
The cells' internal and switching power, which takes in the SRAMs' own Liberty power, rises by 1.25 with the clock, leakage stays, and the figure that the limits add to each SRAM goes from 3 mW to 3.75 mW.
The top's run counts each bank at the bank run's power, so the top at 1.0 ns takes four banks at the bank's scaled power.
A static drop is linear in the current on an unchanged grid, so each rail's drop scales with its level's power.
``scripts/grade_power.py`` checks that each run's parts add up to its total before it scales them, and stops on a report whose total was raised by 1 mW (``collector_bank_revb_eco: 17.60 mW from its parts against 18.60 mW in the run``).

The table is generated by ``scripts/grade_power.py`` (``make grade-tables``).

.. list-table:: Workload power and static drop at 1.0 ns, scaled from 1.25 ns
   :header-rows: 1

   * - Level
     - Power at 1.25 ns (mW)
     - Cells' dynamic power (mW)
     - Leakage (mW)
     - Power at 1.0 ns (mW)
     - Drop at 1.25 ns, VDD and VSS
     - Drop at 1.0 ns, VDD and VSS
     - Share
   * - ``collector_bank``
     - 17.6
     - 11.3
     - 0.27
     - 21.9
     - 0.14%, 0.16%
     - 0.17%, 0.20%
     - 0.5%
   * - ``zorilla_rsp``
     - 99.6
     - 22.9
     - 0.27
     - 124.1
     - 1.10%, 1.22%
     - 1.37%, 1.52%
     - 2.5%

The faster cells add leakage that the scaling above does not hold: the trial's cells leak 17.1 uW in each bank and 32.3 uW at the top at the typical corner, against 7.8 uW and 9.1 uW in the second revision (``scripts/grade_census.tcl``), about 0.06 mW more over the block, which is under 0.1% of its 124 mW.
Each level's leakage in the workload (0.27 mW) is mostly the SRAMs'.
Both drops stay under their shares with room: 0.20% against 0.5% in the bank and 1.52% against 2.5% at the top, 1.72% in all against 3%.

What was not run
----------------

- No sign-off run of the trial, and no run of the grade's sign-off configurations: every figure here is from the flow's extraction in these sessions, which read the bank about 17 ps worse than sign-off.
- The shift and capture modes and the typical corner were not timed at 1.0 ns. Their clocks stay at 10 ns, and only the crossing bounds change.
- The trial's testbench, equivalence, DRC, LVS and scan checks were not run, nor the testbench at a 1.0 ns core clock (design review G-6).
- Power and drop are scaled from the 800 MHz runs, not analysed on the trial, and its SRAMs rest on the kit's typical-only view, so every figure on an SRAM path is an estimate.
- The trial ran the flow as it stands: its threshold order, port cells and stage placement are those of the 800 MHz flow, not the plan's (the specification, 1 GHz speed grade).
