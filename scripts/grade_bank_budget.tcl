# time that the top takes on each side of the bank's ports, from its registers' mean clock arrival, as the bank's
# port budgets count it: at the slow corner the latest arrival at a bank input and the earliest time at which a bank
# output must be valid, and at the fast corner the earliest arrival and the longest time that an output must hold
# run alone in the layout tool with LEVEL (the top), IN, SDC, CORNER, BLOCK_LIBS (the bank's view), OUT and, for a
# routed top, SPEF; a placed top is timed on estimates with ideal clocks
source flow/$::env(LEVEL).tcl
source flow/checks.tcl
read_db $::env(IN)
source flow/libraries.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set routed [info exists ::env(SPEF)]
if {$routed} {
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
}
read_constraints $::env(SDC)
if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

set mean [mean_clock_arrival clk]
set period [get_property [get_clocks clk] period]
set late [expr {$::env(CORNER) ne "FF"}]
set side [expr {$late ? "max" : "min"}]
set uncertainty [expr {$late ? 38.0 : 10.0}]

set banks [get_cells -filter "ref_name == collector_bank" *]
if {[llength $banks] != 4} { error "found [llength $banks] bank copies, expected 4" }

# per port name without its index: the worst figure over every bit and copy
set need {}
foreach bank $banks {
    foreach pin [get_pins -of_objects $bank] {
        set port [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]
        if {$port in {clk scan_en}} continue
        set direction [get_property $pin direction]
        if {$direction eq "input"} {
            set path [lindex [find_timing_paths -path_delay $side -to $pin -group_path_count 1] 0]
            if {$path eq ""} continue
            set figure [expr {[get_property [lindex [get_property $path points] end] arrival] - $mean}]
        } else {
            set path [lindex [find_timing_paths -path_delay $side -from $pin -group_path_count 1] 0]
            if {$path eq ""} continue
            set required [get_property [lindex [get_property $path points] 0] required]
            set figure [expr {$late ? $period + $mean - $uncertainty - $required : $mean + $uncertainty - $required}]
        }
        # the latest figure binds at the slow corner and the earliest at the fast one
        set key [list $direction $port]
        if {![dict exists $need $key] || ($late ? $figure > [dict get $need $key] : $figure < [dict get $need $key])} {
            dict set need $key $figure
        }
    }
}

set handle [open $::env(OUT) w]
puts $handle "direction\tport\ttop_ps"
dict for {key figure} $need { puts $handle [join [list {*}$key [format %.1f $figure]] \t] }
close $handle
puts [format "mean clock arrival %.1f ps, %d port names" $mean [dict size $need]]
