# share of SLVT cells among the standard cells, taps left out
# run alone in the layout tool with IN (a placed database), or sourced

if {[catch {ord::get_db_block} block] || $block eq "NULL"} { read_db $::env(IN) }
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name]} continue
    incr cells
    if {[string match *_SL $name]} { incr slvt }
}
set slvt_share [expr {double($slvt) / $cells}]
puts [format "SLVT share: %d of %d cells, %.1f%%" $slvt $cells [expr {100 * $slvt_share}]]
