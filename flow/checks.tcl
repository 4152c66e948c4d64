# checks that stop the flow

# every macro inside the core, on the manufacturing grid, clear of the others, and fixed
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    set faults {}
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid" }
        foreach other $macros {
            if {$other eq $inst || [$other getName] < $name} continue
            set them [$other getBBox]
            if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} { error "illegal macro placement: [join $faults {; }]" }
    return [llength $macros]
}

# every supply pin of every instance on a supply net
proc check_supplies {} {
    set faults 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr faults
                if {$faults <= 20} { puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]" }
            }
        }
    }
    if {$faults} { error "$faults supply pins are not on a supply net" }
}

# every timing endpoint constrained
proc check_constrained {} {
    sta::with_output_to_variable text {check_setup -unconstrained_endpoints}
    puts $text
    if {[string trim $text] ne ""} { error "unconstrained endpoints" }
}

# constraints read in full, with no name that matches nothing
proc read_constraints {file} {
    sta::with_output_to_variable text [list read_sdc $file]
    puts -nonewline $text
    set faults [regexp -all -line {not found|does nothing|matches nothing} $text]
    if {$faults} { error "$faults constraints in $file match nothing" }
}

# places in a global route's congestion report that are short of real tracks, not only of those that the
# layer adjustment leaves; the report names no layer, so each place is taken back through the largest adjustment
proc overflow_count {report adjustments} {
    if {![file exists $report]} { return 0 }
    set largest [tcl::mathfunc::max {*}[dict values $adjustments]]
    set file [open $report]
    set text [read $file]
    close $file
    set over 0
    set short 0
    foreach {all capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text] {
        incr over
        if {$usage > $capacity / (1.0 - $largest)} { incr short }
    }
    puts "global route: $over places over the adjusted capacity, $short short of real tracks"
    return $short
}

# markers in the router's violation report
proc marker_count {report} {
    if {![file exists $report]} { return 0 }
    set file [open $report]
    set text [read $file]
    close $file
    return [regexp -all -line {^\s*violation type} $text]
}
