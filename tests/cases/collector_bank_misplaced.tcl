# a placed bank with its SRAMs turned away from the logic, a pin on the north edge and a broken chain
read_db $::env(IN)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} { $inst setPlacementStatus PLACED; $inst setOrient R0; $inst setPlacementStatus FIRM }
}
set pin [lindex [[$block findBTerm cfg_hold] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set die [$block getDieArea]
odb::dbBox_create $pin $layer 1000 [expr {[$die yMax] - 100}] 1024 [$die yMax]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { [$inst findITerm SI] disconnect; break }
}
write_db $::env(OUT)
