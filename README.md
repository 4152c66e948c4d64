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

**Release 1.0 is commit cad8611** (tag `release-1.0`): `make signoff` with the release bars on a clean clone of it rebuilt both revisions at both levels byte for byte and gave SIGNOFF PASS on all four configurations, with every own check and the comparison of the revisions passing (fresh_release, runs/second_revision.rst). Later commits change only documents and run records.
Both revisions are signed off at both levels; nothing is open against the targets.

The base revision's RTL is that of commit 3815d4c (frozen at dd4d42b, then the reset bypass moved behind a wrapper with its netlist proved equal).
The second revision is that RTL with eco/revb/rtl.patch.
Figures come from the sign-off command's runs named in the last column and the project's own checks, on the layouts that the flow of commit 7a0786b builds (records in runs/); the banks' layouts are those of commit 3008e17, unchanged since.
Figures on paths through an SRAM rest on the kit's typical-only SRAM view and are estimates.

| Target | Limit | Base: collector_bank | Base: zorilla_rsp | Second revision: collector_bank | Second revision: zorilla_rsp | Runs |
|---|---|---|---|---|---|---|
| Setup slack, every mode, slow corner | at least 0 at 1.25 ns | +139.9 ps | +152.8 ps | +126.0 ps | +157.4 ps | bank_signoff3, top_signoff5, revb_bank_signoff2, revb_top_signoff2 |
| Hold slack, every mode, fast corner | at least 0 | +12.7 ps | +14.0 ps | +13.2 ps | +4.5 ps | the same |
| Static IR drop per rail | 1.5% per level | 0.15% | 1.05% VDD, 1.16% VSS | 0.15% | 1.11% VDD, 1.22% VSS | the same |
| Clock slew at the typical corner, skew, port-register skew | 60 ps, 30 ps | 39.6, 14.8, 6.5 ps | 39.7, 20.5, 11.7 ps | 39.5, 26.1, 9.7 ps | 35.9, 15.5, 9.4 ps | the same |
| Slew, capacitance and fanout; DRC and LVS (no class beyond a stock block's) | Liberty and constraints | pass | pass | pass | pass | the same |
| Die area (outline frozen at RTL freeze) | 10,450 and 77,170 um2 | 10,449 um2 | 77,170 um2 | 10,449 um2 | 77,170 um2 | the same |
| Frozen outline, top pins and order, macro and tap placement | unchanged | | | pass | pass | revb runs; `make compare-revisions` |
| Responses per cycle | at least 1.98 | 2.000 | 2.000 | 2.000 | 2.000 | testbench workload run |
| Flits per cycle, also after a credit gap | at least 0.99 | 1.000 | 1.000 | 1.000 | 1.000 | testbench workload and nocredit runs |
| Completion latency | at most 12 cycles | 10 | 10 | 10 | 10 | testbench workload run |
| Early data latency (second revision) | at most 12 cycles | | | 10 | 10 | testbench workload run |
| Coverage, lines and branches | 90% | 100%, 98.1% | 100%, 99.5% | 100%, 98.3% | 100%, 99.5% | sign-off runs |
| Mutants caught, general and control | 85% of 30 and 70% of 20 | 30, 19 | 30, 19 | 28, 19 (30, 19 with the full-bank sequence of the final testbench, revb_bank_release) | 30, 20 | sign-off runs |
| SLVT share | at most 25% of cells | 0.3% | 0.0% (25 of 50,126) | 1.0% | 0.1% | own checks, final databases |
| Partition starting utilization | 51% (second revision: about 55% expected) | 50.8% | | 60.1%, measured, not a limit | | own utilization script |
| Channels between banks | at most 12 um | | 11.958 um | | 11.958 um | own check |
| Flat timing across the levels, every mode, both corners | at least 0 | | setup +133.7 ps, hold +13.1 ps | | setup +120.3 ps, hold +1.6 ps | own check, final databases |
| Clock skew across the levels, slow and fast corner | 30 ps | | 15.8, 7.4 ps | | 20.3, 12.1 ps | own check |
| Count loop slack, func, slow corner | at least 0 (62.5 ps kept for the second count) | +195.4 ps | | +165.9 ps | | sign-off runs' endpoint slacks |
| Size | about 22,000 and 16,000 cells (estimates) | 21,986 synthesized | 29,836 synthesized, 117,734 over all levels | 25,814 synthesized | 29,862 synthesized, 133,072 over all levels | sign-off runs, runs/cell_counts.rst |
| Power in the workload run | none | 16.7 mW | 95.7 mW | 17.7 mW | 99.8 mW | sign-off runs |

## Status

Closed:
- the specification, interface page, review table (with the second revision's review, DR-17 to DR-26), protocol models of both revisions (`make model`, all twelve runs pass) and integration notes;
- the base revision's RTL, frozen at dd4d42b with the reset bypass then moved behind a wrapper (3815d4c, netlist proved equal), and its layout at both levels;
- `collector_bank`, base revision: SIGNOFF PASS with `--record` (bank_signoff3) and with `--release` (bank_release), with the frozen outline as a goal;
- `zorilla_rsp`, base revision: SIGNOFF PASS with `--record` (top_signoff5), on bank views timed with their extracted wires, and with `--release` in the clean-clone run of release 1.0;
- the own skew check across the levels on both tops (15.8 ps and 20.3 ps against 30 ps at the slow corner): the bank's timing views had been written with no wire delay, so the top's tree balanced the bank pins 45 ps short; from commit 7a0786b they are timed on the extraction, and both tops were laid out again (runs/second_revision.rst, Bank clock pins);
- the second revision (early data completion) as an ECO: RTL and testbench patches in eco/, a floorplan taken from the frozen databases and checked item by item, SIGNOFF PASS at both levels with `--record` and the frozen checks (revb_bank_signoff2, revb_top_signoff2, the latter with the final testbench), with `--release` on both levels (revb_bank_release, and both levels again in the clean-clone run of release 1.0), every own check passing, and `make compare-revisions` showing identical top pins, outlines, partition places and SRAM placement;
- the five worst paths of each mode at both levels of both revisions, and the count loop's slack (runs/worst_paths.rst);
- a second draw of DRC windows at both levels (runs/base_closure.rst);
- `make handoff`, which writes the hand-off views of both revisions from their sign-off runs, and the committed pin order of the frozen top (views/); run whole for both revisions in the clean clone of release 1.0, on the corrected bank views (those written before commit 7a0786b had no wire delay; doc/integration.rst);
- release 1.0: `make -k signoff SIGNOFF_FLAGS=--release` on a clean clone of commit cad8611 with an empty home, 83 minutes on 15 cores, exit 0 (fresh_release);
- `.ci/run` whole on a fresh clone of commit cad8611 with an empty home, the second revision's testbench checks included: passed in 640 s.

Open:
- The second revision's top holds with +4.5 ps at the fast corner (flat timing +1.6 ps), at the response data ports into the response ingress; it meets the limit with a thin margin.
- The second revision's bank starts at 60.1% utilization, against the requirements' estimate of about 55%, because most of what it adds is flops (DR-24); it is measured, not a limit, and routed clean in the frozen outline.
- Mutant survivors that no port shows: the bank's `cmp_tid` loaded while `cmp_valid` is low, and a field clock gate's reset term (verification page).
- The second revision depends on the link ordering rule (DR-15), which awaits approval; without it the base revision ships.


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
