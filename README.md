# Zorilla-RSP

Zorilla-RSP is the snoop-response collector and completion packer of one home agent in a directory-coherent server processor.
For each snooping transaction it takes the directory's request, counts the acknowledgments of the other sockets (with late sharer updates), holds forwarded data in SRAM and packs completions into 512-bit link flits.
The top `zorilla_rsp` holds four copies of the hardened partition `collector_bank` (48 tracker entries and two 64x256 SRAMs each), a 2x4 response crossbar, the completion packer with a 64-flit SRAM buffer, AHB-Lite registers and a 576-bit pass-through.
It is built on ASAP7 for 800 MHz at the SS corner (0.63 V, 100 C).

![The routed top: four banks in two columns, the spine between them with the flit-buffer SRAMs at its south end, and the pass-through crossing at mid-height](runs/zorilla_rsp_whole.png)

Two revisions are delivered.
The base revision is the block as first planned.
The second revision adds early data completion (the data completion leaves as soon as only read-only sharers still owe acknowledgments, and a final acknowledgment follows), built as an ECO on the frozen base revision: the same top outline, pins, bank places and SRAMs, with its RTL and testbench changes as patches in eco/.
The second revision depends on a link ordering rule that awaits approval; without it the base revision ships.

## Targets and results

The base revision's RTL is that of commit 3815d4c (frozen at dd4d42b, then the reset bypass moved behind a wrapper with its netlist proved equal).
The second revision is that RTL with eco/revb/rtl.patch.
Figures come from the sign-off command's runs named in the last column and the project's own checks, on the layouts that the flow of commit 3008e17 builds (records in runs/).
Figures on paths through an SRAM rest on the kit's typical-only SRAM view and are estimates.

