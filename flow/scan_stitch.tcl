source flow/$::env(LEVEL).tcl
source flow/checks.tcl
read_db $::env(IN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm ""
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} { set iterm $input; break }
        }
        if {$iterm eq ""} { return "" }
    }
}

# a net on a port, made when the port has none
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# scan flops by clock
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match ${spare_prefix}* [$inst getName]]} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock eq ""} { error "[$inst getName] has no clock from a port" }
    dict lappend flops $clock $inst
}

# chains by location
# each clock's flops are cut into bands of equal count across the edge that holds the scan pins; in each
# band the chain runs away from that edge through one half of the band and back through the other,
# so that both of its ends lie by the pins
set along [dict get {east 0 north 1} $scan_exit]
set across [expr {1 - $along}]
foreach {clock bits} $scan_chains {
    if {![dict exists $flops $clock]} { error "no scan flops on $clock" }
    set members {}
    foreach inst [dict get $flops $clock] { lappend members [list {*}[$inst getLocation] $inst] }
    set members [lsort -integer -index $across $members]
    set count [llength $members]
    set chains [llength $bits]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set band [lrange $members [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
        set half [expr {[llength $band] / 2}]
        set outbound [lsort -integer -decreasing -index $along [lrange $band 0 [expr {$half - 1}]]]
        set inbound [lsort -integer -index $along [lrange $band $half end]]
        set order [concat $outbound $inbound]

        # a chain may not end on a synchronizer's first stage, so such a flop trades places with the one before
        set last [lindex $order end 2]
        if {[string match $synchronizer_first_stage [$last getName]] && [llength $order] > 1} {
            set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
        }
        set bit [lindex $bits $chain]
        set previous [port_net scan_in\[$bit\]]
        foreach entry $order {
            set inst [lindex $entry 2]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$inst getName]_scan]
                [$inst findITerm QN] connect $previous
            }
        }

        # the chain output replaces the tie that held the port low
        [$block findBTerm scan_out\[$bit\]] connect $previous
        puts "scan chain $bit on $clock: [llength $order] flops"
    }
}

# ties and buffers left without loads
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(TIELO|TIEHI|BUF)} [[$inst getMaster] getName]]} continue
        if {[string match ${spare_prefix}* [$inst getName]]} continue
        set loads 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
        if {$loads} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { odb::dbNet_destroy [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
}

write_db $::env(OUT)
