# copy of a placed level with a plain clock tree, built without regard to the bank's own clock latency,
# so that at the top the registers facing a bank are clocked far ahead of the bank's port registers

read_db $::env(IN)
source flow/libraries.tcl
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R} -root_buf BUFx8_ASAP7_75t_R
detailed_placement
write_db $::env(OUT)
