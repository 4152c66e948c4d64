# standard-cell area over the core less the macros, for the base netlist and for the placed cells
# run alone in the layout tool with IN (a placed database) and NETLIST (the base netlist), or sourced

if {[catch {ord::get_db_block} block] || $block eq "NULL"} { read_db $::env(IN) }
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

set master_area {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        dict set master_area [$master getName] [expr {[$master getWidth] / $microns * [$master getHeight] / $microns}]
    }
}

set core [$block getCoreArea]
set free_area [expr {[$core dx] / $microns * [$core dy] / $microns}]
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [dict get $master_area [$master getName]]
    if {[$master isBlock]} {
        set free_area [expr {$free_area - $area}]
    } elseif {![string match TAPCELL* [$master getName]]} {
        set placed_area [expr {$placed_area + $area}]
    }
}

# the base netlist is read as text, so that its cells count before scan, buffers and repair
set base_area 0.0
set netlist [open $::env(NETLIST)]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(\S+_ASAP7_75t_\w+)\s} $line -> name]} { set base_area [expr {$base_area + [dict get $master_area $name]}] }
}
close $netlist

set utilization_base [expr {$base_area / $free_area}]
set utilization_placed [expr {$placed_area / $free_area}]
puts [format "utilization: base netlist %.1f%% (%.1f um2), placed %.1f%% (%.1f um2), over %.1f um2" \
    [expr {100 * $utilization_base}] $base_area [expr {100 * $utilization_placed}] $placed_area $free_area]
