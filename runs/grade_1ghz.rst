1 GHz grade: timing budget and trial layout
===========================================

The 1 GHz grade is the second revision with the early data enable (the sources with both patches in ``eco/``) at a 1.0 ns core clock, laid out anew in release 1.1's outlines, pins and macro places.
Two things were timed at 1.0 ns with the grade's functional constraints: the second revision's routed layouts before the metal-only change, which were synthesized and repaired for 1.25 ns, and a trial of the twice-patched sources synthesized, placed and routed at 1.0 ns by the unchanged flow in the frozen floorplan.
The trial meets in the bank and misses at the top only on 60 pass-through inputs, by up to 5.9 ps.
Nothing here was signed off.

The trial was rebuilt on four threads (the previous build ran on six) after the review of the plan gave the bank's functional outputs a hold budget of 15 ps (design review G-11), and every trial figure and table below is from the rebuilt trial.
The second revision's figures did not change.
The rebuild moved the port classes by 1 to 35 ps and the directory ingress inside the top by 78 ps, while the thin port classes meet or miss by a few ps.
The trial's margins at the ports are therefore within its run-to-run spread, and a port class that meets or misses by a few ps in one build says nothing about the next.

.. list-table:: The trial before and after the rebuild, 1.0 ns (ps)
   :header-rows: 1

   * - Figure
     - Previous build
     - Rebuilt
   * - ``collector_bank`` setup, slow
     - +41.7
     - +33.5
   * - Count loop, slow
     - +56.0 (``early_ready``)
     - +47.0 (``done``)
   * - ``zorilla_rsp`` setup, slow
     - -11.4, 40 endpoints failing
     - -5.9, 60 endpoints failing
   * - Pass-through inputs
     - -11.4, 38 failing
     - -5.9, 60 failing
   * - Response inputs
     - -3.2, 2 failing
     - +1.3
   * - Pass-through outputs
     - +5.8
     - +29.0
   * - Directory ingress and TID map
     - +92.0
     - +13.8
   * - Flat timing, setup at the slow corner
     - -9.4 (``pass_out[163]``)
     - +3.8 (``pass_in[570]``)
   * - Clock skew at the bank boundaries, slow and fast
     - 18.8, 10.4
     - 18.3, 14.8

How it was run
--------------

``scripts/grade_timing.tcl`` times one database in a session of the layout tool: the routed databases with the flow's own extraction of their routed repair stage (``11_eco.spef``) and propagated clocks, the placed ones on placement estimates with ideal clocks, each with its level's ``constraints/LEVEL_1ghz_func.sdc``, the slow corner for setup and the fast one for hold.
The top reads the bank's timing views of the same build.
It writes the worst path into every endpoint, the worst path of every core-clock port, and, for a bank, the count loop of each tracker entry alone (from the entry's own registers and the tracker's B1 registers to the registers that the loop writes), so that a request's allocation into an entry does not hide the loop.
``scripts/grade_bank_budget.tcl`` measures at the top the time taken on the top's side of every bank port, ``scripts/grade_census.tcl`` counts thresholds, cell area and cell leakage of each stage's database, ``scripts/grade_classes.py`` sorts the endpoints into the classes below, and ``scripts/grade_power.py`` scales power and drop.
``make grade-tables`` (``flow/grade.mk``) runs them all into ``build/grade_sta`` and writes every generated table of this record.
Its ``GRADE_SIGNOFF`` names the folder of the sign-off runs whose power is scaled, here that of the release run.
The second revision was timed again with the grade's new bank constraints, and every one of its columns came out as before.

The trial is ``make grade-trial-route-top``, which writes the frozen floorplans of the base revision into ``build/grade_trial`` and runs the second revision's flow there on the twice-patched copy with ``GRADE=_1ghz``.
In the rebuild every stage whose inputs had changed ran again, the bank from synthesis and the top from its floorplan.
The bank's placed database came out with the same cells and thresholds as before, so the two builds part at the clock tree stage, whose repair is the first to see the output hold budget.
The bank took under 2 min from its synthesized netlist to its routed database and the top about 3 min from its floorplan, by the stages' file times.
Global routing left no place short of real tracks (246 places over the adjusted capacity in the bank, 702 at the top), and detailed routing left no violation at either level.

