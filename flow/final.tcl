source flow/$::env(LEVEL).tcl
source flow/checks.tcl
read_db $::env(IN)

# final checks
global_connect
check_supplies
check_placement -verbose
check_macros

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
