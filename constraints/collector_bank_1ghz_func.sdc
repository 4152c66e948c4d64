# clocks
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# mode
# scan enable is held low in functional mode, so shift paths are not timed here
set_case_analysis 0 [get_ports scan_en]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM has a typical view only, so it takes twice the derate of the cells
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets
# at 1.0 ns the top takes up to 671 ps to the directory and update inputs, 571 to the response inputs, 624 to the
# reset and 482 from the completion outputs, and each interface of the bank keeps the rest of the period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set directory_inputs [get_ports {dir_* upd_*} -filter "direction == input"]
set response_inputs [get_ports {rsp_tid* rsp_agent* rsp_data[*] rsp_beat rsp_dirty rsp_shared rsp_error* rsp_trace}]
set register_inputs [get_ports {cmp_* cfg_* rst_n} -filter "direction == input"]
# rsp_valid and rsp_data_kind enable the beat register's clock gate, which the tree clocks about 150 ps ahead of
# the registers, and the top takes at most 339 ps to them, so they have a budget of their own
set gate_inputs [get_ports {rsp_valid rsp_data_kind}]
set_input_delay {*}$outside -max 690 $directory_inputs
set_input_delay {*}$outside -max 600 $response_inputs
set_input_delay {*}$outside -max 450 $gate_inputs
set_input_delay {*}$outside -max 650 $register_inputs
# the top's registers reach the bank's pins at least 35 ps after the mean at the fast corner, so the bank takes
# 30 ps of that for hold, and the chain inputs, which come straight from the top's pins, none
set_input_delay {*}$outside -min 30 [concat $directory_inputs $response_inputs $gate_inputs $register_inputs]
# the chain ports take the directory's budget, since the shift path through them is a data path here too
set chain_inputs [get_ports scan_in*]
set_input_delay {*}$outside -max 690 $chain_inputs
set_input_delay {*}$outside -min 0 $chain_inputs
set data_outputs [get_ports {dir_* cmp_* sts_* scan_out*} -filter "direction == output"]
set_output_delay {*}$outside -max 500 $data_outputs
# the top's registers behind the functional outputs are clocked up to 13 ps after the bank's at the fast
# corner, so those outputs must hold 15 ps; the chain outputs go to the top's own pins
set_output_delay {*}$outside -min -15 [get_ports {dir_* cmp_* sts_*} -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
