# Zorilla-RSP

Zorilla-RSP is the snoop-response collector and completion packer of one home agent in a directory-coherent server processor.
For each snooping transaction it takes the directory's request, counts the acknowledgments of the other sockets (with late sharer updates), holds forwarded data in SRAM and packs completions into 512-bit link flits.
The top `zorilla_rsp` holds four copies of the hardened partition `collector_bank` (48 tracker entries and two 64x256 SRAMs each), a 2x4 response crossbar, the completion packer with a 64-flit SRAM buffer, AHB-Lite registers and a 576-bit pass-through.
It is built on ASAP7 for 800 MHz at the SS corner (0.63 V, 100 C).

![The routed top: four banks in two columns, the spine between them with the flit-buffer SRAMs at its south end, and the pass-through crossing at mid-height](runs/zorilla_rsp_whole.png)

Two revisions are delivered.
The base revision is the block as first planned.
The second revision adds early data completion (the data completion leaves as soon as only read-only sharers still owe acknowledgments, and a final acknowledgment follows), built as an ECO on the frozen base revision: the same top outline, pins, bank places and SRAMs, with its RTL and testbench changes as patches in eco/.
From release 1.1 every layout carries spare cells, and the second revision ships with CONTROL bit 4, which enables early data and is 0 after every reset, made as a metal-only change from those spares on its routed layouts (eco/early_enable/).
With the bit clear the second revision behaves at its ports as the base revision, except that ID reads 0x5A52_0002.
The second revision depends on a link ordering rule that awaits approval; without it the base revision ships.
The 1 GHz grade is the second revision as it ships, synthesized and laid out anew at a 1.0 ns core clock as a drop-in for a later stepping: release 1.1's top outline, pins and pin order, bank places and SRAMs, with every layer new (flow/grade_1ghz.tcl, runs/grade_1ghz.rst).

## Targets and results

**The shipped tops carry the repaired top RTL of commits 9d563ce and 8d639f4**: a response beat still queued at its port when its TID is requested again is dropped and counted in ERR_UNKNOWN, and a core-register write that crosses a short core reset no longer acts after it (runs/top_rtl_repair.rst, runs/top_rtl_tests.rst).
All eight layouts are those that the flow of commit 44a5e4d builds.
With the testbench of commit 7a5d306, all eight configurations pass sign-off with `--record` on those layouts, rebuilt from the committed flow, with every recorded figure as before: the banks (bank_burst_record, revb_bank_burst_record, eco_bank_burst_record, grade_bank_burst_record) and the tops (top_burst_record, revb_top_burst_record, eco_top_burst_record, grade_top_burst_record; runs/unknown_tid_burst.rst).
The own checks and `make compare-revisions` pass on the same layouts (own_checks_repair_3), and the base top's placed netlist is proved equal to the repaired RTL (runs/top_rtl_repair.rst).
The release runs below were made before the repair, on tops that no longer ship.

**Release 1.2 (the 800 MHz configurations and the 1 GHz grade) is not complete.** The release command has not been run on the repaired tops. Before the repair, both grade configurations pass sign-off with `--record` at 1.0 ns (grade_bank_record, grade_top_record), and in a clean clone of commit a49c52e with no build folder and an empty home the release command `make -k -j4 signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=4 SIGNOFF_TOP_CORES=4 PINNED="taskset -c 0-11" CHECK_CORES=12-14` rebuilt all eight layouts byte for byte and gave SIGNOFF PASS with the release bars on seven of the eight configurations, with every own check and all three comparisons passing; the grade's top run was stopped in it, because its figures were not yet recorded, and once they were, the grade's top passed with the release bars on that run's layouts in a run of its own (release_12_grade_top), so all eight have passed with the release bars but not yet in one run of the release command (release_12, runs/release_1_2.rst).

