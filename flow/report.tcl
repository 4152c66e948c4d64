source flow/$::env(LEVEL).tcl
source flow/checks.tcl
read_db $::env(IN)
source flow/libraries.tcl
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

sta::redirect_file_begin $::env(OUT)

# summary
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set slvt 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
    if {[string match TAPCELL* [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "cells %d" $cells]
puts [format "cell_area_um2 %.1f" $cell_area]
puts [format "utilization_pct %.1f" [expr {100 * $cell_area / ($core_area - $macro_area)}]]
puts [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

sta::redirect_file_end
