# starting utilization of the partition, from its base netlist, against the specification's target

source [file dirname [info script]]/utilization.tcl
set target [expr {$::env(UTILIZATION) / 100.0}]
set tolerance 0.005
set figure [format "%.1f%% on the base netlist (%.1f um2 over %.1f um2), target %.0f%% within %.1f points" \
    [expr {100 * $utilization_base}] $base_area $free_area [expr {100 * $target}] [expr {100 * $tolerance}]]
if {abs($utilization_base - $target) <= $tolerance} {
    puts "PASS utilization $::env(LEVEL): $figure"
} else {
    puts "FAIL utilization $::env(LEVEL): $figure"
}
