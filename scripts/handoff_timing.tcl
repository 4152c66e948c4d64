# setup and hold of a routed level in one mode at one corner, on its extracted parasitics

source flow/checks.tcl
read_db $::env(IN)
source flow/libraries.tcl
set corner_name [dict get {SS slow TT typical FF fast} $corner]

# constraints behind the built tree, so that port delays count from the registers' mean clock arrival
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set figures [format "setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $setup_wns $setup_tns $hold_wns $hold_tns]

sta::redirect_file_begin $::env(OUT)
puts "$::env(LEVEL), mode $::env(MODE), $corner_name corner, propagated clocks, parasitics from [file tail $::env(SPEF)]"
puts "constraints [file tail $::env(SDC)]"
puts $figures
puts ""
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

puts "$::env(LEVEL) $::env(MODE) $corner_name: $figures"
