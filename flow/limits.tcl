source flow/$::env(LEVEL).tcl
source flow/checks.tcl
source $::env(LAYOUT_HOOKS)
source flow/figures.tcl
source flow/reroute.tcl
read_db $::env(IN)
source flow/corners.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_dont_use $dont_use
unset_dont_use $hold_cells
tool_settings

# limits on the routed wires of the repaired level, read in a session of their own
# within the repair's session its own estimates stood in for the rerouted nets, and a hold buffer that the
# second revision's bank had rerouted 46 um to its flop reached 0.38 ns of slew unseen
set spef [file rootname $::env(OUT)].spef
foreach corner {slow fast} { read_spef -corner $corner $spef }
unset_case_analysis [get_ports scan_en]
sta::with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
set block [ord::get_db_block]
set limit_nets {}
foreach line [split $limits "\n"] {
    if {![string match *VIOLATED* $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} continue
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq "" || [string match clkbuf* [$driver getName]]} continue
    dict set limit_nets [$net getName] $driver
}
if {![dict size $limit_nets]} {
    puts "limits: none over on the routed wires"
    exit
}
puts $limits

# each such net gets a buffer beside its driver, which then drives only that buffer
set before [placed_cells]
remove_fillers
global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]
dict for {name driver} $limit_nets {
    lassign [$driver getLocation] x y
    insert_buffer -net $name -buffer_cell $limit_buffer -buffer_name limit \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    puts "limits: $name buffered beside [$driver getName]"
}
detailed_placement
filler_placement $filler_cells
global_connect
route_changed $before
write_db $::env(OUT)
read_extraction $spef
report_figures limits
report_check_types -max_slew -max_capacitance -violators
