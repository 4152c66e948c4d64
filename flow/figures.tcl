# figures of a stage for the run table, at both corners
proc report_figures {stage} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set line [format "%s: cells %d, cell area %.1f um2" $stage $cells $area]
    foreach corner {slow fast} {
        append line [format ", %s setup %.1f ps, tns %.1f ps, hold %.1f ps" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    puts $line
}