**Release 1.1 is commit c86154b.** In a clean clone of it, `make -k -j4 signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS with the release bars on all six configurations (both revisions at both levels with spares, and the second revision after the metal-only change), and every own check and both comparisons with the base revision passed (fresh_release_1_1, runs/release_1_1.rst). Later commits leave the 800 MHz layouts as they were: they fix make's dependencies, make the testbench hold at any clock ratio, state the scan capture procedure in the constraints' reasons, and add the 1 GHz grade's configurations and plan.
Release 1.1's run showed sign-off on layouts that an earlier command had built, not the parallel command building from an empty folder, which stopped after the base bank on two faults in make's dependencies (runs/release_1_1.rst). Since commit fa54d12 every target creates what it writes into and depends on what it reads: in a clean clone of commit 05e67c9 with no build folder and an empty home, `make -k -j4 signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=4 SIGNOFF_TOP_CORES=4` built all six layouts, gave SIGNOFF PASS with the release bars on all six configurations with every figure equal to release 1.1's records, and passed every own check and both comparisons, exit 0 after 2 hours 28 minutes on 15 cores (fresh_release_17, runs/empty_folder_release.rst).
Release 1.0 (commit cad8611, tag `release-1.0`) keeps its tag, which this release leaves unchanged and did not rebuild; its second-revision views have no enable bit and must not be used (doc/integration.rst).

The base revision's RTL is that of commit 8d639f4 (the banks' unchanged since 3815d4c), the second revision's adds eco/revb/rtl.patch, and the second revision as it ships adds eco/early_enable/rtl.patch.
The tops' columns below come from the tops' record runs at commit 7a5d306 (top_burst_record, eco_top_burst_record, grade_top_burst_record) and their own checks (own_checks_repair_3), on the layouts that the flow of commit 44a5e4d builds.
The banks' columns come from the sign-off runs named in the last column (runs/runs.csv, runs/release_1_1.rst) and the project's own checks, on the layouts that the flow of commit 2a77be6 builds; a clean clone of that commit rebuilt all six layouts byte for byte.
The parallel release run of commit 05e67c9 (fresh_release_17) gave every figure of the 800 MHz banks' columns again, unchanged (runs/empty_folder_release.rst).
The 1 GHz grade's bank column comes from its record run (grade_bank_record) on build 4 of the grade, which the flow of commit b07bdd2 builds, and from its own checks on the same databases (runs/grade_1ghz.rst); the grade's limits are the locked 1 GHz limits, with its own IR shares.
Figures on paths through an SRAM rest on the kit's typical-only SRAM view and are estimates.

| Target | Limit | Base: collector_bank | Base: zorilla_rsp | Second revision as shipped: collector_bank | Second revision as shipped: zorilla_rsp | 1 GHz grade: collector_bank | 1 GHz grade: zorilla_rsp | Runs |
|---|---|---|---|---|---| --- | --- |---|
| Setup slack, every mode, slow corner | at least 0 at 1.25 ns (grade: 1.0 ns) | +120.6 ps | +161.1 ps | +55.2 ps | +142.3 ps | +29.6 ps | +22.4 ps | spares_bank_record, top_burst_record, eco_bank_record, eco_top_burst_record, grade_bank_record, grade_top_burst_record |
| Hold slack, every mode, fast corner | at least 0 | +15.3 ps | +15.2 ps | +10.7 ps | +7.1 ps (scan modes; functional +15.1 ps) | +3.5 ps (scan modes; functional +11.9 ps) | +10.6 ps | the same |
| Static IR drop per rail | 1.5% per level (grade: 0.5% bank, 2.5% top) | 0.15%, 0.16% | 1.05% VDD, 1.16% VSS | 0.14%, 0.16% | 1.10% VDD, 1.22% VSS | 0.17%, 0.19% | 1.36% VDD, 1.51% VSS | the same |
| Clock slew at the typical corner, skew, port-register skew | 60 ps, 30 ps | 36.1, 14.1, 5.6 ps | 36.0, 18.4, 10.0 ps | 37.2, 23.4, 6.8 ps | 37.7, 17.6, 8.7 ps | 36.1, 22.1, 9.6 ps | 39.8, 19.4, 9.9 ps | the same |
| Slew, capacitance and fanout; DRC and LVS (no class beyond a stock block's) | Liberty and constraints | pass | pass | pass | pass | pass | pass | the same |
| Die area (outline frozen at RTL freeze) | 10,450 and 77,170 um2 | 10,449 um2 | 77,170 um2 | 10,449 um2 | 77,170 um2 | 10,449 um2 | 77,170 um2 | the same |
| Frozen outline, top pins and order, macro and tap placement | unchanged | | | pass (second revision before the change) | pass | pass (outline and SRAMs) | pass (outline, pins and order against release 1.1's second revision) | spares_revb_bank_record, spares_revb_top_record; `make compare-revisions` |
| Metal-only change: base layers, outline (and top pins and order) | unchanged |  |  | 0 cells added, moved, removed or resized; 796 nets rerouted (134 touched) | 0 cells added, moved, removed or resized; 22 spares connected, 51 nets rerouted |  |  | eco_bank_record, eco_top_limit_record |
| Equivalence of the changed layout and the patched RTL's synthesis | proved | | | pass | pass | pass (layout against its synthesis) | pass (layout against its synthesis) | the same |
| Spare cells: share of cells, reach of a whole group, tracker entries matched | 1% to 2%; 26 and 45 um; all 48 | 1.53%, 23.9 um, 48 | 1.68%, 41.6 um | 1.31%, 24.1 um, 48 (before the change) | 1.62%, 41.9 um (before the change) | 1.38%, 24.1 um, 48 | 1.74%, 41.5 um | own spare check |
| Responses per cycle | at least 1.98 | 2.000 | 2.000 | 2.000 | 2.000 | 2.000 | 2.000 | testbench workload run |
| Flits per cycle, also after a credit gap | at least 0.99 | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 | testbench workload and nocredit runs |
| Completion latency | at most 12 cycles | 10 | 10 | 10 | 10 | 10 | 10 | testbench workload run |
| Early data latency, CONTROL bit 4 set | at most 12 cycles | | | 10 | 10 | 10 | 10 | testbench workload run |
| Coverage, lines and branches | 90% | 100%, 98.1% | 100%, 99.5% | 100%, 98.3% | 100%, 99.5% | 100%, 98.3% | 100%, 99.5% | sign-off runs |
| Mutants caught, general and control | 85% of 30 and 70% of 20 | 30, 19 | 30, 19 | 30, 19 | 30, 20 | 30, 19 | 30, 20 | sign-off runs |
| SLVT share | at most 25% of cells | 0.3% | 0.1% | 0.5% | 0.4% | 1.8% | 4.9% | own checks, final databases |
| Partition starting utilization | 51% (second revision: about 55% expected; grade: measured) | 50.8% | | 60.1%, measured, not a limit | | 60.3%, measured, not a limit |  | own utilization script |
| Channels between banks | at most 12 um | | 11.958 um | | 11.958 um |  | 11.958 um | own check |
| Flat timing across the levels, every mode, both corners | at least 0 |  | setup +108.7 ps, hold +15.5 ps |  | setup +37.6 ps, hold +1.3 ps (shift, fast) |  | setup +3.7 ps, hold +9.4 ps (fast) | own check, final databases |
| Clock skew across the levels, slow and fast corner | 30 ps |  | 18.4, 9.1 ps |  | 22.0, 11.7 ps |  | 16.3, 12.4 ps | own check |
| Count loop slack, func, slow corner | at least 0 (62.5 ps kept for the second count) | +181.9 ps | | +61.8 ps (at ``early_ready``, behind its spare gate) | | +73.3 ps (at ``early_ready``) |  | `scripts/worst_paths.py --loop` on the sign-off runs |
| Size | about 22,000 and 16,000 cells (estimates) | 21,986 synthesized, 29,732 placed | 29,969 synthesized, 117,867 over all levels | 25,874 synthesized, 34,688 placed | 30,031 synthesized, 133,481 over all levels | 25,758 synthesized, 33,006 placed | 30,031 synthesized, 133,017 over all levels | sign-off runs |
| Power in the workload run | none | 16.8 mW | 96.9 mW | 17.6 mW | 100.5 mW | 21.8 mW | 126.3 mW | sign-off runs |

## Status

Closed:
- the specification, interface page, review table (with the second revision's review, DR-17 to DR-26, and release 1.1's, E-1 to E-10), protocol models of both revisions with the enable bit changing between steps (`make model`), and integration notes;
- the base revision's RTL, frozen at dd4d42b with the reset bypass then moved behind a wrapper (3815d4c, netlist proved equal), and the second revision's patch, both unchanged in release 1.1;
- spare cells in both revisions at both levels: the plan in the specification (Spare cells), placed by the flow after global placement, and an own check of counts, reach and the tracker entries' matching, seen to fail with a group removed;
- the second revision's thin hold at the top: the routed repair had been skipped whenever routed hold was not negative; it now runs below the placement margin and mends to 12 ps, and a session of its own mends limits on the rerouted wires, so the second revision's top holds +11.1 ps at sign-off against +11.6 ps on the base top (runs/release_1_1.rst);
- CONTROL bit 4 (early data enable): specification and interface page, an independent review (E-5 to E-10), the RTL and testbench patches in eco/early_enable/ with every new sequence inside the twelve runs, coverage and mutants at both levels;
- the metal-only change at both levels of the second revision, from spares, with the bank's new pin and the top read from its DEF with the new bank abstract; frozen base layers, outline, top pins and order, and equivalence with the patched RTL's synthesis, in the sign-off runs;
- SIGNOFF PASS with `--record` on all six configurations (runs/release_1_1.rst), every own check on the three revisions, and `make compare-revisions` for the second revision before and after the change;
- `make handoff` on release 1.1's layouts for all three revisions, from the record runs; the changed bank's views carry the new `cfg_early` pin (east edge, M4), and doc/integration.rst names the changed layouts as the second revision's hand-off;
- release 1.1: in a clean clone of commit c86154b with an empty home, `make -k -j4 signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=5 SIGNOFF_TOP_CORES=5` passed all six configurations with the release bars, every own check and both comparisons, exit 0 after 101 minutes on 15 cores; its layouts had been built in that clone (below) before it was brought forward from 2a77be6 to c86154b, which changed only run records and documents, so make found them up to date (fresh_release_1_1);
- `.ci/run` whole on a fresh clone of commit 25809c9 (release 1.1 plus documents) with an empty home, the enable bit's testbench checks included: passed in 605 s.
- `.ci/run` whole on a fresh clone of commit 30f3978 with an empty home, the 1 GHz grade's design and testbench checks included: passed in 863 s (ci_17).
- a clean clone of commit 2a77be6 (`make gds-top revb-eco-gds-top revb-eco-synth revb-frozen`, empty home) rebuilt all six layouts and both syntheses of the patched sources byte for byte in 12 minutes.

- `make signoff` builds and signs off all six configurations from an empty build folder, also with `-j4` (every target creates its folder and every own check waits for the layouts it reads): the parallel release command in a clean clone of commit 05e67c9 passed all six with the release bars and every own check, exit 0 after 2 hours 28 minutes (fresh_release_17, runs/empty_folder_release.rst);
- scan capture pulses one clock domain per capture cycle and shift both together (design review G-3): with both clocks in one capture cycle all 133 `clk` registers fed from `hclk` registers would miss hold by up to 171 ps, and the constraints' reasons, the specification, the integration notes and the constraints page now state the procedure; no constraint command changed, and the three tops, signed off again with `--record` on the same layouts, recorded the same figures (runs/capture_crossings.rst, with the hold report of both sequences on all three tops; runs/empty_folder_release.rst);
- the testbench at any core clock period: the contend run's bound derived from the arbitration (306 cycles with 48 entries, also the full run's), nine expectations tied to the clock ratio made ratio-free, and the STATUS sweep over every `clk` position in an `hclk` cycle; all twelve runs pass at 1.25 ns and 1.0 ns at both levels for the three revisions (`make bench-periods` for the periods that no configuration sets), with coverage and mutants as in the table (verification page, design review G-6);
- the 1 GHz grade's configurations (`collector_bank_1ghz`, `zorilla_rsp_1ghz`, with the locked limits) pass the lock, design and testbench checks at 1.0 ns at both levels, in CI too;
- the grade's budget and plan: the second revision's layouts timed at 1.0 ns, a trial layout of the twice-patched sources at 1.0 ns in the frozen floorplan, the failing classes, count loop by stage, Vt census, utilization by stage, power and expected drop (runs/grade_1ghz.rst), the specification's section "1 GHz speed grade", and an independent review of that plan whose six faults are fixed in it or in the grade's configuration and constraints (design review G-7 to G-12);
- runs/worst_paths.rst renewed from release 1.1's sign-off runs for all six configurations, with each bank's count loop slack.
- the 1 GHz grade laid out: the plan's changes built into the grade's flow settings by stage (flow/grade_1ghz.tcl), five builds recorded by class with what each changed and gained, and build 4 as the grade's layout, rebuilt byte for byte on another thread count and again by the release run from an empty folder (runs/grade_1ghz.rst, The grade's layout), whose top was laid out again by the same flow after the repair of the top's RTL (below);
- SIGNOFF PASS with `--record` on both grade configurations at 1.0 ns: `collector_bank_1ghz` (grade_bank_record) and `zorilla_rsp_1ghz` (grade_top_record; a first record run failed on its constraint audit's time-out on a loaded machine, and the grade's top now sets `patience = 6`), with the top frozen against release 1.1's second revision as it ships;
- the own checks on the grade with its constraints (`make own-checks-grade`): scan shift, four-state reset, flat timing in every mode at both corners, channels, SLVT share, skew across the levels, spares and the capture-mode hold report, all passing; `make compare-revisions` shows the grade's top pins, outline, bank places and SRAM placement equal to release 1.1's second revision, and `make compare-cases` shows that comparison failing on its bad copies;
- hand-off SDCs that stand alone: every hand-off SDC names its port budgets' reference register instead of sourcing the sign-off command's procedures, and `make check-handoff-sdc` reads each in a fresh timing session with only the hand-off views at both corners (36 passing on release 1.1's layouts and 12 on the grade's), seen to fail on an SDC that sources the procedures and on a missing reference pin (`make handoff-sdc-cases`); doc/integration.rst gives the references and what the grade changes for the integrator;
- `.ci/run` whole on a fresh clone of commit 9efa5ba with an empty home: passed in 1,373 s on a loaded machine (ci_12).
- `.ci/run` whole on a fresh clone of commit bb27a42 with an empty home: passed in 661 s (ci_burst).
- the repair of the top's RTL: a stale bit on each response queue entry, and core-register requests held in the core after a core reset until the register side has taken the reset in, with a testbench sequence for each that fails on the RTL before the repair; the four tops laid out anew and signed off with `--record` (top_limit_record, revb_top_limit_record, eco_top_limit_record, grade_top_limit_record), the own checks and `make compare-revisions` passing on them, and the base top's placed netlist proved equal to the repaired RTL (runs/top_rtl_repair.rst);
- the limit on a core reset in test mode: the interface page asks `rst_n` to be low at an `hclk` edge as well as at two `clk` edges, and the reset run's shortest test-mode core reset is placed across an `hclk` edge and fails without one;
- unknown TIDs on both response ports and the update port in every cycle: the errors run sends 144 of them in 48 cycles for TIDs last requested in one bank, and ERR_UNKNOWN must count each; a copy of the RTL whose TID map looks every TID up as known fails it in all three revisions at 1.25 and 1.0 ns, where the earlier cases passed (runs/unknown_tid_burst.rst);

Open:
- Release 1.2: the release command has not been run since the tops were repaired. Before the repair its run of commit a49c52e passed seven configurations and every own check, and the grade's top passed with the release bars on the same layouts in a run of its own afterwards (runs/release_1_2.rst).
- The repaired tops' layouts were built on two machines, and the base top's pictures came out byte for byte equal; their GDS were not compared between the builds, and their hand-off views were not written again (`make handoff`).
- The flat timing of the second revision's top holds with +1.4 ps (+1.3 ps after the change) in the scan modes at the fast corner, against +15.5 ps on the base top; it meets the limit with a thin margin, and functional hold is +12.7 ps. The path is `rst_n` through the reset bypass into `u_directory.upd_ready` (+1.8 ps on release 1.1's layout); it lies within `clk`, so the capture procedure of G-3 does not bear on it (runs/capture_crossings.rst).
- The grade's flat setup is +3.7 ps, on `pass_out[535]` against its output budget, counted from a bank register's clock as the flat check's reference; it was +22.4 ps on the grade's layout before the repair, and the grade's top is signed off from its own reference (runs/top_rtl_repair.rst).
- The 1 GHz grade's bank holds with +3.5 ps in the scan modes at the fast corner, on `rst_n` into `bank_rst_n`: the flow repairs the functional mode, where `rst_n` has a hold budget of 30 ps, and in the scan modes it has none. Flat timing across the levels reads that input's real path from the top's pin through the reset bypass with more room, and the grade's worst flat hold is +9.9 ps, on response and pass-through inputs whose hold delay the routed repair held to 3 ps above its 12 ps margin at the top alone; flat timing counts their budgets from a mean clock arrival that takes in the banks' registers and lies about 4 ps earlier. The path that kept the 800 MHz second revision's top at +1.8 ps (`rst_n` through the reset bypass into `u_directory.upd_ready`) holds with +20.3 ps flat in the grade's scan modes.
- The grade's timing-driven placement swaps some cells to SLVT before any repair (3.1% of the bank's cells, 1.8% at the end), where the plan leaves SLVT to the repairs; a build that barred it there met with more setup but missed the spare plan's reach for one bank entry by 0.5 um (runs/grade_1ghz.rst, build 5).
- The flow reads two fast-corner libraries of the kit's simple RVT cells, and the later one gives 56 cells their delays, while sign-off reads only the earlier; the flow's fast-corner hold figures can differ from sign-off's on those cells. The 800 MHz layouts are built that way and were left as they are.
- The contend and full runs' bound takes a packer credit to return within the 12 cycles of an uncontended completion, as the full run always did; the specification gives no figure for it, and the bound's form ignores credits already in flight (verification page).
- The second revision's bank starts at 60.1% utilization, against the requirements' estimate of about 55%, because most of what it adds is flops (DR-24); it is measured, not a limit.
- The change's three new registers are not on the scan chains, at a cost of under 0.1% of stuck-at coverage (counted from pins, not fault-simulated; runs/release_1_1.rst).
- Mutant survivors that no port shows: the bank's `cmp_tid` loaded while `cmp_valid` is low, in every bank run; and in the base top a field clock gate's reset term, which the record run at commit 7a5d306 (top_burst_record) left unproved, as the run at b892beb did, while the runs at f9f4b58 proved it equivalent (verification page).
- The second revision depends on the link ordering rule (DR-15), which awaits approval; without it the base revision ships.

## Building and testing

The test command is

    make ci

It runs the sign-off command's design, testbench, coverage and mutant checks on both levels, the design and testbench checks at both levels of the second revision, of the second revision with the enable bit, and of the 1 GHz grade at a 1.0 ns core clock, and the bank through placement with its floorplan check, the flow's bad-input cases, the equivalence proof and early sign-off of both levels.
`make all` places both levels.
`make signoff` builds both levels of both revisions and of the 1 GHz grade to GDS with spares, makes the metal-only change of the enable bit on the second revision's, runs the sign-off command on the eight configurations, the project's own checks on the three revisions and the grade, and the comparisons with the base revision and of the grade with the second revision (`SIGNOFF_FLAGS=--release` gives the release bars; with `-j4` the runs go side by side, and a machine of 47 GB should run nothing else beside them).
`make revb-TARGET` runs a flow target on the second revision (for example `make revb-gds-top`), `make revb-eco-gds-top` makes the metal-only change on it, `make grade-TARGET` runs a flow target on the 1 GHz grade (for example `make grade-gds-top`), `make grade-record` writes the grade's tables by class and stage, `make handoff` writes the hand-off views of the three revisions and the grade, each with its SDCs checked alone (`make check-handoff-sdc`, and `make handoff-sdc-cases` on bad copies), `make own-checks` runs the own checks alone, `make compare-revisions` and `make compare-cases` compare the revisions and show the comparison failing on bad copies, `make bench-sim` runs the testbench's runs in the four-state simulator, `make bench-periods` runs the base and second revisions' testbench at 1.0 ns, `make grade-trial-levels` and `make grade-tables` lay out the 1 GHz grade's trial and write its tables, `make -f scripts/checks.mk capture-hold` times hold between the clock domains in capture, `make route-cases` shows the global-route gate stopping on a bad input, and `make model` runs the protocol models of both revisions (all outside CI; `make model` installs Debian's `rumur`).

The project needs the sign-off command `signoff`, OpenROAD, Verilator, KLayout and the ASAP7 platform of the installed flow scripts, and the synthesis, place-and-route, simulation and equivalence tools listed with their versions in tools/README.rst.
`build/` holds every result and can be a link to a cache folder.

## Documents

- doc/specification.rst: the plan with floorplan, clocking and derived sizes
- doc/interface.rst: ports, registers and behaviour, to verify from
- doc/design_review.rst: the review table
- doc/model.rst: the protocol models of both revisions
- doc/verification.rst: the testbench
- doc/constraints.rst, doc/flow.rst: constraints and flow
- doc/checks.rst: the project's own checks
- doc/integration.rst: integration notes
- eco/: the second revision's patches and floorplan scripts, and the enable bit's patches and metal-only change (eco/early_enable/)
- views/: the frozen top's pin order
- runs/: the run table, the run records (runs/release_1_1.rst, runs/base_closure.rst, runs/second_revision.rst, runs/worst_paths.rst among them) and the sign-off figures
