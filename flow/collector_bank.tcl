# floorplan
set utilization 0.51
set core_margin 1.08
set pin_layer M4
set sram_halo 1.0
set sram_gap 2.7
# the write data of both SRAMs is one bus, which runs along their pin edge from one to the other
set sram_pin_strip 8.0

# power grid
set top_grid_layer M5

# routing
set min_routing_layer M2
set max_routing_layer M5
set min_clock_routing_layer M4
# share of each layer's tracks that global routing leaves to detailed routing; M4 carries the SRAM pins and
# most of the horizontal wiring, so less of it is kept back
set routing_adjustment {M2 0.2 M3 0.25 M4 0.15 M5 0.25}

# placement
set place_density 0.62
set port_buffer BUFx2_ASAP7_75t_R
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG* SDFL*}

# scan
# clock and scan_in bits of each chain
set scan_chains {clk {0 1 2 3 4 5 6 7}}
# synchronizer first stages, on which no chain may end
set synchronizer_first_stage {*.meta$*}
# edge of the scan pins, where every chain starts and ends
set scan_exit east

# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 25
set clock_max_slew 50

# timing repair
set setup_margin 20
set hold_margin 15
# delay cells for hold, which the scan chains need most, since every chain runs from QN straight to SI
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# routed timing repair
# hold is mended to 12 ps on the extracted wires: at 5 ps the second revision's top kept 7.6 ps in the
# flow and less at sign-off, where the base top, repaired from a negative routed hold, had 14 ps
set eco_setup_margin 5
set eco_hold_margin 12
# the buffer that takes a net over its limit on the routed wires off its driver
set limit_buffer BUFx4_ASAP7_75t_R

# fill
# each threshold has its own implant, so the gaps next to a cell take fillers of its threshold
set filler_cells {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend filler_cells ${cell}_ASAP7_75t_$vt }
}

# spare cells
# groups on an 18 um grid keep every row position within 26 um of a whole group; five AND-OR gates a
# group give each tracker entry a free one within that reach for a one-gate fix in every entry
set spare_prefix spare_
set spare_pitch 18
set spare_reach 26
set spare_groups 24
set spare_sample 1.0
set spare_group {SDFHx1_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 AO21x1_ASAP7_75t_L 5
    AO22x1_ASAP7_75t_L 1 INVx2_ASAP7_75t_L 2 BUFx8_ASAP7_75t_L 1 TIEHIx1_ASAP7_75t_R 1}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_pin L
set spare_ties 3
set spare_tie_fanout 13
