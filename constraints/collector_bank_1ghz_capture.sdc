# clocks
# the tester runs every clock at 100 MHz in the scan modes, in the 1 GHz grade too
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# mode
# scan enable is held low, so the flops capture through their functional inputs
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
set data_inputs [get_ports {dir_* upd_* rsp_* cmp_* cfg_* rst_n scan_in*} -filter "direction == input"]
set data_outputs [get_ports {dir_* cmp_* sts_* scan_out*} -filter "direction == output"]
set_input_delay {*}$outside -max 4000 $data_inputs
set_output_delay {*}$outside -max 4000 $data_outputs

# hold budgets as in the functional mode
# the top's registers drive the functional inputs and take the functional outputs on the same tree in every
# mode, so these keep the functional hold budgets; the reset reaches the bank from the top's pin through the
# reset bypass in the scan modes, and the chain ports come from and go to the top's pins, so those keep none
set register_inputs [get_ports {dir_* upd_* rsp_* cmp_* cfg_*} -filter "direction == input"]
set_input_delay {*}$outside -min 30 $register_inputs
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_in*}]
set_output_delay {*}$outside -min -15 [get_ports {dir_* cmp_* sts_*} -filter "direction == output"]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
