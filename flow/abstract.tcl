source flow/$::env(LEVEL).tcl
source flow/checks.tcl
read_db $::env(IN)
source flow/libraries.tcl
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# views for the top, one corner to a session
# the clock is still ideal here, so the top's figures that rest on these views are estimates
set name [dict get {SS slow TT typical FF fast} $corner]
if {$corner eq "SS"} { write_abstract_lef -bloat_occupied_layers [file rootname $::env(OUT)].lef }
write_timing_model -library_name $::env(LEVEL)_$name -cell_name $::env(LEVEL) [file rootname $::env(OUT)]_$name.lib
