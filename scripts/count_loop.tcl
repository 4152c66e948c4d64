# slack of the bank's outstanding-count loop: the worst path into each count register of the tracker
source flow/$::env(LEVEL).tcl
source flow/checks.tcl
read_db $::env(IN)
source flow/libraries.tcl
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
if {[info exists ::env(SPEF)]} {
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# count, done and early-data registers of every entry
set loop_cells [get_cells -regexp {u_tracker\.g_entry\[[0-9]+\]\.u_entry\.(count|other_count|done|early_ready)(\[[0-9]+\])?\$.*}]
if {[llength $loop_cells] == 0} { error "no count registers found" }
set endpoints [get_pins -of_objects $loop_cells -filter "direction == input && name == D"]
puts "count loop registers: [llength $loop_cells], data pins: [llength $endpoints]"
set path [lindex [find_timing_paths -path_delay max -to $endpoints -group_path_count 1] 0]
if {$path eq ""} { error "no timed path into the count registers" }
puts [format "count loop slack: %.1f ps" [sta::time_sta_ui [$path slack]]]
report_checks -path_delay max -to $endpoints -group_path_count 1 -fields {fanout cap} -digits 1
