# floorplan
set aspect 1.5
set die_margin 5.0
set core_margin 1.08
set bank_channel 12.0
set sram_bank_gap 15.0
set sram_halo 1.0
set sram_pin_strip 4.0
set bank_halo 1.0

# pins
set north_ports {dir_* upd_* hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hrdata* hresp
    clk rst_n hclk hresetn scan_en test_mode scan_in* scan_out*}
set south_ports {rsp0_* rsp1_* cmp_*}
set west_ports {pass_in*}
set east_ports {pass_out*}
set edge_layer M6
set spine_layer M5
set pass_band 80.0

# power grid
set top_grid_layer M7

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4
set routing_adjustment {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# placement
set place_density 0.60
set port_buffer BUFx2_ASAP7_75t_R
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG* SDFL*}

# scan
# clock and scan_in bits of each chain
set scan_chains {clk {32 33 34 35 36 37 38} hclk {39}}
# synchronizer first stages, on which no chain may end
set synchronizer_first_stage {*.meta$*}
# edge of the scan pins, where every chain starts and ends
set scan_exit north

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
# groups on a 34 um grid over the spine, with more in the channels and edges, keep every row position within 45 um of a whole group
set spare_prefix spare_
set spare_pitch 34
set spare_reach 45
set spare_groups 54
set spare_sample 2.0
set spare_group {SDFHx1_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 AO21x1_ASAP7_75t_L 3
    AO22x1_ASAP7_75t_L 1 INVx2_ASAP7_75t_L 2 BUFx8_ASAP7_75t_L 1 TIEHIx1_ASAP7_75t_R 1}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_pin L
set spare_ties 3
set spare_tie_fanout 13
