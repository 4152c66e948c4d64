source flow/$::env(LEVEL).tcl
source flow/grade_steps.tcl
if {[info exists ::env(GRADE_SETTINGS)]} { source $::env(GRADE_SETTINGS) }
source flow/checks.tcl
source $::env(LAYOUT_HOOKS)
source flow/figures.tcl
read_db $::env(IN)
source flow/corners.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
unset_dont_use $hold_cells
tool_settings

# routing resources
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustment { set_global_routing_layer_adjustment $layer $adjustment }

# route, then repair on the routed wires
set congestion [file rootname $::env(OUT)]_congestion.rpt
global_route -congestion_report_file $congestion -congestion_iterations 100 -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
repair_design
repair_setup $setup_margin
repair_hold $hold_margin
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $congestion -allow_congestion
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -global_routing
report_figures global_route
report_check_types -max_slew -max_capacitance -max_fanout

write_db $::env(OUT)

# places short of real tracks: the nets routed again with no reserve, after the first route's
# congestion markers are cleared so that the report holds this route's alone
proc real_overflow_count {adjustments report} {
    foreach {layer adjustment} $adjustments { set_global_routing_layer_adjustment $layer 0 }
    set block [ord::get_db_block]
    set category [$block findMarkerCategory "Global route"]
    if {$category ne "NULL" && $category ne ""} { odb::dbMarkerCategory_destroy $category }
    file delete -force $report
    global_route -congestion_report_file $report -congestion_iterations 100 -allow_congestion
    return [overflow_count $report [dict map {layer adjustment} $adjustments { expr 0.0 }]]
}

# overflow stops the flow here, after the database is saved for a look at the congestion
# The reserve is a fraction of each edge's tracks rounded to whole tracks, so the report's capacity
# gives the real track count only to within a track or so: an edge with a reserved capacity of 1 may
# have one track or two. Where the report shows places that may be short of real tracks, the nets are
# routed again on this copy with no reserve, and any overflow there is short of real tracks.
set overflow [overflow_count $congestion $routing_adjustment]
if {$overflow} {
    set real_congestion [file rootname $::env(OUT)]_real_congestion.rpt
    set short [real_overflow_count $routing_adjustment $real_congestion]
    if {$short} { error "global route overflows the real tracks in $short places, see $real_congestion" }
    puts "global route: the $overflow places that may be short route within the real tracks with no reserve"
}
