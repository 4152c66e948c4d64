source flow/$::env(LEVEL).tcl
source flow/checks.tcl
read_db $::env(IN)
source flow/libraries.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# timing as the top will see it
# a routed bank is timed on its extracted wires behind its built tree, a placed one with an ideal clock,
# so the top's figures that rest on the placed views are estimates
if {$::env(VIEWS) eq "routed"} {
    set ::clock_tree_built 1
    read_constraints $::env(VIEWS_SDC)
    set_propagated_clock [all_clocks]
    # the timer sees an extraction only once it is read back from a SPEF file; without that the views
    # were timed with no wires at all, and their clock tree paths were some 45 ps short
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef [file rootname $::env(OUT)]_views_$corner.spef
    write_spef $spef
    read_spef $spef
    file delete $spef
} else {
    read_constraints $::env(VIEWS_SDC)
    estimate_parasitics -placement
}

# views for the top, one corner to a session
set name [dict get {SS slow TT typical FF fast} $corner]
if {$corner eq "SS"} { write_abstract_lef -bloat_occupied_layers [file rootname $::env(OUT)].lef }
write_timing_model -library_name $::env(LEVEL)_$name -cell_name $::env(LEVEL) [file rootname $::env(OUT)]_$name.lib
