# threshold census, utilization and cell leakage of one database
# run alone in the layout tool with LEVEL, IN, STAGE, OUT (a table that gains one row) and, for the synthesized
# netlist's area, NETLIST; leakage is taken at the corner of CORNER (TT for the workload's power)
source flow/$::env(LEVEL).tcl
read_db $::env(IN)
source flow/libraries.tcl
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

# standard cells by threshold, with taps, fill and decap left out, as the SLVT check counts them
set cells 0
set area 0.0
set macro_area 0.0
set count {R 0 L 0 SL 0}
set leakage {R 0.0 L 0.0 SL 0.0}
set scene [sta::cmd_scene]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [expr {[$master getWidth] / $microns * [$master getHeight] / $microns}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} { error "no threshold in $name" }
    incr cells
    set area [expr {$area + $size}]
    dict incr count $vt
    set power [sta::instance_power [sta::find_instance [$inst getName]] $scene]
    dict set leakage $vt [expr {[dict get $leakage $vt] + [lindex $power 2]}]
}
set core [$block getCoreArea]
set free_area [expr {[$core dx] / $microns * [$core dy] / $microns - $macro_area}]

# the synthesized netlist's cells over the same area, as the specification's utilization counts them
set netlist_area ""
if {[info exists ::env(NETLIST)]} {
    set master_area {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            dict set master_area [$master getName] [expr {[$master getWidth] / $microns * [$master getHeight] / $microns}]
        }
    }
    set netlist_area 0.0
    set handle [open $::env(NETLIST)]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*(\S+_ASAP7_75t_\w+)\s} $line -> name]} {
            set netlist_area [expr {$netlist_area + [dict get $master_area $name]}]
        }
    }
    close $handle
}

set new [expr {![file exists $::env(OUT)]}]
set handle [open $::env(OUT) a]
if {$new} {
    puts $handle [join {stage cells rvt_pct lvt_pct slvt_pct cell_area_um2 utilization_pct netlist_utilization_pct \
        leakage_rvt_uw leakage_lvt_uw leakage_slvt_uw} \t]
}
set row [list $::env(STAGE) $cells]
foreach vt {R L SL} { lappend row [format %.1f [expr {100.0 * [dict get $count $vt] / $cells}]] }
lappend row [format %.1f $area] [format %.1f [expr {100 * $area / $free_area}]]
lappend row [expr {$netlist_area eq "" ? "-" : [format %.1f [expr {100 * $netlist_area / $free_area}]]}]
foreach vt {R L SL} { lappend row [format %.2f [expr {1e6 * [dict get $leakage $vt]}]] }
puts $handle [join $row \t]
close $handle
puts "census $::env(STAGE): [join $row { }]"
