source flow/$::env(LEVEL).tcl
source flow/grade_steps.tcl
if {[info exists ::env(GRADE_SETTINGS)]} { source $::env(GRADE_SETTINGS) }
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

# routed timing
read_extraction [file rootname $::env(OUT)]_routed.spef
report_figures routed

# limits of slew and load
# sign-off holds the scan enable tree to its limits too, which the repair passes over while the port is
# held by case analysis, so the case is lifted for the rest of the stage
unset_case_analysis [get_ports scan_en]
sta::with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
puts $limits
# hold is mended up to the placement stage's margin; a routed hold just above zero took no repair and
# left the second revision's top 10 ps thinner at sign-off than the base top, whose repair had run
if {![info exists port_hold_inputs] && [worst_slack -max] >= 0 && [worst_slack -min] >= $hold_margin && [string trim $limits] eq ""} {
    puts "eco: routed timing is met, nothing to mend"
    write_db $::env(OUT)
    # the extraction of the stage's result is the routed one, under the stage's own name
    file copy -force [file rootname $::env(OUT)]_routed.spef [file rootname $::env(OUT)].spef
    exit
}

# repair on the extracted wires
# a round's new cells and nets are timed on estimates until they are routed, so where eco_rounds allows, a
# round that leaves a miss on the extracted wires is followed by another
set block [ord::get_db_block]
set rounds [expr {[info exists eco_rounds] ? $eco_rounds : 1}]
for {set round 1} {$round <= $rounds} {incr round} {
    set before [placed_cells]
    remove_fillers
    global_route -start_incremental
    # delay cells that the port paths do not need are taken out and their nets routed and extracted again, so
    # that the repairs see the real wires of those nets
    if {$round == 1 && [trim_port_hold $eco_hold_margin]} {
        route_changed $before
        read_extraction [file rootname $::env(OUT)]_trimmed.spef
        report_figures trimmed
        set before [placed_cells]
        global_route -start_incremental
    }
    # 2% of each slew limit is kept in hand for the difference between this extraction and sign-off's
    repair_design -slew_margin 2
    repair_setup $eco_setup_margin
    repair_hold $eco_hold_margin
    # a delay cell from the hold repair can drive its wire beyond the slew limit, which the repair does not look at
    repair_design -slew_margin 2
    detailed_placement
    filler_placement $filler_cells
    global_connect
    route_changed $before
    write_db $::env(OUT)
    read_extraction [file rootname $::env(OUT)].spef
    report_figures [expr {$round == 1 ? "eco" : "eco round $round"}]
    if {[worst_slack -max] >= 0 && [worst_slack -min] >= 0} break
}
