# record of what a second revision must keep from a routed level, one Tcl list a line, in database units

source scripts/pin_edges.tcl
read_db $::env(IN)
set block [ord::get_db_block]
set out [open $::env(OUT) w]
puts $out [list database $::env(IN)]
puts $out [list units [$block getDbUnitsPerMicron]]

# outlines
foreach {kind box} [list die [$block getDieArea] core [$block getCoreArea]] {
    puts $out [list $kind $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# pins, with every shape of every pin, and their order along each edge
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    puts $out [list pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
}
dict for {edge bterms} [pins_by_edge $block] {
    puts $out [list edge $edge {*}[lmap bterm $bterms {$bterm getName}]]
}

# partitions and SRAMs
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set place [list {*}[$inst getLocation] [$inst getOrient]]
    if {[string match fakeram* [$master getName]]} {
        puts $out [list sram [$inst getName] [$master getName] {*}$place]
    } else {
        puts $out [list partition [$inst getName] [$master getName] [$master getWidth] [$master getHeight] {*}$place]
    }
}
close $out
puts "record of [$block getName] in $::env(OUT)"
