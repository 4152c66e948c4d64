source flow/$::env(LEVEL).tcl
source flow/checks.tcl
read_db $::env(IN)

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and straps
# the rails are doubled on M2 because the M1 rail alone is too thin for the row current
define_pdn_grid -name core -pins $top_grid_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAMs
# their M4 supply bars run under the core straps and join them by M4 to M5 vias
define_pdn_grid -name sram -macro -cells fakeram7_64x256 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT)
