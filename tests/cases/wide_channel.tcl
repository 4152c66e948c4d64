# copy of the top with its north-west bank moved 3 um north, which widens its column's channel past 12 um

read_db $::env(IN)
set inst [[ord::get_db_block] findInst u_bank0]
if {$inst eq "NULL"} { error "no u_bank0" }
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + 3 * [[ord::get_db_block] getDbUnitsPerMicron]}]
write_db $::env(OUT)
