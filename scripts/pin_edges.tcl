# signal pins of a block by the die edge that each touches, in order along that edge
# north and south run from west to east, west and east from south to north. Supply pins are left
# out because their straps cross the die from edge to edge
proc pins_by_edge {block} {
    set die [$block getDieArea]
    set edges [dict create north {} south {} west {} east {} inside {}]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![llength [$bterm getBPins]]} {
            dict lappend edges inside [list 0 [$bterm getName] $bterm]
            continue
        }
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box yMax] >= [$die yMax]} {
            dict lappend edges north [list $x [$bterm getName] $bterm]
        } elseif {[$box yMin] <= [$die yMin]} {
            dict lappend edges south [list $x [$bterm getName] $bterm]
        } elseif {[$box xMin] <= [$die xMin]} {
            dict lappend edges west [list $y [$bterm getName] $bterm]
        } elseif {[$box xMax] >= [$die xMax]} {
            dict lappend edges east [list $y [$bterm getName] $bterm]
        } else {
            dict lappend edges inside [list $y [$bterm getName] $bterm]
        }
    }

    if {![llength [dict get $edges inside]]} { dict unset edges inside }
    set ordered {}
    dict for {edge pins} $edges {
        set sorted [lsort -integer -index 0 [lsort -dictionary -index 1 $pins]]
        dict set ordered $edge [lmap pin $sorted {lindex $pin 2}]
    }
    return $ordered
}

# layer and first shape of a pin
proc pin_shape {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
