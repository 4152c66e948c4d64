source flow/$::env(LEVEL).tcl
source flow/checks.tcl
read_db $::env(IN)

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and straps
# M5 straps feed the spine's rows, and the M6 and M7 straps run over the whole die and the banks
define_pdn_grid -name core -pins $top_grid_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default vias between M6 and M7 stand closer than the deck allows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# banks
# their M5 straps are their supply pins and join the top's M6 straps above them
define_pdn_grid -name bank -macro -cells collector_bank -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid bank -layers {M5 M6}

# SRAMs
define_pdn_grid -name sram -macro -cells fakeram7_64x256 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT)
