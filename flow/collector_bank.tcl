# floorplan
set utilization 0.51
set core_margin 1.08
set pin_layer M4
set sram_halo 1.0
set sram_gap 2.7
set sram_pin_strip 4.0

# power grid
set top_grid_layer M5

# routing
set min_routing_layer M2
set max_routing_layer M5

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
