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
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
# the chain ports take the same budget, since the shift path through them is a data path here too
set data_inputs [get_ports {dir_* upd_* rsp_* cmp_* cfg_* rst_n scan_in*} -filter "direction == input"]
set data_outputs [get_ports {dir_* cmp_* sts_* scan_out*} -filter "direction == output"]
set_input_delay {*}$outside -max 750 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 500 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
