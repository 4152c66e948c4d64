# a bank grid with one cell's power pin taken off its net
source flow/checks.tcl
read_db $::env(IN)
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] || [string match DFF* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}
check_supplies
