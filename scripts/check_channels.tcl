# channel between the two banks of each column of the top, by query of the placed banks

read_db $::env(IN)
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set limit $::env(CHANNEL)

set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(BANK)} continue
    dict lappend columns [[$inst getBBox] xMin] $inst
}
set banks [llength [concat {*}[dict values $columns]]]
if {$banks != 4 || [dict size $columns] != 2} {
    puts "FAIL channels: $banks banks in [dict size $columns] columns, expected 4 in 2"
    exit 1
}

set widest 0.0
set faults 0
dict for {x insts} $columns {
    if {[llength $insts] != 2} {
        puts "FAIL channels: [llength $insts] banks in the column at x [expr {$x / $microns}] um"
        exit 1
    }
    lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $insts] lower upper
    set gap [expr {([[$upper getBBox] yMin] - [[$lower getBBox] yMax]) / $microns}]
    puts [format "channel between %s and %s: %.3f um" [$upper getName] [$lower getName] $gap]
    if {$gap <= 0 || $gap > $limit} { incr faults }
    if {$gap > $widest} { set widest $gap }
}
if {$faults} {
    puts [format "FAIL channels: widest %.3f um, at most %.1f um" $widest $limit]
} else {
    puts [format "PASS channels: widest %.3f um, at most %.1f um" $widest $limit]
}
