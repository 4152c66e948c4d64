# Zorilla-RSP

Zorilla-RSP is the snoop-response collector and completion packer of one home agent in a directory-coherent server processor.
For each snooping transaction it takes the directory's request, counts the acknowledgments of the other sockets (with late sharer updates), holds forwarded data in SRAM and packs completions into 512-bit link flits.
The top `zorilla_rsp` holds four copies of the hardened partition `collector_bank` (48 tracker entries and two 64x256 SRAMs each), a 2x4 response crossbar, the completion packer with a 64-flit SRAM buffer, AHB-Lite registers and a 576-bit pass-through.
It is built on ASAP7 for 800 MHz at the SS corner (0.63 V, 100 C).

![The routed top's spine between the two bank columns](runs/zorilla_rsp_routed.png)

## Targets and results

The RTL is frozen at commit dd4d42b (the top's reset and credit start changed after the second review of the plan; the bank's RTL is that of 29a8211), and every figure below comes from that RTL, with the bank's layout from the flow of commit 108e69a (which the flow of 7f9c4b2 rebuilds byte for byte) and the top's from commit 7f9c4b2.
Sign-off figures come from the sign-off command's runs named in the last column (records in runs/).
Figures on paths through an SRAM rest on the kit's typical-only SRAM view and are estimates.

| Target | Limit | collector_bank | zorilla_rsp | Run |
|---|---|---|---|---|
| Setup slack, every mode, slow corner | at least 0 at 1.25 ns | +139.9 ps | +154.3 ps | bank_signoff2, top_signoff3 |
| Hold slack, every mode, fast corner | at least 0 | +12.7 ps | +12.7 ps | bank_signoff2, top_signoff3 |
| Static IR drop per rail | 1.5% per level | 0.15% | 1.05% VDD, 1.16% VSS | bank_signoff2, top_signoff3 |
| Clock slew at the typical corner, skew, port-register skew | 60 ps, 30 ps | 39.6 ps, 14.8 ps, 6.5 ps | 33.7 ps, 14.2 ps, 7.9 ps (own check across the levels: 22.0 ps) | bank_signoff2, top_signoff3, own checks |
| Slew, capacitance and fanout | Liberty and constraints | pass | pass | bank_signoff2, top_signoff3 |
| DRC and LVS | no class beyond a stock block's | pass | pass | bank_signoff2, top_signoff3 |
| Responses per cycle | at least 1.98 | 2.000 | 2.000 | testbench workload run |
| Flits per cycle, also after a credit gap | at least 0.99 | 1.000 | 1.000 | testbench workload and nocredit runs |
| Completion latency | at most 12 cycles | 10 | 10 | testbench workload run |
| Coverage, lines and branches | 90% | 100%, 98.1% | 100%, 99.5% | bank_signoff2, top_signoff3 |
| Mutants caught | 26 of 30 and 14 of 20 | pass | pass | bank_signoff2, top_signoff3 |
| SLVT share | at most 25% of cells | 0.3% | 1.7% | own check, final databases |
| Partition starting utilization | 51% | 50.8% | | own check |
| Channels between banks | at most 12 um | | 11.958 um | own check |
| Flat timing across the levels, every mode, both corners | at least 0 | | setup +115.2 ps, hold +13.1 ps | own check, final databases |
| Size | about 22,000 and 16,000 cells (estimates) | 21,986 synthesized | 29,842 synthesized, 117,734 over all levels | runs/cell_counts.rst, top_signoff3 |
| Power in the workload run | none | 16.7 mW | 97.2 mW | bank_signoff2, top_signoff3 |

## Status

Closed:
- the specification (doc/specification.rst, doc/interface.rst), the review table with the cases of the second review (DR-13 to DR-16), the two protocol models and the integration notes;
- the full RTL of both levels, frozen at dd4d42b, with `N_ENTRIES` at 48;
- the self-checking testbench with its reference model, twelve runs in Verilator and the simulator, coverage and mutants at both levels;
- constraints by mode, and the flow from synthesis through scan, clock tree, routing, ECO and GDS at both levels;
- `collector_bank`: SIGNOFF PASS (bank_signoff2, runs/bank_routing.rst);
- `zorilla_rsp`: SIGNOFF PASS, recorded in runs/signoff.csv (top_signoff3, runs/top_signoff.rst);
- the project's own checks: scan shift through every chain, the four-state reset check, flat timing, utilization, channels, SLVT share and port-register skew (runs/second_review.rst);
- `make signoff` from a clean clone of commit 2b0d268: both levels built to GDS (their databases equal, byte for byte, to those behind the figures above), SIGNOFF PASS at both levels and every own check passing, in 75 minutes on eight cores;
- `.ci/run` whole on a fresh clone with an empty home and no other checkout beside it, commit e4bba62: passed in 563 s.

Open:
- The second revision (early data completion) has not been started; its ordering rule (DR-15) is in the specification and its cases in the verification page's test plan.
- The three mutant survivors of the verification page are not caught.

## Building and testing

The test command is

    make ci

It runs the sign-off command's design, testbench, coverage and mutant checks on both levels, and the bank through placement with its floorplan check, the flow's bad-input cases, the equivalence proof and early sign-off of both levels.
`make all` places both levels, `make signoff` builds both levels to GDS and runs the sign-off command and the project's own checks, `make own-checks` runs the own checks alone, `make bench-sim` runs the testbench's runs in the four-state simulator, `make route-cases` shows the global-route gate stopping on a bad input, and `make model` runs the protocol models (all outside CI; `make model` installs Debian's `rumur`).

The project needs the sign-off command `signoff`, OpenROAD, Verilator, KLayout and the ASAP7 platform of the installed flow scripts, and the synthesis, place-and-route, simulation and equivalence tools listed with their versions in tools/README.rst.
`build/` holds every result and can be a link to a cache folder.

## Documents

- doc/specification.rst: the plan with floorplan, clocking and derived sizes
- doc/interface.rst: ports, registers and behaviour, to verify from
- doc/design_review.rst: the review table
- doc/model.rst: the protocol models
- doc/verification.rst: the testbench
- doc/constraints.rst, doc/flow.rst: constraints and flow
- doc/checks.rst: the project's own checks
- doc/integration.rst: integration notes
- runs/: the run table, the run records and the sign-off figures
