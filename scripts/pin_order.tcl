# pin-order file of a routed level: every signal pin by edge, in order along the edge, at its centre in um

source scripts/pin_edges.tcl
read_db $::env(IN)
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]

set out [open $::env(OUT) w]
puts $out "edge,position,pin,direction,layer,x_um,y_um,width_um,height_um"
set count 0
dict for {edge bterms} [pins_by_edge $block] {
    set position 0
    foreach bterm $bterms {
        incr position
        if {![llength [$bterm getBPins]]} { error "pin [$bterm getName] has no shape" }
        lassign [pin_shape $bterm] layer x0 y0 x1 y1
        puts $out [format "%s,%d,%s,%s,%s,%.3f,%.3f,%.3f,%.3f" $edge $position [$bterm getName] \
            [string tolower [$bterm getIoType]] $layer [expr {($x0 + $x1) / 2.0 / $microns}] [expr {($y0 + $y1) / 2.0 / $microns}] \
            [expr {($x1 - $x0) / $microns}] [expr {($y1 - $y0) / $microns}]]
        incr count
    }
}
close $out
puts "pin order: $count pins of [$block getName] in $::env(OUT)"
