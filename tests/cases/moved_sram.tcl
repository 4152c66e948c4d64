# copy of the bank with its first SRAM one row (0.27 um) north of its place

read_db $::env(IN)
set block [ord::get_db_block]
set sram {}
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} { lappend sram $inst }
}
set inst [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $sram] 0]
if {$inst eq ""} { error "no SRAM" }
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + round(0.27 * [$block getDbUnitsPerMicron])}]
$inst setPlacementStatus FIRM
write_db $::env(OUT)
