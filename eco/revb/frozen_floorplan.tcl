read_db $::env(IN)
set block [ord::get_db_block]
set out [open $::env(OUT) w]

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
puts $out [list set frozen_dbu [$block getDbUnitsPerMicron]]
puts $out [list set frozen_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
puts $out [list set frozen_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
puts $out [list set frozen_rows [llength [$block getRows]]]

# macros and taps
set macros {}
set taps {}
foreach inst [$block getInsts] {
    set place [list [$inst getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {[[$inst getMaster] isBlock]} {
        lappend macros $place
    } elseif {[$inst isFixed]} {
        lappend taps $place
    }
}
puts $out [list set frozen_macros $macros]
puts $out [list set frozen_taps $taps]

# blockages
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft]]
}
puts $out [list set frozen_blockages $blockages]

# pins
set pins {}
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    lappend pins [list [$bterm getName] $shapes]
}
puts $out [list set frozen_pins $pins]
close $out
