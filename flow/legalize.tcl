source flow/$::env(LEVEL).tcl
source flow/grade_steps.tcl
if {[info exists ::env(GRADE_SETTINGS)]} { source $::env(GRADE_SETTINGS) }
source flow/checks.tcl
read_db $::env(IN)
source flow/libraries.tcl
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use
check_constrained

# ports and electrical repair
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
set port_cells [fix_port_cells]
repair_design

# legal placement
# the spares are held where legalization puts them, so that later placement passes keep their groups whole
detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} { $inst setPlacementStatus FIRM }
}
foreach inst $port_cells { $inst setPlacementStatus FIRM }
check_placement -verbose
check_macros
global_connect
check_supplies

write_db $::env(OUT)
