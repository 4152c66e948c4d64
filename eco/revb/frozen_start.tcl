read_db $::env(IN)
set block [ord::get_db_block]

# the frozen floorplan as the sign-off's start: outline, pins, macros and taps
# cells that the floorplan has not placed belong to the base netlist alone
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { odb::dbInst_destroy $inst }
}
write_def $::env(OUT)
