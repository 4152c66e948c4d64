run,level,rtl,stage reached,setup wns ps,setup tns ps,hold wns ps,route overflow,drc count,cell area um2,cells,utilization placed pct,notes
first_placement,collector_bank,7dd487a,legal global placement,34.7,0.0,17.5,not routed,not routed,4077.9,23432,60.9,N_ENTRIES 48; ideal clocks; placement parasitics
first_placement,zorilla_rsp,c5464a3,synthesis,-894,,,not routed,not routed,,26102,,hresetn to hreadyout through the synchronizer's clear under a 1.25 ns reset bound; bound moved to the registers
first_placement,zorilla_rsp,feb7185,legal global placement,89.8,0.0,17.3,not routed,not routed,7059.5,43144,22.7,banks by the abstract of the placed bank (estimate)
ci_placement,collector_bank,552465a,legal global placement,23.4,0.0,17.6,not routed,not routed,4181.8,24402,60.6,N_ENTRIES 48; base utilization 50.8%; SLVT 0.1%
ci_placement,zorilla_rsp,552465a,legal global placement,57.3,0.0,16.9,not routed,not routed,7029.8,42841,22.6,banks by the abstract of the placed bank (estimate); SLVT 0.6%
chains_by_the_pins,collector_bank,552465a,legal global placement,18.3,0.0,17.1,not routed,not routed,4181.4,24397,60.6,chains start and end by the scan pins
chains_by_the_pins,zorilla_rsp,552465a,legal global placement,85.3,0.0,16.9,not routed,not routed,7033.4,42896,22.7,void: timed with the bank views of the previous bank placement
consistent_views,zorilla_rsp,552465a,legal global placement,42.2,0.0,17.0,not routed,not routed,7059.8,43245,22.7,bank views rebuilt from its current placement; same result from a fresh clone; worst path pass_out[298]
gap_rows,collector_bank,7dd487a,global route,130.0,0.0,15.0,230,not routed,,,,566 cells in the rows between the SRAMs reached only through their pin edge; those rows blocked up to their taps
pin_strip,collector_bank,7dd487a,global route,126.7,0.0,15.0,195,not routed,4712.0,29907,,congestion in the 4 um strip along the SRAM pins where the shared write bus runs; 3927 hold buffers at the clock tree
hold_cells,collector_bank,7dd487a,global route,22.4,0.0,15.0,262,not routed,4515.0,28613,,hold delay cells freed; area down 4%; congestion unchanged
write_bus_strip,collector_bank,7dd487a,global route,21.5,0.0,15.0,158,not routed,4492.7,28384,,strip widened to 8 um; congestion spread over the west half with M4 69% used
first_route,collector_bank,7dd487a,routed and ECO,137.4,0.0,1.2,17 (0 short of tracks),0,4493.3,28291,,slack from sign-off (bank_first_route); M4 and M2 adjustments lowered; clock pin on an M4 track; sign-off failed clock slew (61.7 ps at 34 pins) and record
sram_clock_buffer,collector_bank,29a8211,routed and ECO,173.6,0.0,12.8,43 (0 short of tracks),0,4469.8,28019,,slack from sign-off (bank_sram_leaf_check); each SRAM clocked by a buffer of its own; clock slew 39.9 ps at the typical corner
noise_cures,zorilla_rsp,29a8211,global route,-20.7,-20.7,14.8,1274 (7 short of tracks),not routed,9078.0,70919,,banks by their routed views; the repair added 19064 buffers against switching neighbours on 17937 nets into or over the banks
top_first_route,zorilla_rsp,29a8211,detailed route,63.7,0.0,-1.7,367 (0 short of tracks),1,7418.0,51031,,cures off; setup and hold at global route; one router marker on the clock pin off the M5 track grid
top_route,zorilla_rsp,29a8211,routed and ECO,116.4,0.0,14.1,235 (0 short of tracks),0,7547.1,51556,,clock pin on an M5 track; ECO took fast hold from -3.7 to +14.1 ps
bank_signoff,collector_bank,29a8211,signed off,139.9,0.0,12.7,43 (0 short of tracks),0,4470.0,28019,76.1,SIGNOFF PASS; slack from sign-off; routed timing met so the ECO stage changed nothing; clock slew 39.6 ps; IR drop 0.15%; utilization with taps and macros
top_signoff,zorilla_rsp,29a8211,routed and ECO (sign-off unfinished),116.4,0.0,13.6,235 (0 short of tracks),0,7547.1,51556,,sign-off hold from its report; structure failed on 29 AHB-Lite inputs that the interface leaves unread (now allowed and passing alone); electrical failed on 4 scan enable pins up to 1.8 ps over 320 ps; IR drop 1.05%; drc and clocks unfinished
top_signoff2,zorilla_rsp,29a8211,signed off in part,138.8,0.0,13.6,235 (0 short of tracks),0 router violations; DRC in its own run,7547.1,51556,,ECO with the scan enable slew repair; every check that ended passed but the cleared pending row; IR VDD 1.05% VSS 1.16%
top_drc,zorilla_rsp,29a8211,DRC alone,,,,,PASS on 161 of 805 windows (80651 markers of stock-block kinds not judged),7547.1,51556,,the DRC that top_signoff2 left out; 26 minutes on twelve cores
top_route2,zorilla_rsp,dd4d42b,routed and ECO,146.5,0.0,13.8,436 over the reserve; 2 possibly short routed within the real tracks with no reserve,0,7609.8,53109,,RTL of the second review (core reset at clock edges; credit wait); flow of a89e79b; ECO took fast hold from -9.0 to +13.8 ps over 1150 nets
bank_signoff2,collector_bank,dd4d42b,signed off,139.9,0.0,12.7,43 (0 short of tracks),0,4470.0,28019,76.1,SIGNOFF PASS again with the second review's bench (power-up reset check); bank layout unchanged; 11 minutes on 14 cores
top_signoff3,zorilla_rsp,dd4d42b,signed off,154.3,0.0,12.7,436 over the reserve; none short of real tracks,0,7609.8,53109,69.4,SIGNOFF PASS in one whole run with --record; IR VDD 1.05% VSS 1.16%; clock slew 33.7 ps; skew 14.2 ps; 40 minutes on 12 cores
fresh_signoff,both,dd4d42b,make signoff from a clean clone of 2b0d268,154.3,0.0,12.7,as top_signoff3,0,7609.8,53109,69.4,SIGNOFF PASS at both levels and every own check; 4520 s on eight cores
top_route3,zorilla_rsp,3815d4c,routed and ECO,130.8,0.0,13.9,246 over the reserve; 1 possibly short routed within the real tracks with no reserve,0,7569.1,52605,,reset bypass behind its wrapper (netlist proved equal; seven cell names changed); ECO took fast hold to +13.9 ps
bank_signoff3,collector_bank,3815d4c,signed off,139.9,0.0,12.7,43 (0 short of tracks),0,4470.0,28019,76.1,SIGNOFF PASS with --record; die area goal 10449 of 10450 um2; bank layout byte for byte as before; 16 minutes on 7 cores
top_signoff4,zorilla_rsp,3815d4c,signed off,137.0,0.0,13.6,246 over the reserve; none short of real tracks,0,7569.1,52605,69.4,SIGNOFF PASS with --record; die area goal 77170 of 77170 um2; IR VDD 1.05% VSS 1.16%; clock slew 38.0 ps; skew 18.0 ps; 57 minutes on 7 cores
bank_drc_seed2,collector_bank,3815d4c,DRC alone,,,,,PASS on 36 of 121 windows (13130 markers in the same 9 stock rules),4470.0,28019,,second draw of DRC windows (--seed 2) on the final database
top_drc_seed2,zorilla_rsp,3815d4c,DRC alone,,,,,PASS on 161 of 805 windows (83182 markers in 13 stock rules),7569.1,52605,,second draw of DRC windows (--seed 2) on the final database; 33 minutes on 4 jobs
revb_dry,both,3815d4c,routed and GDS,,,,as the base revision,0,,,,the second revision's floorplan path on the base sources: final DEF of both levels byte for byte equal to the base revision's; frozen check passes
revb_place,collector_bank,3815d4c+rtl.patch,legal global placement,30.3,0.0,17.7,not routed,not routed,4918.3,28366,71.3,starting utilization 60.1%; count loop 130.2 ps at placement (base 81.0 ps)
revb_route,collector_bank,3815d4c+rtl.patch,routed and ECO,120.3,0.0,14.1,99 (0 short of tracks),0,5336.5,33577,84.7,25814 synthesized cells; ECO took fast hold from +2.8 to +14.1 ps
revb_route,zorilla_rsp,3815d4c+rtl.patch,routed and ECO,105.8,0.0,13.8,607 over the reserve; 0 short of tracks,0,7451.1,49424,,frozen floorplan; own skew across the levels 27.1 ps
revb_bank_signoff1,collector_bank,3815d4c+rtl.patch,sign-off,126.0,0.0,13.2,,0,5336.5,33577,84.7,FAIL on goals only: the goal named early_data_latency_cycles where the figure is bench_early_data_latency_cycles
revb_bank_signoff2,collector_bank,3815d4c+rtl.patch,signed off,126.0,0.0,13.2,99 (0 short of tracks),0,5336.5,33577,84.7,SIGNOFF PASS with --record; frozen outline and placement; mutants 28 of 30 (two survivors later caught by the full-bank sequence)
revb_top_signoff1,zorilla_rsp,3815d4c+rtl.patch,signed off,116.5,0.0,10.7,607 over the reserve; 0 short of tracks,0,7451.1,49424,,SIGNOFF PASS with --record; frozen outline pins pin order placement; IR VDD 1.11% VSS 1.22%; 133072 cells over all levels
skew_trial,zorilla_rsp,3815d4c,ECO trial,113.1,0.0,14.4,,0,7695.8,54788,,bank clock pins above their leaf buffers: own skew 27.5 ps on the base top but 38.8 ps on the second revision's; reverted
skew_trial2,both,3815d4c,routed and ECO,169.8,0.0,12.9,,0,7467.8,50634,,bank views with the shortest clock tree path set to the port registers' latency: own skew 29.1 ps on the base top but 31.4 ps on the second revision's (offset unchanged); reverted
bank_release,collector_bank,3815d4c,release run,139.9,0.0,12.7,as bank_signoff3,0,4470.0,28019,76.1,SIGNOFF PASS with --release (figures within the record 17 of 17)
revb_bank_release,collector_bank,3815d4c+rtl.patch,release run,126.0,0.0,13.2,as revb_bank_signoff2,0,5336.5,33577,84.7,SIGNOFF PASS with --release and the final second-revision testbench; mutants 30 of 30 and 19 of 20
fresh_signoff2,both,e1a7fab,make -k signoff from a clean clone,,,,,0,,,,all four layouts rebuilt byte for byte (final DEF); SIGNOFF PASS on all four configurations within the record; own checks pass but the base top's skew (33.0 ps); exit 2 after 6879 s on 15 cores
top_signoff5,zorilla_rsp,3815d4c,signed off,152.8,0.0,14.0,241 over the reserve; 0 short of real tracks,0,7393.8,50126,69.1,SIGNOFF PASS with --record on bank views timed with their extracted wires (commit 7a0786b); IR VDD 1.05% VSS 1.16%; clock slew 39.7 ps; skew 20.5 ps; port-register skew 11.7 ps; own skew across the levels 15.8 ps slow 7.4 ps fast; 37 minutes on 7 cores
revb_top_signoff2,zorilla_rsp,3815d4c+rtl.patch,signed off,157.4,0.0,4.5,182 over the reserve; 0 short of real tracks,0,7457.5,50410,69.2,SIGNOFF PASS with --record and the final testbench on bank views timed with their extracted wires (commit 7a0786b); frozen outline pins pin order placement 0 changes; IR VDD 1.11% VSS 1.22%; mutants 30 of 30 and 20 of 20; own skew across the levels 20.3 ps slow 12.1 ps fast; 39 minutes on 7 cores
fresh_release,both,cad8611,make -k signoff SIGNOFF_FLAGS=--release from a clean clone,,,,,0,,,,release 1.0: all four layouts rebuilt byte for byte (final DEF); SIGNOFF PASS with --release on all four configurations within the record; every own check and the comparison of the revisions pass; exit 0 after 4958 s on 15 cores
spares_bank_record,collector_bank,3815d4c,signed off,120.6,0.0,15.3,,0,4599.6,29732,50.8,SIGNOFF PASS with --record; 24 spare groups (456 cells 1.53%); routed hold repaired to 12 ps; layouts of commit 2a77be6
spares_top_record,zorilla_rsp,3815d4c,signed off,157.4,0.0,11.6,,0,,53909,,SIGNOFF PASS with --record; 54 spare groups (918 cells 1.70%); IR VDD 1.05% VSS 1.16%; clock slew 36.3 ps; skew 17.2 ps; port-register skew 9.0 ps; own skew across the levels 15.7 ps slow 6.6 ps fast; flat setup +108.7 hold +11.4 ps
spares_revb_bank_record,collector_bank,3815d4c+rtl.patch,signed off,55.4,0.0,11.1,,0,5408.4,34688,,SIGNOFF PASS with --record; frozen outline and placement 0 changes; spares 1.31%; count loop +133.9 ps
spares_revb_top_record,zorilla_rsp,3815d4c+rtl.patch,signed off,143.1,0.0,11.1,,0,,54618,,SIGNOFF PASS with --record; frozen outline pins pin order placement 0 changes; IR VDD 1.10% VSS 1.22%; mutants 30 of 30 and 20 of 20; own skew 25.2 ps slow 14.7 ps fast; flat setup +38.4 hold +2.1 ps (shift fast)
eco_bank_record,collector_bank,3815d4c+rtl.patch+early_enable,signed off,55.2,0.0,10.7,,0,5408.4,34688,,SIGNOFF PASS with --record; metal-only: 0 cells added moved removed or resized; 796 nets rerouted; 57 spares taken; count loop +61.8 ps at early_ready
eco_top_record,zorilla_rsp,3815d4c+rtl.patch+early_enable,signed off,143.5,0.0,11.2,,0,,54618,,SIGNOFF PASS with --record; metal-only: 0 cells added moved removed or resized; 45 nets rerouted; 18 spares taken; IR VDD 1.10% VSS 1.22%; own skew 25.2 ps slow 14.7 ps fast; flat setup +37.6 hold +1.8 ps (shift fast)
fresh_release_1_1,all,c86154b,make -k -j4 signoff SIGNOFF_FLAGS=--release from a clean clone,,,,,0,,,,release 1.1: layouts built in the clone at 2a77be6 (byte for byte equal to the working build) then the clone brought forward to c86154b (records and documents only); SIGNOFF PASS with --release on all six configurations within the record; every own check and both comparisons pass; exit 0 after 101 minutes on 15 cores
fresh_release_17,all,05e67c9,make -k -j4 signoff SIGNOFF_FLAGS=--release from a clean clone with no build folder,,,,,0,,,,all six layouts built in the clone from nothing; SIGNOFF PASS with --release on all six configurations with every figure equal to the records; every own check and both comparisons pass; exit 0 after 8900 s on 15 cores (SIGNOFF_CORES=4 SIGNOFF_TOP_CORES=4)
top_capture_record,zorilla_rsp,3815d4c,signed off,157.4,0.0,11.6,,0,,53909,,SIGNOFF PASS with --record after the capture reasons changed; layouts of fresh_release_17; runs/signoff.csv unchanged byte for byte
revb_top_capture_record,zorilla_rsp,3815d4c+rtl.patch,signed off,143.1,0.0,11.1,,0,,54618,,SIGNOFF PASS with --record after the capture reasons changed; layouts of fresh_release_17; runs/signoff.csv unchanged byte for byte
eco_top_capture_record,zorilla_rsp,3815d4c+rtl.patch+early_enable,signed off,143.5,0.0,11.2,,0,,54618,,SIGNOFF PASS with --record after the capture reasons changed; layouts of fresh_release_17; runs/signoff.csv unchanged byte for byte
grade_bank_record,collector_bank,3815d4c+rtl.patch+early_enable,signed off,29.6,0.0,3.5,,0,5321.8,33006,,SIGNOFF PASS with --record at 1.0 ns (collector_bank_1ghz); build 4 of the grade in build/grade_1ghz; hold +3.5 ps in the scan modes on rst_n; IR 0.189%; 21.8 mW; frozen outline and SRAMs 0 changes
grade_top_timeout,zorilla_rsp,3815d4c+rtl.patch+early_enable,failed,20.3,0.0,11.5,,0,7729.0,53241,,SIGNOFF FAIL at 1.0 ns (zorilla_rsp_1ghz --record at 8 jobs beside four other top runs): the constraint audit had not finished after 60 minutes so clocks sdc constrained and exceptions could not run; the other 26 checks passed; nothing recorded
grade_top_record,zorilla_rsp,3815d4c+rtl.patch+early_enable,signed off,20.3,0.0,11.5,,0,7729.0,53241,,SIGNOFF PASS with --record at 1.0 ns (zorilla_rsp_1ghz; patience 6; 4 jobs); build 4 of the grade; IR 1.36% VDD 1.51% VSS; 126.7 mW; frozen outline pins and pin order against release 1.1's second revision 0 changes; 132607 cells over all levels
ci_12,,9efa5ba,ci passed,,,,,,,,,.ci/run on a fresh clone with an empty home on a loaded machine: passed in 1373 s
release_12,,a49c52e,7 of 8 signed off,,,,,,,,,make -k -j4 signoff SIGNOFF_FLAGS=--release from an empty folder in a clean clone (brought forward to 9efa5ba for the grade bank's records): SIGNOFF PASS with the release bars on the six 800 MHz configurations and collector_bank_1ghz; the grade top's run was stopped (no record yet); every own check and the three comparisons passed; exit 2 after 13579 s; all eight layouts rebuilt byte for byte
release_12_grade_top,zorilla_rsp,3815d4c+rtl.patch+early_enable,signed off,20.3,0.0,11.5,,0,7729.0,53241,,SIGNOFF PASS with --release (zorilla_rsp_1ghz; 12 jobs; record 19 of 19) on the layouts of release_12 in its clone brought forward to c0bea62
bank_rebuild_record,collector_bank,3815d4c,signed off,120.6,0.0,15.3,,0,4599.6,29732,,SIGNOFF PASS with --record at commit 511404a on the bank rebuilt on a new machine; every recorded figure equal to spares_bank_record; 16.8 mW
revb_bank_rebuild_record,collector_bank,3815d4c+rtl.patch,signed off,55.4,0.0,11.1,,0,5408.4,34688,,SIGNOFF PASS with --record at commit 511404a (collector_bank_revb) on the rebuilt bank; every recorded figure equal to spares_revb_bank_record; frozen outline and placement 0 changes
eco_bank_rebuild_record,collector_bank,3815d4c+rtl.patch+early_enable,signed off,55.2,0.0,10.7,,0,5408.4,34688,,SIGNOFF PASS with --record at commit 511404a (collector_bank_revb_eco) on the rebuilt bank; every recorded figure equal to eco_bank_record
grade_bank_rebuild_record,collector_bank,3815d4c+rtl.patch+early_enable,signed off,29.6,0.0,3.5,,0,5321.8,33006,,SIGNOFF PASS with --record at commit 511404a at 1.0 ns (collector_bank_1ghz) on the rebuilt bank; every recorded figure equal to grade_bank_record
top_repair_record,zorilla_rsp,8d639f4,signed off,161.1,0.0,15.2,,0,7794.6,54647,,SIGNOFF PASS with --record at commit 511404a on the repaired top; IR 1.05% VDD 1.16% VSS; 96.9 mW; 117867 cells over all levels; mutants 29 of 30 (survivor: core_rst_n_taken never reset) and 20 of 20
revb_top_repair_record,zorilla_rsp,8d639f4+rtl.patch,signed off,142.3,0.0,6.9,,0,7975.6,56584,,SIGNOFF PASS with --record at commit 511404a (zorilla_rsp_revb); frozen outline pins pin order placement 0 changes; IR 1.10% VDD 1.22% VSS; 100.8 mW; mutants 29 of 30 (survivor: core_rst_n_taken never reset) and 20 of 20
eco_top_repair_record,zorilla_rsp,8d639f4+rtl.patch+early_enable,signed off,142.3,0.0,7.1,,0,7975.6,56584,,SIGNOFF PASS with --record at commit 511404a (zorilla_rsp_revb_eco); metal-only: frozen base layers outline pins pin order 0 changes; 22 spares and 51 nets; IR 1.10% VDD 1.22% VSS; 100.5 mW; mutants 29 of 30 and 20 of 20
grade_top_repair_record,zorilla_rsp,8d639f4+rtl.patch+early_enable,signed off,22.4,0.0,10.6,,0,7674.7,52802,,SIGNOFF PASS with --record at commit 511404a at 1.0 ns (zorilla_rsp_1ghz); frozen outline pins pin order 0 changes; IR 1.36% VDD 1.51% VSS; 126.3 mW; mutants 29 of 30 and 20 of 20
own_checks_repair_3,all,8d639f4,own checks,,,,,,,,,own checks of all four revisions and make compare-revisions on the layouts of the record runs above: 81 PASS and no FAIL; flat setup +108.7/+38.4/+37.6/+3.7 ps and flat hold +15.5/+1.4/+1.3/+9.4 ps (base/revb/after the change/grade)
top_mutant_record,zorilla_rsp,8d639f4,signed off,161.1,0.0,15.2,,0,7794.6,54647,,SIGNOFF PASS with --record at commit b892beb (held hclk sequence in the reset run) on the layouts of top_repair_record; every recorded figure equal; mutants 30 of 30 and 19 of 20 (survivor: field clock gate reset term of bank 1 entry 0; proved equivalent in top_repair_record)
revb_top_mutant_record,zorilla_rsp,8d639f4+rtl.patch,signed off,142.3,0.0,6.9,,0,7975.6,56584,,SIGNOFF PASS with --record at commit b892beb on the layouts of revb_top_repair_record; every recorded figure equal; mutants 30 of 30 and 20 of 20
eco_top_mutant_record,zorilla_rsp,8d639f4+rtl.patch+early_enable,signed off,142.3,0.0,7.1,,0,7975.6,56584,,SIGNOFF PASS with --record at commit b892beb on the layouts of eco_top_repair_record; every recorded figure equal; mutants 30 of 30 and 20 of 20
grade_top_mutant_record,zorilla_rsp,8d639f4+rtl.patch+early_enable,signed off,22.4,0.0,10.6,,0,7674.7,52802,,SIGNOFF PASS with --record at commit b892beb at 1.0 ns on the layouts of grade_top_repair_record; every recorded figure equal; mutants 30 of 30 and 20 of 20
bank_tb_record,collector_bank,3815d4c,signed off,120.6,0.0,15.3,,0,4599.6,29732,,SIGNOFF PASS with --record at commit c7ab9ed (testbench with the held hclk sequence) on the rebuilt bank; every recorded figure equal to bank_rebuild_record; mutants 30 of 30 and 19 of 20
revb_bank_tb_record,collector_bank,3815d4c+rtl.patch,signed off,55.4,0.0,11.1,,0,5408.4,34688,,SIGNOFF PASS with --record at commit c7ab9ed (collector_bank_revb); every recorded figure equal to revb_bank_rebuild_record; mutants 30 of 30 and 19 of 20
eco_bank_tb_record,collector_bank,3815d4c+rtl.patch+early_enable,signed off,55.2,0.0,10.7,,0,5408.4,34688,,SIGNOFF PASS with --record at commit c7ab9ed (collector_bank_revb_eco); every recorded figure equal to eco_bank_rebuild_record; mutants 30 of 30 and 19 of 20
grade_bank_tb_record,collector_bank,3815d4c+rtl.patch+early_enable,signed off,29.6,0.0,3.5,,0,5321.8,33006,,SIGNOFF PASS with --record at commit c7ab9ed at 1.0 ns (collector_bank_1ghz); every recorded figure equal to grade_bank_rebuild_record; mutants 30 of 30 and 19 of 20
ci_repair,,c7ab9ed,ci passed,,,,,,,,,.ci/run on a fresh clone with an empty home beside four bank sign-off runs: passed in 1278 s
bank_limit_record,collector_bank,3815d4c,signed off,120.6,0.0,15.3,,0,4599.6,29732,,SIGNOFF PASS with --record at commit f9f4b58 (two-edge test-mode core reset across an hclk edge) on the same bank layout; every recorded figure equal to bank_tb_record; mutants 30 of 30 and 19 of 20
revb_bank_limit_record,collector_bank,3815d4c+rtl.patch,signed off,55.4,0.0,11.1,,0,5408.4,34688,,SIGNOFF PASS with --record at commit f9f4b58 (collector_bank_revb); every recorded figure equal to revb_bank_tb_record; mutants 30 of 30 and 19 of 20
eco_bank_limit_record,collector_bank,3815d4c+rtl.patch+early_enable,signed off,55.2,0.0,10.7,,0,5408.4,34688,,SIGNOFF PASS with --record at commit f9f4b58 (collector_bank_revb_eco); every recorded figure equal to eco_bank_tb_record; mutants 30 of 30 and 19 of 20
grade_bank_limit_record,collector_bank,3815d4c+rtl.patch+early_enable,signed off,29.6,0.0,3.5,,0,5321.8,33006,,SIGNOFF PASS with --record at commit f9f4b58 at 1.0 ns (collector_bank_1ghz); every recorded figure equal to grade_bank_tb_record; mutants 30 of 30 and 19 of 20
top_limit_record,zorilla_rsp,8d639f4,signed off,161.1,0.0,15.2,,0,7794.6,54647,,SIGNOFF PASS with --record at commit f9f4b58 (two-edge test-mode core reset across an hclk edge) on the layouts of top_repair_record; every recorded figure equal to top_mutant_record; mutants 30 of 30 and 20 of 20 (field clock gate reset term proved equivalent)
revb_top_limit_record,zorilla_rsp,8d639f4+rtl.patch,signed off,142.3,0.0,6.9,,0,7975.6,56584,,SIGNOFF PASS with --record at commit f9f4b58 on the layouts of revb_top_repair_record; every recorded figure equal to revb_top_mutant_record; mutants 30 of 30 and 20 of 20
eco_top_limit_record,zorilla_rsp,8d639f4+rtl.patch+early_enable,signed off,142.3,0.0,7.1,,0,7975.6,56584,,SIGNOFF PASS with --record at commit f9f4b58 on the layouts of eco_top_repair_record; every recorded figure equal to eco_top_mutant_record; mutants 30 of 30 and 20 of 20
grade_top_limit_record,zorilla_rsp,8d639f4+rtl.patch+early_enable,signed off,22.4,0.0,10.6,,0,7674.7,52802,,SIGNOFF PASS with --record at commit f9f4b58 at 1.0 ns on the layouts of grade_top_repair_record; every recorded figure equal to grade_top_mutant_record; mutants 30 of 30 and 20 of 20
ci_limit,,d79b53d,ci passed,,,,,,,,,.ci/run on a fresh clone with an empty home: passed in 603 s
bank_burst_record,collector_bank,3815d4c,signed off,120.6,0.0,15.3,,0,4599.6,29732,,SIGNOFF PASS with --record at commit 7a5d306 (unknown TIDs on three inputs in every cycle) (collector_bank) on layouts rebuilt from the committed flow; every recorded figure equal to bank_limit_record; mutants 30 of 30 and 19 of 20
revb_bank_burst_record,collector_bank,3815d4c+rtl.patch,signed off,55.4,0.0,11.1,,0,5408.4,34688,,SIGNOFF PASS with --record at commit 7a5d306 (unknown TIDs on three inputs in every cycle) (collector_bank_revb) on layouts rebuilt from the committed flow; every recorded figure equal to revb_bank_limit_record; mutants 30 of 30 and 19 of 20
eco_bank_burst_record,collector_bank,3815d4c+rtl.patch+early_enable,signed off,55.2,0.0,10.7,,0,5408.4,34688,,SIGNOFF PASS with --record at commit 7a5d306 (unknown TIDs on three inputs in every cycle) (collector_bank_revb_eco) on layouts rebuilt from the committed flow; every recorded figure equal to eco_bank_limit_record; mutants 30 of 30 and 19 of 20
grade_bank_burst_record,collector_bank,3815d4c+rtl.patch+early_enable,signed off,29.6,0.0,3.5,,0,5321.8,33006,,SIGNOFF PASS with --record at commit 7a5d306 (unknown TIDs on three inputs in every cycle) at 1.0 ns (collector_bank_1ghz) on layouts rebuilt from the committed flow; every recorded figure equal to grade_bank_limit_record; mutants 30 of 30 and 19 of 20
top_burst_record,zorilla_rsp,8d639f4,signed off,161.1,0.0,15.2,,0,7794.6,54647,,SIGNOFF PASS with --record at commit 7a5d306 (unknown TIDs on three inputs in every cycle) (zorilla_rsp) on layouts rebuilt from the committed flow; every recorded figure equal to top_limit_record; mutants 30 of 30 and 19 of 20 (field clock gate reset term left unproved)
revb_top_burst_record,zorilla_rsp,8d639f4+rtl.patch,signed off,142.3,0.0,6.9,,0,7975.6,56584,,SIGNOFF PASS with --record at commit 7a5d306 (unknown TIDs on three inputs in every cycle) (zorilla_rsp_revb) on layouts rebuilt from the committed flow; every recorded figure equal to revb_top_limit_record; mutants 30 of 30 and 20 of 20
eco_top_burst_record,zorilla_rsp,8d639f4+rtl.patch+early_enable,signed off,142.3,0.0,7.1,,0,7975.6,56584,,SIGNOFF PASS with --record at commit 7a5d306 (unknown TIDs on three inputs in every cycle) (zorilla_rsp_revb_eco) on layouts rebuilt from the committed flow; every recorded figure equal to eco_top_limit_record; mutants 30 of 30 and 20 of 20
grade_top_burst_record,zorilla_rsp,8d639f4+rtl.patch+early_enable,signed off,22.4,0.0,10.6,,0,7674.7,52802,,SIGNOFF PASS with --record at commit 7a5d306 (unknown TIDs on three inputs in every cycle) at 1.0 ns (zorilla_rsp_1ghz) on layouts rebuilt from the committed flow; every recorded figure equal to grade_top_limit_record; mutants 30 of 30 and 20 of 20
ci_burst,,bb27a42,ci passed,,,,,,,,,.ci/run on a fresh clone with an empty home: passed in 661 s
