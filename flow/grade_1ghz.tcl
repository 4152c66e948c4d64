# thresholds
# synthesis maps to RVT and LVT; SLVT is left to the repairs, for paths that LVT leaves short
set slvt_cells {*_ASAP7_75t_SL}
lappend dont_use {*}$slvt_cells
# the repairs swap thresholds before they size or buffer, since a swap keeps the footprint and the
# bank has no room to grow
set threshold_swaps_first 1

# port cells
# LVT cells beside the pins of the response and pass-through ports, which no repair resizes or
# moves and none puts a cell in front of, so that any hold delay sits after them, near the register
# in the bank the chain inputs get them too: a delay cell that the hold repair put in front of a chain input's
# port cell, which drove the long wire to the chain's first register, cost that input 30 ps of setup
set port_cell BUFx4_ASAP7_75t_L
set port_cell_ports [expr {$::env(LEVEL) eq "zorilla_rsp" ? {rsp0_* rsp1_* pass_in* pass_out*} : {scan_in*}}]

# hold delay on port paths
# the routed repair first takes out, or swaps for smaller ones, the delay cells between each functional input
# and its registers that the routed hold margin does not need
set port_hold_inputs [expr {$::env(LEVEL) eq "zorilla_rsp" ? {dir_* upd_* rsp0_* rsp1_* cmp_credit pass_in*} : {dir_* upd_* rsp_* cmp_credit cfg_*}}]

# hold margins
# the repairs pad no end beyond the flow's hold margins, which otherwise took thousands of delay cells on ends
# that met them, on the port paths and the scan chains, at the cost of setup
set hold_missed_only 1

# routed repair
# the hold repair's delay cells on long wires were timed on estimates, and a chain input missed setup by 17 ps
# once they were routed, so a miss on the extracted wires gets another round, up to three in all
set eco_rounds 3
