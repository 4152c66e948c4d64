source flow/$::env(LEVEL).tcl
source flow/checks.tcl
source flow/figures.tcl
read_db $::env(IN)
source flow/corners.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer

# fill the rows before routing, so that the router sees the filler and decap cells
filler_placement $filler_cells
global_connect
check_placement -verbose

# route
set violations [file rootname $::env(OUT)]_drc.rpt
detailed_route -output_drc $violations -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
write_db $::env(OUT)

# routed timing
read_extraction [file rootname $::env(OUT)].spef
report_figures route
set markers [marker_count $violations]
puts "detailed route violations: $markers"
if {$markers} { error "detailed route leaves $markers violations, see $violations" }
