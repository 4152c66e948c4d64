# holds a placed level and its flow settings to the floorplan and scan targets
# run in the layout tool: LEVEL, IN (placed database), NETLIST (base netlist), SETTINGS

set level $::env(LEVEL)
source $::env(SETTINGS)
read_db $::env(IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults 0
set checked 0

proc expect {condition text} {
    global faults checked
    incr checked
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr faults
    }
}

proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# targets of the specification
set targets {
    collector_bank {utilization 0.51 top_layer M5 chains {clk 8}}
    zorilla_rsp {aspect 1.5 channel 12.0 top_layer M7 chains {clk 7 hclk 1}}
}
set target [dict get $targets $level]
set slvt_limit 0.25

# routing layers
expect {$max_routing_layer eq [dict get $target top_layer]} "routing stops at [dict get $target top_layer] (settings: $max_routing_layer)"
expect {$top_grid_layer eq [dict get $target top_layer]} "supply pins on [dict get $target top_layer] (settings: $top_grid_layer)"
set top_level [[[ord::get_db_tech] findLayer [dict get $target top_layer]] getRoutingLevel]
set high_pins 0
set supply_layers {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] in {POWER GROUND}} { dict set supply_layers [$layer getName] 1 }
            if {[$layer getRoutingLevel] > $top_level} { incr high_pins }
        }
    }
}
expect {$high_pins == 0} "no pin above [dict get $target top_layer] ($high_pins found)"
expect {[dict keys $supply_layers] eq [list [dict get $target top_layer]]} "supply pins on [dict get $target top_layer] ([dict keys $supply_layers])"

# macros by kind
set srams {}
set banks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[string match fakeram* [$master getName]]} { lappend srams $inst } else { lappend banks $inst }
}

# threshold mix
source [file dirname [info script]]/slvt_share.tcl
expect {$slvt_share <= $slvt_limit} [format "SLVT share %.1f%%, at most %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]

# keep-outs
# each SRAM has a soft blockage along its pin edge, and no standard cell inside its halo
foreach inst $srams {
    set box [$inst getBBox]
    set pin_edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    set strips 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$blockage isSoft] && ([$area xMin] == $pin_edge || [$area xMax] == $pin_edge)
            && [$area yMin] == [$box yMin] && [$area yMax] == [$box yMax]} { incr strips }
    }
    expect {$strips == 1} "[$inst getName] keeps a free strip along its pin edge"
    set inside 0
    set halo [expr {int($sram_halo * $dbu)}]
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock]} continue
        set cell [$other getBBox]
        if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo
            && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} { incr inside }
    }
    expect {$inside == 0} "no cell within $sram_halo um of [$inst getName] ($inside found)"
}

# pin sides
proc edge_of {bterm} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set box [$bterm getBBox]
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    return inside
}

