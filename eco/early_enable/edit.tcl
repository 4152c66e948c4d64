# netlist edits from spare cells, shared by both levels
# every net whose pins change is kept, so that only those nets are routed again

set block [ord::get_db_block]
set db [ord::get_db]
set touched {}
set used {}

proc touch {net} {
    if {$net ne "NULL" && $net ne ""} { dict set ::touched [$net getName] $net }
}

# a register by its RTL name, which synthesis follows with $ and the kind of flop
proc find_register {name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "[llength $found] registers are named $name" }
    return [lindex $found 0]
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
    return $net
}

# the driver of a net, as instance and pin
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list [$iterm getInst] [[$iterm getMTerm] getName]] }
    }
    error "[$net getName] has no driving cell"
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "net $name exists" }
    touch $net
    return $net
}

# a spare is free while it belongs to a group, is not taken and has every input on a tie
proc free_spare {inst} {
    if {![regexp "^${::spare_prefix}\[0-9\]+_" [$inst getName]]} { return 0 }
    if {[dict exists $::used [$inst getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} { return 0 }
        lassign [driver $net] tie
        if {[[$tie getMaster] getName] ne $::spare_tie} { return 0 }
    }
    return 1
}

# the nearest free spare of a cell to a point; its inputs stay on their ties until connected
proc take_spare {master x y} {
    set best ""
    set best_distance 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {![free_spare $inst]} continue
        lassign [center $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} { set best $inst; set best_distance $distance }
    }
    if {$best eq ""} { error "no free $master left" }
    dict set ::used [$best getName] [list $master $best_distance]
    $best setDoNotTouch 0
    puts [format "eco: %s for %s, %.1f um away" [$best getName] $master [expr {double($best_distance) / [$::block getDbUnitsPerMicron]}]]
    return $best
}

# a gate from spares in front of a pin: the pin's old net feeds the gate's first input
proc gate_in_front {inst pin master first others name} {
    lassign [center $inst] x y
    set gate [take_spare $master $x $y]
    set old [pin_net $inst $pin]
    set out [new_net $name]
    connect $gate $first $old
    foreach {input net} $others { connect $gate $input $net }
    connect $gate [output_pin $gate] $out
    connect $inst $pin $out
    return $gate
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getMTerm] getName] }
    }
    error "[$inst getName] has no output"
}

# the leaf clock net of a register, to which a spare register beside it is hung
proc clock_of {inst} { pin_net $inst CLK }

# route only the touched nets; the tie nets that lost inputs are among them
proc route_touched {} {
    foreach {name net} $::touched {
        $net setDoNotTouch 0
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: [dict size $::touched] nets to route again, [dict size $::used] spares taken"
}
