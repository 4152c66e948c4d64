# copy of the top with cmp_valid moved 1 um east along the south edge

read_db $::env(IN)
set block [ord::get_db_block]
set bterm [$block findBTerm cmp_valid]
if {$bterm eq "NULL"} { error "no cmp_valid" }
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shift [$block getDbUnitsPerMicron]
set shape [list [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer {*}$shape
write_db $::env(OUT)
