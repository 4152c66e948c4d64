read_db $::env(IN)

# the netlist for the equivalence proof leaves out the chain outputs, which the RTL ties low
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $::env(OUT)
