# cells as they stand before a repair, and every net on a new, resized or moved cell routed again
proc placed_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $cells
}

proc route_changed {before} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: [dict size $nets] nets to route again"
    global_route -end_incremental
    set violations [file rootname $::env(OUT)]_drc.rpt
    detailed_route -output_drc $violations -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer -verbose 1
    check_placement -verbose
    check_supplies
    set markers [marker_count $violations]
    puts "detailed route violations: $markers"
    if {$markers} { error "the ECO's route leaves $markers violations, see $violations" }
}
