# a bank floorplan with its second SRAM moved onto the first
source flow/checks.tcl
read_db $::env(IN)
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
lassign $srams first second
lassign [$first getLocation] x y
$second setPlacementStatus PLACED
$second setLocation $x [expr {$y + 1000}]
$second setPlacementStatus FIRM
check_macros