``make grade-trial-levels`` runs the own skew check and flat timing of the functional mode at 1.0 ns on the routed trial, and fails unless each corner prints a PASS line (design review G-10).
Before that change the target passed on the previous build, whose flat timing at the slow corner printed a FAIL line (-9.4 ps).
On the rebuilt trial it printed::

    PASS clock skew slow: 18.3 ps from the mean at most, bound 30.0 ps (bank extracted and top extracted parasitics) (8 s)
    PASS clock skew fast: 14.8 ps from the mean at most, bound 30.0 ps (bank extracted and top extracted parasitics) (6 s)
    PASS flat timing func slow: setup WNS 3.8 ps TNS 0.0 ps, hold WNS 34.7 ps TNS 0.0 ps (bank extracted and top extracted parasitics, propagated clocks, 4 bank copies)
    PASS flat timing func fast: setup WNS 133.1 ps TNS 0.0 ps, hold WNS 10.0 ps TNS 0.0 ps (bank extracted and top extracted parasitics, propagated clocks, 4 bank copies)

An early sign-off run of the bank's grade configuration on the previous build's bank failed its sdc check with the 800 MHz budgets (``FAIL sdc 31 of 32``) and passed once the configuration carried the bank constraints' port budgets (``PASS sdc 32 of 32``, design review G-7), and it passed again on the rebuilt trial's bank (grade_bank_early, 32 of 32).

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
     - +33.5 ps
   * - ``collector_bank`` hold, fast
     - +11.6 ps
     - +13.1 ps
   * - Count loop, slow
     - -134.9 ps
     - +47.0 ps
   * - ``zorilla_rsp`` setup, slow
     - -104.3 ps, 2,488 endpoints failing, TNS -81.5 ns
     - -5.9 ps, 60 endpoints failing, TNS -0.13 ns
   * - ``zorilla_rsp`` hold, fast
     - +15.7 ps
     - +14.3 ps
   * - Flat timing of the functional mode (own script), setup at the slow corner and hold at the fast corner
     - not run
     - +3.8 ps (``pass_in[570]``), +10.0 ps (``pass_in[221]``)
   * - Clock skew at the bank boundaries (own check), slow and fast
     - 25.2 and 14.7 ps (own check on release 1.1's layouts)
     - 18.3 and 14.8 ps
   * - Bank cells after the routed repair
     - 34,688
     - 34,618
   * - Top cells after the routed repair
     - 54,618
     - 55,962

The second revision fails at 1.0 ns in every class whose 800 MHz slack was under 250 ps.
In the bank the worst paths run from an entry's data-sent flag through completion select into another entry's chain wait (-211.6 ps) and into the SRAM read address of B3 (-203.1 ps), then the live count into ``sts_live`` (-197.1 ps), allocation into an entry's field clock gate (-153.7 ps) and the count loop (-134.9 ps).
At the top they run from the response headers through the TID decode into ``arrived_select`` (-104.3 ps), from that register into the response queue count and the crossbar (-101.7 and -66.5 ps), from the packer's data select into the flit register and the flit buffer's write data (-98.0 and -96.8 ps), and through the pass-through ports both ways (-94.2 and -89.3 ps).

Synthesized and repaired at 1.0 ns, the same RTL meets in the bank with 33.5 ps, on the same data-sent flag into the SRAM address of B3 (an estimate, on the SRAM's typical-only view), and its count loop with 47.0 ps.
The flow got there with more fast cells and no more area: 9.4% LVT and 1.8% SLVT in the bank against 4.1% and 0.5%, and 5,404.5 um2 of cells after the routed repair against 5,408.4 um2.
The loop's worst path, from ``u_tracker.g_entry[42].u_entry.valid`` into the same entry's ``done``, shows where the time went: its read (the valid bit's clock to output and the buffers on its fan-out) fell from 259.4 ps to 167.6 ps, and its adder from 550.9 ps to 511.9 ps.
On both layouts that path also loses time to the clock, because the launching valid bit is clocked after the capturing done bit of the same entry, by 49.2 ps in the second revision and 45.2 ps in the trial.
In the previous build the done path started at ``u_tracker.update_hit_q[30]``, not at a valid bit as this record then said, and closed with 62.6 ps, while the loop's worst there (56.0 ps) was the early-data ready bit (design review G-12).

The trial's top fails only on 60 of the 576 pass-through inputs, all paths with no logic between the port and its register::

    680.0 1046.2 ^ input external delay
      2.9 1049.1 ^ pass_in[570] (in)
     34.3 1083.4 ^ hold31691/Y (HB1xp67_ASAP7_75t_R)
     49.0 1132.4 ^ hold19038/Y (HB2xp67_ASAP7_75t_R)
     77.3 1209.7 ^ input15099/Y (BUFx2_ASAP7_75t_R)
     20.2 1229.9 ^ u_pass.first_stage[570]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    -58.0 1224.0   library setup time
     -5.9   slack (VIOLATED)

The failing registers are not the distant ones.
They lie 4.0 to 143.0 um from their pins (75 um in the median), four of them within 10 um, while the five first-stage registers farthest from the west edge (167.5 to 214.1 um) meet with +1.3 to +67.0 ps.
What the failing inputs share is hold delay.
59 of the 60 pass through delay cells, and each has 27.2 to 44.8 ps of hold slack at the fast corner (34.1 ps on average), against the flow's hold margins of 15 ps and, in the routed repair, 12 ps.
``pass_in[477]``, 4.0 um from its pin, passes five delay cells (two HB1, the port cell as an HB1, an HB3 and an HB1) that take 217.7 ps at the slow corner and 85.7 ps at the fast one, where 66.4 ps would meet the routed margin, and it misses by 2.3 ps with 31.5 ps of hold slack.
The delay cells are about 2.5 times slower at the slow corner, so the least excess above the margin among the failing inputs, 15.2 ps, is worth about 38 ps of setup, against misses of at most 5.9 ps.
The port cells add to it.
On 16 failing inputs the hold repair left the port cell as a delay cell, on 33 it put delay cells in front of it, and the flow's BUFx2 port cell of ``pass_in[570]``, shown above, drives 17.2 fF to a register 84 um away in 77.3 ps with a 141.5 ps slew.
The one failing input without delay cells, ``pass_in[132]`` (-0.3 ps), reaches its register 123 um away through two BUFx2 cells in 157.5 ps.
The placer took the pass-through stages toward their pins: the first stage stands 62 um from the west edge on average (204 um in the second revision) and the second stage 41 um from the east edge (101 um).

Flat timing reads the same ``pass_in[570]`` path 9.7 ps better (+3.8 ps), because its mean clock arrival, from which the port budgets count, takes in the banks' registers too and lies 9.7 ps earlier (356.5 ps against 366.2 ps at the slow corner).
At the fast corner the same shift takes about 4 ps from the inputs' hold, and ``pass_in[221]`` holds with +10.0 ps flat against +14.3 ps at the top alone.

The response inputs meet, the worst with +1.3 ps (``rsp0_data[60]``), and hold with at least 30.7 ps at the fast corner, so they carry the same excess.
The thinnest response headers, ``rsp0_header[15]`` (+3.6 ps, the shared bit) and ``rsp0_header[11]`` (+4.6 ps, an agent bit), reach ``arrived_header`` through delay cells alone, and the thinnest path through the TID decode, ``rsp0_header[3]`` into ``arrived_select[15]``, has +5.3 ps.
The header path that the plan first quoted (+2.9 ps, ``rsp1_header[11]`` in the previous build) had no decode either (design review G-9).
Inside the top the directory ingress path from ``request[26]`` into ``ready_held``, the second revision's worst of that class, went from at least +92.0 ps in the previous build to +13.8 ps, and in the rebuilt trial it holds a 51.6 ps delay cell in front of its register.

An earlier trial, with ``rsp_data_kind`` at the responses' budget of 600 ps instead of 450 ps, gave +40.6 ps in the bank and -14.2 ps at the top on three pass-through inputs, with the response inputs at +4.7 ps.
Over the three builds the pass-through inputs ran from -14.2 to -5.9 ps with 3 to 60 of them failing, and the response inputs from -3.2 to +4.7 ps.

The hold slack of the inputs by class was taken in a session of the layout tool on the routed trial, with the same databases, views and constraints as ``scripts/grade_timing.tcl``, and is not written by ``make grade-tables``.

.. list-table:: Hold slack of the core-clock inputs at the fast corner, trial, routed (ps)
   :header-rows: 1

   * - Inputs
     - Ports
     - Worst
     - Median
   * - ``pass_in``
     - 576
     - +14.3
     - +29.4
   * - ``rsp0_data``, ``rsp1_data``
     - 512
     - +30.7
     - +48.7
   * - ``rsp0_header``, ``rsp1_header``, ``rsp0_valid``, ``rsp1_valid``
     - 66
     - +30.8
     - +47.8
   * - ``dir_*``
     - 81
     - +34.9
     - +43.1
   * - ``upd_*``
     - 26
     - +31.9
     - +44.8
   * - ``cmp_credit``
     - 1
     - +43.4
     - +43.4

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
     - 0 of 1421, +43.3
   * - SRAM address and enables (reads and writes)
     - 16 of 16, -203.1
     - 0 of 16, +33.5
   * - status counters
     - 8 of 27, -197.1
     - 0 of 28, +80.4
   * - request allocation into an entry
     - 628 of 9896, -153.7
     - 0 of 9871, +54.7
   * - count loop (B2)
     - 150 of 1287, -134.9
     - 0 of 1311, +47.0
   * - TID match and update popcount (B1)
     - 2 of 281, -97.4
     - 0 of 281, +77.6
   * - data store
     - 11 of 1047, -86.1
     - 0 of 1047, +74.3
   * - responses, in
     - 2 of 278, -31.2
     - 0 of 278, +112.0
   * - scan chain ports
     - 0 of 16, +8.4
     - 0 of 16, +48.0
   * - directory and updates, in
     - 0 of 107, +13.2
     - 0 of 107, +50.4
   * - completions and entry credit, out
     - 0 of 548, +37.9
     - 0 of 548, +70.5
   * - credit, CONTROL and reset, in
     - 0 of 3, +55.7
     - 0 of 4, +108.5
   * - status, out
     - 0 of 10, +188.3
     - 0 of 10, +198.5
   * - directory and updates, out
     - 0 of 1, +233.6
     - 0 of 1, +247.9
   * - SRAM writes (data and mask)
     - 0 of 512, +399.4
     - 0 of 512, +426.2
   * - SRAM reads (read data)
     - 0 of 512, +634.4
     - 0 of 512, +637.4
   * - bank port registers
     - 0 of 380, +673.1
     - 0 of 382, +692.8
   * - other
     - 0 of 1, +837.5
     - 0 of 1, +810.6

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
     - 0 of 288, +124.5
   * - ``other_count``, second count
     - 61 of 288, -73.4
     - 0 of 288, +103.4
   * - ``done``, zero test into the done bit
     - 47 of 48, -134.9
     - 0 of 48, +47.0
   * - ``early_ready``, second count's zero test into the early-data ready bit
     - 47 of 48, -127.1
     - 0 of 48, +62.3
   * - ``acked``, write back of the acknowledged mask
     - 0 of 768, +23.4
     - 0 of 768, +143.5
   * - ``flags``, write back of the response flags
     - 0 of 240, +87.4
     - 0 of 240, +150.8
   * - ``carries_data``, write back of the data bit
     - 0 of 48, +43.8
     - 0 of 48, +179.3
   * - ``awaiting``, awaited update
     - 0 of 48, +217.2
     - 0 of 48, +215.8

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
     - 248.7
     - 0.0
     - 510.4
     - 45.7
     - 70.7
     - +124.5
     - 14
   * - ``other_count``
     - 304.5
     - 0.0
     - 476.0
     - 44.0
     - 72.1
     - +103.4
     - 14
   * - ``done``
     - 167.6
     - 511.9
     - 118.1
     - 78.5
     - 76.9
     - +47.0
     - 15
   * - ``early_ready``
     - 134.4
     - 564.9
     - 124.7
     - 52.8
     - 60.9
     - +62.3
     - 15
   * - ``acked``
     - 255.2
     - 0.0
     - 438.5
     - 101.4
     - 61.6
     - +143.5
     - 10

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
     - +13.1
     - ``u_tracker.g_entry[22].u_entry.requester[1]$_DFF_P_/QN``
     - ``u_tracker.g_entry[10].u_entry.requester[3]$_DFF_P_/SI``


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
     - 0 of 1967, +61.4
     - 0 of 1967, +13.8
   * - pass-through, out
     - 544 of 576, -89.3
     - 504 of 576, -162.6
     - 35 of 576, -73.0
     - 0 of 576, +29.0
   * - pass-through, in
     - 555 of 576, -94.2
     - 129 of 576, -124.8
     - 4 of 576, -35.0
     - 60 of 576, -5.9
   * - responses, in
     - 295 of 642, -104.3
     - 29 of 642, -40.4
     - 0 of 642, +86.6
     - 0 of 642, +1.3
   * - response ingress
     - 12 of 5166, -101.7
     - 4 of 5166, -53.8
     - 0 of 5166, +35.7
     - 0 of 5166, +68.6
   * - completion packer and flit buffer control
     - 208 of 7188, -98.0
     - 55 of 6572, -60.9
     - 0 of 6787, +106.0
     - 0 of 6962, +35.5
   * - flit buffer SRAM writes (data and mask)
     - 370 of 512, -96.8
     - 0 of 512, +0.5
     - 0 of 512, +162.8
     - 0 of 512, +25.7
   * - scan chain ports
     - 8 of 80, -53.0
     - 5 of 80, -70.6
     - 1 of 80, -5.2
     - 0 of 80, +76.2
   * - response crossbar
     - 457 of 2231, -66.5
     - 222 of 2231, -62.2
     - 0 of 2231, +63.1
     - 0 of 2231, +48.7
   * - registers and resets
     - 20 of 451, -36.6
     - 2 of 451, -43.0
     - 0 of 454, +87.3
     - 0 of 429, +91.6
   * - responses, out
     - 1 of 2, -42.2
     - 0 of 2, +45.2
     - 0 of 2, +73.9
     - 0 of 2, +55.9
   * - directory and updates, in
     - 13 of 139, -36.6
     - 0 of 139, +134.1
     - 0 of 139, +138.6
     - 0 of 139, +59.7
   * - completions, out
     - 2 of 513, -26.8
     - 1 of 513, -27.7
     - 0 of 513, +98.3
     - 0 of 513, +65.2
   * - into the banks
     - 0 of 1544, +42.4
     - 0 of 1544, +256.5
     - 0 of 1548, +231.1
     - 0 of 1548, +121.2
   * - pass-through stages
     - 0 of 1727, +424.6
     - 0 of 1727, +557.7
     - 0 of 1728, +217.7
     - 0 of 1728, +83.0
   * - flit buffer SRAM address and enables (reads and writes)
     - 0 of 16, +85.8
     - 0 of 16, +260.1
     - 0 of 16, +332.2
     - 0 of 16, +255.6
   * - completions, in
     - 0 of 1, +105.7
     - 0 of 1, +208.6
     - 0 of 1, +217.2
     - 0 of 1, +140.6
   * - directory and updates, out
     - 0 of 2, +158.4
     - 0 of 2, +230.9
     - 0 of 2, +186.4
     - 0 of 2, +134.1
   * - out of the banks
     - 0 of 2791, +191.3
     - 0 of 3407, +285.7
     - 0 of 3191, +304.9
     - 0 of 3041, +248.8
   * - clock crossings
     - 0 of 166, +384.7
     - 0 of 166, +387.0
     - 0 of 167, +390.6
     - 0 of 167, +373.6
   * - resets, in
     - 0 of 4, +975.3
     - 0 of 4, +918.5
     - 0 of 4, +972.1
     - 0 of 4, +970.8
   * - AHB-Lite, in
     - 0 of 47, +988.7
     - 0 of 47, +978.4
     - 0 of 48, +980.1
     - 0 of 48, +971.8
   * - AHB-Lite, out
     - 0 of 34, +2507.4
     - 0 of 34, +2641.9
     - 0 of 34, +2604.4
     - 0 of 34, +2616.8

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
     - -5.9
     - ``pass_in[570]``
     - ``u_pass.first_stage[570]$_DFF_P_/D``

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
     - +14.3
     - ``pass_in[221]``
     - ``u_pass.first_stage[221]$_DFF_P_/D``


Thresholds and utilization
--------------------------

Utilization is the logic cells' area (fill, decap and taps left out) over the core less the SRAMs, the specification's measure, on each stage's database.
The synthesized netlists fill 60.1% (second revision) and 60.3% (trial) of the same area.
On sign-off's own measure of free area the second revision's routed bank fills 85.4% (spares_revb_bank_record), and the trial's routed bank holds 0.1% less cell area than it.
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
     - 33134
     - 87.0%
     - 10.1%
     - 2.9%
     - 5306.1
     - 76.9%
     - 17.1
   * - trial
     - 9_global_route
     - 33806
     - 88.6%
     - 9.6%
     - 1.8%
     - 5357.2
     - 77.6%
     - 13.9
   * - trial
     - final
     - 34618
     - 88.8%
     - 9.4%
     - 1.8%
     - 5404.5
     - 78.3%
     - 13.9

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
     - 45604
     - 91.6%
     - 6.9%
     - 1.5%
     - 7284.3
     - 23.5%
     - 17.0
   * - trial
     - final
     - 55962
     - 92.2%
     - 5.7%
     - 2.1%
     - 7789.3
     - 25.1%
     - 26.4

Bank port budgets
-----------------

The 800 MHz bank gives every input 750 ps outside the bank and every output 500 ps, of 1,250 ps.
Kept at 1.0 ns, that leaves an input 212 ps inside the bank after the uncertainty, and the second revision's bank needs up to 393 ps from ``rsp_data`` to its beat register, because two hold cells stand on that path (the inputs' hold budget is 0 ps after the mean).
The top's side, measured by ``scripts/grade_bank_budget.tcl`` on the second revision's routed top, takes at most 671 ps to the directory and update inputs, 571 ps to the response inputs, 624 ps to the reset and 482 ps from the completion outputs, and its registers reach the bank's inputs at least 41 ps after the mean at the fast corner.
The grade's bank constraints now give each interface the time that the top leaves it, and take 30 ps of the top's earliest arrival for hold.
The directory and update inputs get 690 ps, the response inputs 600 ps, and the credit, CONTROL and reset inputs 650 ps, and every output keeps 500 ps.
``rsp_valid`` and ``rsp_data_kind`` get 450 ps, because they enable the beat register's clock gate, which the tree clocks about 150 ps ahead of the registers (the second revision's bank missed by 16.6 ps on ``rsp_data_kind`` at 600 ps, while the top takes 339 ps to it).
Every functional input has a hold budget of 30 ps, and the chain inputs, which come straight from the top's pins, keep 0 ps.
The functional outputs have a hold budget of 15 ps, and the chain outputs keep 0 ps (design review G-11).
At the fast corner the top needs ``cmp_data`` held 13.8 ps longer than the hold uncertainty covers on the second revision and 13.7 ps on the trial, where a budget of 0 ps promised only the uncertainty.
The real paths hold with room, the worst from a bank's completion data outputs into the packer with +46.8 ps in the trial, and with the new budget the bank's worst output holds with +29.7 ps (``dir_credit``) in the trial and +28.3 ps (``cmp_error[0]``) in the second revision.

Both sides are counted from their own level's mean clock arrival with the late derate on the whole latency, so the two columns of a line do not add up exactly, and flat timing is the check across the levels.
In the trial the top's earliest arrival at a functional bank input was 34.7 ps (``rsp_data``) at the fast corner.
The inputs' worst paths in the trial's bank pass through fewer than half as many delay cells as in the second revision's (221 on the worst paths of 395 inputs, against 562 on 394, counted in a session of the layout tool), and ``rsp_data[88]`` reaches its beat register through the port cell alone with 187.5 ps to spare.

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
     - 641
     - 703
     - 740
   * - ``rsp_tid*`` ``rsp_agent*`` ``rsp_data[*]`` ``rsp_beat`` ``rsp_dirty`` ``rsp_shared`` ``rsp_error*`` ``rsp_trace``
     - input
     - 600
     - 571
     - 539
     - 569
     - 747
   * - ``rsp_valid`` ``rsp_data_kind``
     - input
     - 450
     - 339
     - 439
     - 567
     - 562
   * - ``cmp_*`` ``cfg_*`` ``rst_n``
     - input
     - 650
     - 624
     - 474
     - 706
     - 758
   * - ``scan_in*``
     - input
     - 690
     - 654
     - 634
     - 698
     - 738
   * - ``dir_*`` ``cmp_*`` ``sts_*``
     - output
     - 500
     - 482
     - 463
     - 538
     - 570
   * - ``scan_out*``
     - output
     - 500
     - 828
     - 689
     - 660
     - 688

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

The faster cells add leakage that the scaling above does not hold: the trial's cells leak 13.9 uW in each bank and 26.4 uW at the top at the typical corner, against 7.8 uW and 9.1 uW in the second revision (``scripts/grade_census.tcl``), about 0.04 mW more over the block, which is under 0.1% of its 124 mW.
Each level's leakage in the workload (0.27 mW) is mostly the SRAMs'.
Both drops stay under their shares with room: 0.20% against 0.5% in the bank and 1.52% against 2.5% at the top, 1.72% in all against 3%.

What was not run
----------------

- No sign-off run of the trial, and no run of the grade's sign-off configurations but the early bank run above, which was on the previous build's bank: every figure here is from the flow's extraction in these sessions, which read the bank about 17 ps worse than sign-off.
- The shift and capture modes and the typical corner were not timed at 1.0 ns. Their clocks stay at 10 ns, and only the crossing bounds change.
- The trial's testbench, equivalence, DRC, LVS and scan checks were not run. The testbench runs at 1.0 ns on the grade's sources under the grade's configurations (lock, design and testbench checks), not on the trial's netlists.
- Power and drop are scaled from the 800 MHz runs, not analysed on the trial, and its SRAMs rest on the kit's typical-only view, so every figure on an SRAM path is an estimate.
- The trial ran the flow as it stands: its threshold order, port cells and hold repair are those of the 800 MHz flow, not the plan's (the specification, 1 GHz speed grade). No trial has run with the bound on port hold delay, so the setup that it frees is an estimate from the delay cells' ratio between the corners.
- The failing inputs' distances and delay cells, the inputs' hold slack by class, the header, directory ingress and bank output paths quoted above and the bank inputs' delay cells were taken in sessions of the layout tool on the rebuilt trial and are not written by ``make grade-tables``.
