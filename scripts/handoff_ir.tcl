# static drop on each supply net of a routed level at the typical corner, in functional mode
# cell power takes the timer's default activity, not a workload, so the figures are estimates

source flow/checks.tcl
read_db $::env(IN)
source flow/libraries.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set block [ord::get_db_block]

# macro power
# each SRAM is taken at its budget, and each partition copy at the total of its own level's run
set sram_watts [expr {$::env(SRAM_MW) / 1000.0}]
set partition_watts [expr {$::env(PARTITION_MW) eq "" ? 0.0 : $::env(PARTITION_MW) / 1000.0}]
set srams 0
set partitions 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[string match fakeram* [$master getName]]} {
        set_pdnsim_inst_power -inst [$inst getName] -power $sram_watts
        incr srams
    } else {
        if {$partition_watts <= 0} { error "no power given for partition [$inst getName]" }
        set_pdnsim_inst_power -inst [$inst getName] -power $partition_watts
        incr partitions
    }
}

# the level's total, with the macros' library power replaced by the figures above
sta::with_output_to_variable power {report_power -format json}
regexp {"Macro":\s*\{[^\}]*"total":\s*([-0-9.e+]+)} $power -> macro_watts
regexp {"Total":\s*\{[^\}]*"total":\s*([-0-9.e+]+)} $power -> total_watts
set cell_watts [expr {$total_watts - $macro_watts}]
set level_watts [expr {$cell_watts + $srams * $sram_watts + $partitions * $partition_watts}]
set handle [open $::env(POWER) w]
puts $handle [format "%.3f" [expr {$level_watts * 1000}]]
close $handle
set basis [format "cells %.2f mW at default activity, %d SRAMs at %.1f mW, %d partitions at %.2f mW, total %.2f mW" \
    [expr {$cell_watts * 1000}] $srams $::env(SRAM_MW) $partitions [expr {$partition_watts * 1000}] [expr {$level_watts * 1000}]]
puts "$::env(LEVEL) power: $basis"

# each rail fed along its top-layer straps, which are the level's supply pins
foreach net {VDD VSS} {
    sta::redirect_file_begin [file join $::env(OUT) ir_$net.rpt]
    puts "$::env(LEVEL), net $net, typical corner, functional mode, parasitics from [file tail $::env(SPEF)]"
    puts $basis
    analyze_power_grid -net $net -source_type STRAPS
    sta::redirect_file_end
}
