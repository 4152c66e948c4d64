# synthesis of one level: gatesyn tools/synth.tcl
# inputs come from the environment that tools.mk exports

set out $env(SYNTH_OUT)
file mkdir $out

set_thread_count $env(SYNTH_THREADS)

# libraries
# the slow corner, every threshold that the flow allows, macros last so that the cells set the units
set cells {}
foreach vt $env(SYNTH_VT) {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend cells {*}[glob $env(LIB_DIR)/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty {*}[lsort $cells]
foreach lib $env(SYNTH_MACRO_LIBS) { read_liberty $lib }
set_dont_use $env(SYNTH_DONT_USE)
read_lef $env(TECH_LEF)
foreach lef $env(SYNTH_LEFS) { read_lef $lef }

# registers
# registers keep their names and polarity, so that equivalence pairs them and the scan swap finds them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# a build for the cell count keeps every module, so that each cell belongs to its unit
if {$env(SYNTH_KEEP_UNITS)} { set_keep_hierarchy -all -in_place }

# sources
foreach box $env(SYNTH_BLACKBOX) { read_rtl -blackbox $box }
set_reset_inputs $env(SYNTH_RESETS)
read_rtl -top $env(SYNTH_TOP) {*}$env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/stages
report_results > $out/synth_results.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_cell_usage > $out/synth_cells.txt
write_netlist $out/1_synth.v
