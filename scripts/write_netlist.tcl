read_db $::env(IN)
write_verilog $::env(OUT)
