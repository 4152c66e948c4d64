# every endpoint of one level at one corner with the start and slack of its worst path, for the grade's tables
# run alone in the layout tool with LEVEL, IN, SDC, CORNER (SS or FF), BLOCK_LIBS, OUT and, for a routed level, SPEF
source flow/$::env(LEVEL).tcl
source flow/checks.tcl
read_db $::env(IN)
source flow/libraries.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# a routed level is timed on its extraction with the clocks propagated, a placed one on estimates with ideal clocks
# the extraction is read again after the constraints, because their port loads are timed wrongly until it is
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

# worst path into each endpoint
set side [expr {$::env(CORNER) eq "FF" ? "min" : "max"}]
set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
set handle [open $::env(OUT) w]
puts $handle "slack_ps\tstart\tend\tstart_clock\tend_clock"
foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    puts $handle [join [list [format %.1f [get_property $path slack]] \
        [get_full_name $start] [get_full_name $end] \
        [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
        [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]] \t]
}
close $handle
puts "[llength $paths] endpoints at $::env(CORNER), worst [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]] ps"

# the worst path from each input and to each output on the core clock
if {[info exists ::env(PORT_OUT)]} {
    set handle [open $::env(PORT_OUT) w]
    puts $handle "port\tdirection\tslack_ps"
    foreach port [get_ports *] {
        set direction [get_property $port direction]
        set input [expr {$direction eq "input"}]
        set path [lindex [find_timing_paths -path_delay max [expr {$input ? "-from" : "-to"}] $port -group_path_count 1] 0]
        if {$path eq ""} continue
        set clock [get_property $path [expr {$input ? "startpoint_clock" : "endpoint_clock"}]]
        if {$clock eq "" || [get_name $clock] ne "clk"} continue
        puts $handle [join [list [get_full_name $port] $direction [format %.1f [get_property $path slack]]] \t]
    }
    close $handle
}

# the count loop of each tracker entry alone: from the entry's own state and the tracker's B1 registers to the
# registers that the loop writes, so that a request's allocation into the entry does not hide the loop
if {[info exists ::env(LOOP_OUT)]} {
    set written {count other_count done early_ready acked flags carries_data awaiting}
    set entry_pattern {u_tracker\.g_entry\[([0-9]+)\]\.u_entry\.([a-z_]+)(\[[0-9]+\])?\$}
    set b1 [get_cells -regexp {u_tracker\.[a-z_]+_q(\[[0-9]+\])?\$.*}]
    set entries {}
    foreach cell [get_cells -regexp {u_tracker\.g_entry\[[0-9]+\]\.u_entry\..*\$.*}] {
        if {![regexp $entry_pattern [get_full_name $cell] -> entry register]} continue
        dict lappend entries $entry $cell
    }
    if {![llength $b1] || ![dict size $entries]} { error "no tracker registers found" }
    set handle [open $::env(LOOP_OUT) w]
    puts $handle "slack_ps\tstart\tend\tstart_clock\tend_clock"
    set worst {}
    dict for {entry cells} $entries {
        set ends {}
        foreach cell $cells {
            regexp $entry_pattern [get_full_name $cell] -> number register
            if {$register in $written} { lappend ends {*}[get_pins -of_objects $cell -filter "name == D"] }
        }
        foreach path [find_timing_paths -path_delay max -from [concat $cells $b1] -to $ends \
                -group_path_count 1000 -endpoint_path_count 1] {
            set end [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            puts $handle [join [list [format %.1f $slack] [get_full_name [get_property $path startpoint]] $end clk clk] \t]
            regexp $entry_pattern $end -> number register
            if {![dict exists $worst $register] || $slack < [lindex [dict get $worst $register] 0]} {
                dict set worst $register [list $slack $path]
            }
        }
    }
    close $handle

    # the worst loop path into each kind of register, in full
    sta::redirect_file_begin $::env(LOOP_REPORT)
    foreach register $written {
        if {![dict exists $worst $register]} continue
        set path [lindex [dict get $worst $register] 1]
        puts "loop register $register"
        report_checks -path_delay max -from [get_property $path startpoint] -to [get_property $path endpoint] \
            -fields {fanout cap slew} -digits 1
    }
    sta::redirect_file_end
}
