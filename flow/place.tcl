source flow/$::env(LEVEL).tcl
source flow/checks.tcl
read_db $::env(IN)
source flow/libraries.tcl
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# routing layers and cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use

# global placement
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1
source flow/spares.tcl

write_db $::env(OUT)
