# share of SLVT cells at one level against the specification's cap

source [file dirname [info script]]/slvt_share.tcl

# fill and decap cells are no logic, so they leave the count once a layout has them
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(FILLER|DECAP)} $name]} continue
    incr cells -1
    if {[string match *_SL $name]} { incr slvt -1 }
}
if {$cells <= 0} { error "no standard cells counted" }
set slvt_share [expr {double($slvt) / $cells}]
set limit [expr {$::env(SLVT_LIMIT) / 100.0}]
set figure [format "%d of %d cells, %.1f%%, at most %.0f%%" $slvt $cells [expr {100 * $slvt_share}] [expr {100 * $limit}]]
if {$slvt_share <= $limit} {
    puts "PASS SLVT share $::env(LEVEL): $figure"
} else {
    puts "FAIL SLVT share $::env(LEVEL): $figure"
}
