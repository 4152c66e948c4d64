# Zorilla-RSP

Zorilla-RSP is the snoop-response collector and completion packer of one home agent in a directory-coherent server processor.
For each snooping transaction it takes the directory's request, counts the acknowledgments of the other sockets (with late sharer updates), holds forwarded data in SRAM and packs completions into 512-bit link flits.
The top `zorilla_rsp` holds four copies of the hardened partition `collector_bank` (48 tracker entries and two 64x256 SRAMs each), a 2x4 response crossbar, the completion packer with a 64-flit SRAM buffer, AHB-Lite registers and a 576-bit pass-through.
It is built on ASAP7 for 800 MHz at the SS corner.

![Top level after global placement](runs/zorilla_rsp_placement.png)

## Targets and results

Figures come from the runs named in the last column, on commit 9488ef5 unless the run record says otherwise.
Layout figures are from legal global placement with ideal clocks and placement parasitics, and the top is placed against an abstract of the placed bank, so they are estimates until routing.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, func, bank | 1.25 ns, WNS at placement no worse than -62 ps | +18.3 ps | runs/first_placement.rst (chains_by_the_pins) |
| Core clock, slow corner, func, top | 1.25 ns, same | +42.2 ps | runs/first_placement.rst (consistent_views) |
| Responses per cycle | at least 1.98 | 2.000 | testbench workload run |
| Flits per cycle | at least 0.99 | 1.000 | testbench workload run |
| Completion latency | at most 12 cycles | 10 | testbench workload run |
| Bank starting utilization | 51% | 50.8% | own check, utilization |
| Channels between banks | at most 12 um | 11.958 um | own check, channels |
| SLVT share | at most 25% | bank 0.2%, top 0.6% | own check, SLVT share |
| Bank size | about 22,000 cells | 21,986 (`N_ENTRIES` 48) | runs/cell_counts.rst |
| Top size | about 16,000 cells (estimate) | 29,572 | runs/cell_counts.rst |
| Testbench, coverage and mutants | all runs pass, 90% lines and branches, 26 of 30 and 14 of 20 mutants | pass at both levels | sign-off function checks |
| Static IR drop | 1.5% per level | not yet measured | |
| Setup and hold at every corner, DRC, LVS | sign-off | not yet run | |

## Status

Closed: the specification (doc/), the review table, the protocol models, the full RTL of both levels, the self-checking testbench with its reference model, constraints by mode, the flow through legal global placement with scan at both levels, the equivalence proof of the placed bank, early sign-off of both levels, and the project's own checks (scan shift, four-state reset, flat timing, utilization, channels, SLVT share, skew).

Open: clock trees, routing, GDS and the full sign-off run at both levels; the skew check, which fails until a clock tree exists; flat timing in the shift and capture modes, which fails on the reset inputs' constraints; the second revision (early data completion). The RTL is not frozen. The design is not signed off.

## Building and testing

The test command is

    make ci

It runs the sign-off command's design, testbench and mutant checks on both levels, and the bank through placement with its floorplan check, the flow's bad-input cases, the equivalence proof and early sign-off of both levels.
`make all` places both levels, `make own-checks` runs the project's own checks, and `make model` runs the protocol models (outside CI; it installs Debian's `rumur`).

The project needs the sign-off command `signoff` and the tools listed in tools/README.rst (synthesis, place and route, simulation and equivalence), OpenROAD, Verilator and the ASAP7 platform of the installed flow scripts.
`build/` holds every result and can be a link to a cache folder.

## Documents

- doc/specification.rst: the block's plan with floorplan, clocking and derived sizes
- doc/interface.rst: ports, registers and behaviour, to verify from
- doc/design_review.rst: the review table
- doc/model.rst: the protocol models
- doc/verification.rst: the testbench
- doc/constraints.rst and doc/flow.rst: constraints and flow
- doc/checks.rst: the project's own checks
- runs/: the run table and records