| Target | Limit | Base: collector_bank | Base: zorilla_rsp | Second revision: collector_bank | Second revision: zorilla_rsp | Runs |
|---|---|---|---|---|---|---|
| Setup slack, every mode, slow corner | at least 0 at 1.25 ns | +139.9 ps | +137.0 ps | +126.0 ps | +116.5 ps | bank_signoff3, top_signoff4, revb_bank_signoff2, revb_top_signoff1 |
| Hold slack, every mode, fast corner | at least 0 | +12.7 ps | +13.6 ps | +13.2 ps | +10.7 ps | the same |
| Static IR drop per rail | 1.5% per level | 0.15% | 1.05% VDD, 1.16% VSS | 0.15% | 1.11% VDD, 1.22% VSS | the same |
| Clock slew at the typical corner, skew, port-register skew | 60 ps, 30 ps | 39.6, 14.8, 6.5 ps | 38.0, 18.0, 7.6 ps | 39.5, 26.1, 9.7 ps | 34.4, 13.9, 7.7 ps | the same |
| Slew, capacitance and fanout; DRC and LVS (no class beyond a stock block's) | Liberty and constraints | pass | pass | pass | pass | the same |
| Die area (outline frozen at RTL freeze) | 10,450 and 77,170 um2 | 10,449 um2 | 77,170 um2 | 10,449 um2 | 77,170 um2 | the same |
| Frozen outline, top pins and order, macro and tap placement | unchanged | | | pass | pass | revb runs; `make compare-revisions` |
| Responses per cycle | at least 1.98 | 2.000 | 2.000 | 2.000 | 2.000 | testbench workload run |
| Flits per cycle, also after a credit gap | at least 0.99 | 1.000 | 1.000 | 1.000 | 1.000 | testbench workload and nocredit runs |
| Completion latency | at most 12 cycles | 10 | 10 | 10 | 10 | testbench workload run |
| Early data latency (second revision) | at most 12 cycles | | | 10 | 10 | testbench workload run |
| Coverage, lines and branches | 90% | 100%, 98.1% | 100%, 99.5% | 100%, 98.3% | 100%, 99.5% | sign-off runs |
| Mutants caught, general and control | 85% of 30 and 70% of 20 | 30, 19 | 30, 19 | 28, 19 (30, 19 with the full-bank sequence of the final testbench) | 30, 20 | sign-off runs |
| SLVT share | at most 25% of cells | 0.3% | 0.9% | 1.0% | 0.2% | own checks, final databases |
| Partition starting utilization | 51% (second revision: about 55% expected) | 50.8% | | 60.1%, measured, not a limit | | own utilization script |
| Channels between banks | at most 12 um | | 11.958 um | | 11.958 um | own check |
| Flat timing across the levels, every mode, both corners | at least 0 | | setup +123.7 ps, hold +13.1 ps | | setup +51.1 ps, hold +13.8 ps | own check, final databases |
| Clock skew across the levels | 30 ps | | **33.0 ps, open** (fast corner 23.2 ps) | | 27.1 ps | own check |
| Count loop slack, func, slow corner | at least 0 (62.5 ps kept for the second count) | +195.4 ps | | +165.9 ps | | sign-off runs' endpoint slacks |
| Size | about 22,000 and 16,000 cells (estimates) | 21,986 synthesized | 29,836 synthesized, 117,734 over all levels | 25,814 synthesized | 29,862 synthesized, 133,072 over all levels | sign-off runs, runs/cell_counts.rst |
| Power in the workload run | none | 16.7 mW | 96.3 mW | 17.7 mW | 100.1 mW | sign-off runs |

## Status

Closed:
- the specification, interface page, review table (with the second revision's review, DR-17 to DR-26), protocol models of both revisions (`make model`, all twelve runs pass) and integration notes;
- the base revision's RTL, frozen at dd4d42b with the reset bypass then moved behind a wrapper (3815d4c, netlist proved equal), and its layout at both levels;
- `collector_bank`, base revision: SIGNOFF PASS with `--record` (bank_signoff3), with the frozen outline as a goal;
- `zorilla_rsp`, base revision: SIGNOFF PASS with `--record` (top_signoff4), with the frozen outline as a goal;
- the second revision (early data completion) as an ECO: RTL and testbench patches in eco/, a floorplan taken from the frozen databases and checked item by item, SIGNOFF PASS at both levels with `--record` and the frozen checks (revb_bank_signoff2, revb_top_signoff1), every own check passing, and `make compare-revisions` showing identical top pins, outlines, partition places and SRAM placement;
- the five worst paths of each mode at both levels of both revisions, and the count loop's slack (runs/worst_paths.rst);
- a second draw of DRC windows at both levels (runs/base_closure.rst);
- `make handoff`, which writes the hand-off views of both revisions from their sign-off runs, and the committed pin order of the frozen top (views/); run whole for the base revision on a clean clone of e1a7fab and for the second revision on the databases signed off here;
- `signoff run --release` on both banks: SIGNOFF PASS (bank_release, revb_bank_release, the latter with the final testbench of the second revision);
- `.ci/run` whole on a fresh clone of commit 3008e17 with an empty home, the second revision's testbench checks included: passed in 607 s.

Open:
- The base top's own skew check across the levels reads 33.0 ps against 30 ps at the slow corner (signoff/pending). The tree builder clocks each bank's pin from a branch near its root, so the bank's port registers lie 33 to 44 ps after the top's registers that face them; two attempts to fix it passed one revision and failed the other (runs/second_revision.rst). The base revision is therefore not signed off on this own check; the sign-off command itself passes.
- Release 1.0 is not made. `make -k signoff` on a clean clone of e1a7fab with an empty home (115 minutes on 15 cores) rebuilt all four layouts with final DEF files byte for byte equal to those signed off here, gave SIGNOFF PASS on all four configurations with every recorded figure within the record, and passed every own check and the comparison of the revisions but the base top's skew (33.0 ps), so it exited with a failure. `signoff run --release` has not been run on the two tops, and the base top's open item stands against the release.
- The second revision's top was signed off whole (revb_top_signoff1) with the testbench before its last three sequences (the full-bank sequence, and the model cases LATEB and DR15C); the second revision's bank passed a whole `--release` run with them, and the top's design and bench checks pass with them.
- The second revision's bank starts at 60.1% utilization, against the requirements' estimate of about 55%, because most of what it adds is flops (DR-24); it is measured, and routed clean in the frozen outline.
- Mutant survivors that no port shows: the bank's `cmp_tid` loaded while `cmp_valid` is low, and a field clock gate's reset term (verification page).


## Building and testing

The test command is

    make ci

It runs the sign-off command's design, testbench, coverage and mutant checks on both levels, the second revision's design and testbench checks at both levels, and the bank through placement with its floorplan check, the flow's bad-input cases, the equivalence proof and early sign-off of both levels.
`make all` places both levels.
`make signoff` builds both levels of both revisions to GDS, runs the sign-off command on the four configurations, the project's own checks on both revisions and the comparison of the two revisions (`SIGNOFF_FLAGS=--release` gives the release bars).
`make revb-TARGET` runs a flow target on the second revision (for example `make revb-gds-top`), `make handoff` writes the hand-off views of both revisions, `make own-checks` runs the own checks alone, `make compare-revisions` and `make compare-cases` compare the revisions and show the comparison failing on bad copies, `make bench-sim` runs the testbench's runs in the four-state simulator, `make route-cases` shows the global-route gate stopping on a bad input, and `make model` runs the protocol models of both revisions (all outside CI; `make model` installs Debian's `rumur`).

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
- eco/: the second revision's patches and floorplan scripts
- views/: the frozen top's pin order
- runs/: the run table, the run records (runs/base_closure.rst, runs/second_revision.rst, runs/worst_paths.rst among them) and the sign-off figures
