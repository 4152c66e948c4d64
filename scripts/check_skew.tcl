# clock arrival at the registers on both sides of each bank boundary, flat, at one corner
# each bank copy's port registers and the top's registers that face it must lie near their mean

set corner_name [dict get {SS slow FF fast} $::env(CORNER)]

# no tree, no figure
set missing {}
foreach {level file} [list $::env(TOP) $::env(TOP_CLOCKS) $::env(BANK) $::env(BANK_CLOCKS)] {
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        lassign $line port tree widest sinks unbuffered
        if {!$tree} { lappend missing "$level $port ($unbuffered of $sinks clock sinks without a buffer, widest net $widest pins)" }
    }
    close $handle
}
if {[llength $missing]} {
    puts "FAIL clock skew $corner_name: no clock tree at [join $missing {, }]"
    exit 1
}

source flow/libraries.tcl
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)
set banks {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $::env(BANK)} { lappend banks [get_property $cell full_name] }
}
if {[llength $banks] != 4} { error "found [llength $banks] copies of $::env(BANK), expected 4" }
read_spef $::env(TOP_SPEF)
foreach bank $banks { read_spef -path $bank $::env(BANK_SPEF) }
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# the specification's skew bound: 5% of the period, and never more than 30 ps
set period [get_property [get_clocks clk] period]
set bound [expr {min(0.05 * $period, 30.0)}]

# port registers of each side
set inner {}
set handle [open $::env(BANK_REGISTERS)]
while {[gets $handle line] >= 0} { lappend inner [lindex $line 1] }
close $handle
set outer {}
set handle [open $::env(TOP_REGISTERS)]
while {[gets $handle line] >= 0} { dict lappend outer [lindex $line 0] [lindex $line 1] }
close $handle

proc clock_arrival {name} {
    set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $name]/CLK]
    if {[llength $pin] != 1} { error "no clock pin on register $name" }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} { error "no clock arrival at $name" }
    return $arrival
}

set faults 0
set worst 0.0
foreach bank $banks {
    if {![dict exists $outer $bank]} { error "no top registers face $bank" }
    set arrivals {}
    foreach name [dict get $outer $bank] { lappend arrivals [clock_arrival $name] }
    foreach name $inner { lappend arrivals [clock_arrival $bank/$name] }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set spread 0.0
    foreach arrival $arrivals { set spread [expr {max($spread, abs($arrival - $mean))}] }
    set worst [expr {max($worst, $spread)}]
    if {$spread > $bound} { incr faults }
    puts [format "%s: %d registers, insertion delay %.1f ps mean, %.1f to %.1f ps, %.1f ps from the mean at most" \
        $bank [llength $arrivals] $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $spread]
}
set figure [format "%.1f ps from the mean at most, bound %.1f ps (%s parasitics)" $worst $bound $::env(PARASITICS)]
if {$faults} {
    puts "FAIL clock skew $corner_name: $figure"
} else {
    puts "PASS clock skew $corner_name: $figure"
}
