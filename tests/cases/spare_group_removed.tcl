# one whole spare group taken out of the bank
read_db $::env(IN)
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
    if {![string match spare_0_* [$inst getName]]} continue
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
    }
    odb::dbInst_destroy $inst
    incr removed
}
if {!$removed} { error "no spare group 0 to remove" }
puts "removed $removed cells of spare group 0"
write_db $::env(OUT)
