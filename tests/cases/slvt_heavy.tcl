# copy of a level with every third logic cell swapped for its SLVT twin

read_db $::env(IN)
set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} continue
    if {[incr index] % 3} continue
    set twin [[ord::get_db] findMaster ${stem}SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped
}
puts "$swapped cells swapped to SLVT"
write_db $::env(OUT)
