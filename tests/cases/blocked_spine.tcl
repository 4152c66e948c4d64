# bad input for the global-route gate's check of real tracks: the top's spine with most of its
# routing layers blocked, on the routed-globally database; the gate's own procedure must find places
# short of real tracks and stop
source flow/$::env(LEVEL).tcl
source flow/checks.tcl
set file [open flow/global_route.tcl]
set text [read $file]
close $file
if {![regexp {proc real_overflow_count .*?\n\}\n} $text procedure]} { error "no real_overflow_count in flow/global_route.tcl" }
eval $procedure
read_db $::env(IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
foreach name {M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $name] [expr {int(110 * $dbu)}] [expr {int(20 * $dbu)}] \
        [expr {int(230 * $dbu)}] [expr {int(200 * $dbu)}]
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set short [real_overflow_count $routing_adjustment [file rootname $::env(OUT)]_congestion.rpt]
if {$short} { error "global route overflows the real tracks in $short places" }
