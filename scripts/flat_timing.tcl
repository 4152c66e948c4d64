# setup and hold of the whole design in one mode at one corner, with each bank copy as its own netlist

set mode $::env(MODE)
set corner_name [dict get {SS slow FF fast} $::env(CORNER)]
source flow/libraries.tcl
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)

# parasitics, the bank's file once for each copy
set banks {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $::env(BANK)} { lappend banks [get_property $cell full_name] }
}
if {[llength $banks] != 4} { error "found [llength $banks] copies of $::env(BANK), expected 4" }
read_spef $::env(TOP_SPEF)
foreach bank $banks { read_spef -path $bank $::env(BANK_SPEF) }

# clocks propagate only once both levels have a tree, and are ideal until then
set trees 1
foreach file [list $::env(TOP_CLOCKS) $::env(BANK_CLOCKS)] {
    set handle [open $file]
    while {[gets $handle line] >= 0} { if {![lindex $line 1]} { set trees 0 } }
    close $handle
}

# behind a tree the port delays count from the registers' mean clock arrival, as in sign-off
set ::clock_tree_built $trees
if {$trees} { set_propagated_clock [all_clocks] }
read_sdc $::env(SDC)
if {$trees} { set_propagated_clock [all_clocks] }
set clocks [expr {$trees ? "propagated clocks" : "ideal clocks, no clock tree"}]

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

sta::redirect_file_begin $::env(REPORT)
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
sta::redirect_file_end

set figures [format "setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $setup_wns $setup_tns $hold_wns $hold_tns]
set basis "$::env(PARASITICS) parasitics, $clocks, [llength $banks] bank copies"
if {$setup_wns < 0 || $hold_wns < 0} {
    puts "FAIL flat timing $mode $corner_name: $figures ($basis)"
} else {
    puts "PASS flat timing $mode $corner_name: $figures ($basis)"
}
