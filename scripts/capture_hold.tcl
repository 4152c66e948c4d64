# hold between hclk and clk registers in capture mode, on the whole design at one corner
# PULSES=together drops the constraints' hold exceptions between the domains, as if the tester pulsed
# both clocks in one capture cycle; PULSES=separate pulses each domain in a capture cycle of its own,
# modelled as both clocks at twice the test period with hclk a test period after clk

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

# the capture constraints, changed for the pulse sequence under study
set handle [open $::env(SDC)]
set text [read $handle]
close $handle
set exceptions {^set_false_path -hold -from \[all_registers -clock (clk|hclk)\] -to \[all_registers -clock (clk|hclk)\]\n}
set dropped [regsub -all -line $exceptions $text "" text]
if {$dropped != 2} { error "expected 2 hold exceptions between the domains in $::env(SDC), found $dropped" }
if {$::env(PULSES) eq "separate"} {
    set clocks 0
    incr clocks [regsub -line {^create_clock -name clk -period 10000 } $text {create_clock -name clk -period 20000 -waveform {0 5000} } text]
    incr clocks [regsub -line {^create_clock -name hclk -period 10000 } $text {create_clock -name hclk -period 20000 -waveform {10000 15000} } text]
    if {$clocks != 2} { error "expected the two capture clocks at 10000 ps in $::env(SDC)" }
} elseif {$::env(PULSES) ne "together"} {
    error "PULSES must be together or separate"
}
set changed $::env(OUT_SDC)
set handle [open $changed w]
puts -nonewline $handle $text
close $handle

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $changed
set_propagated_clock [all_clocks]

# worst hold each way, with the worst paths
sta::redirect_file_begin $::env(REPORT)
foreach {from to} {hclk clk clk hclk} {
    puts "hold from $from registers to $to registers, capture mode, $corner_name corner, pulses $::env(PULSES)"
    report_checks -path_delay min -from [all_registers -clock $from] -to [all_registers -clock $to] \
        -group_path_count 3 -endpoint_path_count 1 -digits 1
}
sta::redirect_file_end

foreach {from to} {hclk clk clk hclk} {
    set worst ""
    set failing [llength [find_timing_paths -path_delay min -from [all_registers -clock $from] -to [all_registers -clock $to] \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    foreach path [find_timing_paths -path_delay min -from [all_registers -clock $from] -to [all_registers -clock $to] -group_path_count 1] {
        set slack [get_property $path slack]
        set endpoint [get_full_name [get_property $path endpoint]]
        if {$worst eq "" || $slack < $worst} { set worst $slack; set worst_endpoint $endpoint }
    }
    if {$worst eq ""} { error "no timed hold path from $from to $to registers" }
    puts [format "hold %s to %s, %s corner, pulses %s: worst %.1f ps at %s, %d endpoints below 0" \
        $from $to $corner_name $::env(PULSES) $worst $worst_endpoint $failing]
}
