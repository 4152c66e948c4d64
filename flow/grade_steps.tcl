# steps that a speed grade's settings turn on; each does nothing without them

# setup repair
# with threshold_swaps_first: LVT swaps, then SLVT swaps where LVT leaves a path short, then sizing and
# buffering without SLVT
proc repair_setup {margin} {
    if {![info exists ::threshold_swaps_first]} {
        repair_timing -setup -setup_margin $margin
        return
    }
    repair_timing -setup -setup_margin $margin -sequence vt_swap
    unset_dont_use $::slvt_cells
    repair_timing -setup -setup_margin $margin -sequence vt_swap
    set_dont_use $::slvt_cells
    repair_timing -setup -setup_margin $margin
}

# hold repair
# with hold_missed_only, ends that meet the margin get no delay beyond it
proc repair_hold {margin} {
    if {[info exists ::hold_missed_only]} {
        repair_timing -hold -hold_margin $margin -hold_missed_only
    } else {
        repair_timing -hold -hold_margin $margin
    }
}

# port cells
# buffer_ports leaves one cell on each port's net; it becomes port_cell, beside the pin, and neither the
# cell nor the net between it and the pin is touched again
proc fix_port_cells {} {
    if {![info exists ::port_cell]} { return {} }
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::port_cell]
    set core [$block getCoreArea]
    set fixed {}
    foreach port [get_ports $::port_cell_ports] {
        set bterm [$block findBTerm [get_full_name $port]]
        set net [$bterm getNet]
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} { error "port [$bterm getName] has [llength $iterms] cells on its net, not one port cell" }
        set cell [[lindex $iterms 0] getInst]
        $cell swapMaster $master
        set pin [$bterm getBBox]
        set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        $cell setDoNotTouch 1
        $net setDoNotTouch 1
        lappend fixed $cell
    }
    puts "port cells: [llength $fixed] $::port_cell beside their pins"
    return $fixed
}

# hold delay on port paths
# walks from each input through its logic to its first registers, and mends every delay cell on the way whose
# hold slack at the fast corner has room above the margin, the largest delay first: a cell is taken out where
# the slack behind it stays at the margin without its delay, or else swapped for the smallest delay cell that
# keeps it there. A guard of 3 ps covers the wire of a net that is joined up again. The net that stays
# after a cell is taken out loses its wire, so that the router joins it again. Returns the count changed
proc trim_port_hold {margin} {
    if {![info exists ::port_hold_inputs]} { return 0 }
    set block [ord::get_db_block]
    set guard 3.0
    set found {}
    set seen {}
    set nets {}
    foreach port [get_ports $::port_hold_inputs -filter "direction == input"] {
        lappend nets [[$block findBTerm [get_full_name $port]] getNet]
    }
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
            if {[$inst isDoNotTouch] || ![matches_any [$master getName] $::hold_cells]} continue
            dict set found $name [cell_hold_delay $name]
        }
    }

    # the delay cells from the smallest delay up
    set sizes [lsort -command {apply {{a b} {expr {[master_area $a] < [master_area $b] ? -1 : 1}}}} $::hold_cells]
    set removed 0
    set swapped 0
    foreach {name delay} [lsort -stride 2 -index 1 -real -decreasing $found] {
        set delay [cell_hold_delay $name]
        set room [expr {[get_property [get_pins $name/Y] slack_min] - $margin - $guard}]
        if {$room <= 0} continue
        set inst [$block findInst $name]
        set input_net [[$inst findITerm A] getNet]
        # a delay cell that the hold repair made of a port cell stays, so that no port meets logic unbuffered
        if {$room >= $delay && ![llength [$input_net getBTerms]]} {
            remove_buffers [get_cells $name]
            set wire [$input_net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            incr removed
            continue
        }
        set current [[$inst getMaster] getName]
        foreach smaller $sizes {
            if {$smaller eq $current} break
            replace_cell [get_cells $name] [lindex [get_lib_cells */$smaller] 0]
            if {[get_property [get_pins $name/Y] slack_min] >= $margin + $guard} {
                incr swapped
                break
            }
            replace_cell [get_cells $name] [lindex [get_lib_cells */$current] 0]
        }
    }
    puts "port hold: [dict size $found] delay cells on port paths, $removed taken out, $swapped swapped for smaller ones"
    return [expr {$removed + $swapped}]
}

proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    expr {[$master getWidth] * [$master getHeight]}
}

proc cell_hold_delay {name} {
    expr {[get_property [get_pins $name/Y] arrival_min] - [get_property [get_pins $name/A] arrival_min]}
}

proc matches_any {name patterns} {
    foreach pattern $patterns { if {[string match $pattern $name]} { return 1 } }
    return 0
}