if {$level eq "collector_bank"} {
    # square outline from 51% of the core less the SRAMs, on the base netlist
    source [file dirname [info script]]/utilization.tcl
    expect {abs($utilization_base - [dict get $target utilization]) <= 0.005} [format "base utilization %.1f%%, target 51%%" [expr {100 * $utilization_base}]]
    expect {$utilization == [dict get $target utilization]} "settings utilization $utilization"
    expect {abs([$die dx] - [$die dy]) <= int(0.3 * $dbu)} [format "square outline %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]

    # SRAMs stacked on the west edge, mirrored so that their pins face east
    expect {[llength $srams] == 2} "two SRAMs"
    foreach inst $srams {
        expect {[$inst getOrient] eq "MY"} "[$inst getName] mirrored with pins east ([$inst getOrient])"
        expect {[[$inst getBBox] xMin] == [$core xMin]} "[$inst getName] against the west edge of the core"
    }

    # every pin on the east edge, the clock at its middle
    set off 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[edge_of $bterm] ne "east"} { incr off }
    }
    expect {$off == 0} "every signal pin on the east edge ($off elsewhere)"
    set clock [[$block findBTerm clk] getBBox]
    expect {abs(([$clock yMin] + [$clock yMax]) / 2 - [$die dy] / 2) <= $dbu} "clock pin at the middle of the east edge"
} else {
    # outline 1.5 times as wide as it is tall
    set ratio [expr {double([$die dx]) / [$die dy]}]
    expect {abs($ratio - [dict get $target aspect]) <= 0.01} [format "outline ratio %.3f" $ratio]
    expect {$aspect == [dict get $target aspect]} "settings aspect $aspect"
    expect {$bank_channel <= [dict get $target channel]} "settings channel $bank_channel um"

    # banks in two columns, the west ones R0 and the east ones mirrored, 12 um apart in each column
    expect {[llength $banks] == 4} "four banks"
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set columns {}
    foreach inst $banks {
        set box [$inst getBBox]
        set side [expr {[$box xMax] < $middle ? "west" : "east"}]
        set wanted [expr {$side eq "west" ? "R0" : "MY"}]
        expect {[$inst getOrient] eq $wanted} "[$inst getName] in the $side column is $wanted ([$inst getOrient])"
        dict lappend columns $side $box
    }
    dict for {side boxes} $columns {
        lassign [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes] lower upper
        set gap [um [expr {[$upper yMin] - [$lower yMax]}]]
        expect {$gap <= [dict get $target channel] && $gap > 0} [format "$side channel %.3f um" $gap]
        expect {[$upper xMin] == [$lower xMin]} "$side column aligned"
    }

    # flit buffer at the south end of the spine, pins toward its middle
    expect {[llength $srams] == 2} "two flit-buffer SRAMs"
    foreach inst $srams {
        set box [$inst getBBox]
        set wanted [expr {[$box xMax] < $middle ? "MY" : "R0"}]
        expect {[$inst getOrient] eq $wanted} "[$inst getName] faces the spine's middle ([$inst getOrient])"
        expect {[$box yMax] < [$die dy] / 2} "[$inst getName] in the south half"
    }

    # pins on the edges of their interfaces
    foreach {side patterns} [list north $north_ports south $south_ports west $west_ports east $east_ports] {
        set off 0
        set count 0
        foreach pattern $patterns {
            foreach bterm [$block getBTerms] {
                if {![string match $pattern [$bterm getName]]} continue
                incr count
                if {[edge_of $bterm] ne $side} { incr off }
            }
        }
        expect {$count > 0 && $off == 0} "$count pins of the $side interfaces on the $side edge ($off elsewhere)"
    }
}

# the flop whose scan input a net reaches, straight or through buffers that placement put on it
proc next_on_chain {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set found [next_on_chain [[[$iterm getInst] findITerm Y] getNet]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

# whether a net drives a port, straight or through buffers
proc reaches_port {net port} {
    if {$net eq "NULL"} { return 0 }
    foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            if {[reaches_port [[[$iterm getInst] findITerm Y] getNet] $port]} { return 1 }
        }
    }
    return 0
}

# scan chains
# each chain runs from its scan_in bit through SDFH flops, SI to QN, to its scan_out bit
set on_chain {}
set lengths {}
foreach {clock bits} $scan_chains {
    foreach bit $bits {
        set net [[$block findBTerm scan_in\[$bit\]] getNet]
        set length 0
        set last ""
        while {1} {
            set next [next_on_chain $net]
            if {$next eq ""} break
            if {[dict exists $on_chain [$next getName]]} break
            dict set on_chain [$next getName] $bit
            incr length
            set last $next
            set net [[$next findITerm QN] getNet]
        }
        set ends [reaches_port $net scan_out\[$bit\]]
        expect {$length > 0 && $ends} "chain $bit on $clock: $length flops, ends on scan_out\[$bit\]"
        if {$last ne ""} {
            expect {![string match $synchronizer_first_stage [$last getName]]} "chain $bit does not end on a synchronizer's first stage"
        }
        dict lappend lengths $clock $length
    }
}
set flops 0
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]]} continue
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
}
expect {[dict size $on_chain] == $flops} "every scan flop on a chain ([dict size $on_chain] of $flops)"
foreach {clock count} [dict get $target chains] {
    set found [expr {[dict exists $lengths $clock] ? [llength [dict get $lengths $clock]] : 0}]
    expect {$found == $count} "$count chains on $clock ($found)"
    if {$found} {
        set spread [expr {[tcl::mathfunc::max {*}[dict get $lengths $clock]] - [tcl::mathfunc::min {*}[dict get $lengths $clock]]}]
        expect {$spread <= 1} "chains on $clock balanced within one flop ($spread)"
    }
}

puts "$checked checks, $faults failed"
if {$faults} { error "floorplan check failed" }
