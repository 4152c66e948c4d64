# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 38 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk hclk}]

# mode
# test mode bypasses the reset synchronizers, and scan enable is held low, so the flops capture through their functional inputs
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
# every port takes the tester's budget, the AHB-Lite ports, hresetn and chain 39 against hclk
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set fabric_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn scan_in[39]}]
set fabric_outputs [get_ports {hreadyout hrdata* hresp scan_out[39]}]
set core_inputs [get_ports {dir_* upd_* rsp0_* rsp1_* cmp_* pass_in* rst_n scan_in*} -filter "direction == input"]
set core_inputs [lsearch -all -inline -not -exact $core_inputs [get_ports {scan_in[39]}]]
set core_outputs [get_ports {dir_* upd_* rsp0_* rsp1_* cmp_* pass_out* scan_out*} -filter "direction == output"]
set core_outputs [lsearch -all -inline -not -exact $core_outputs [get_ports {scan_out[39]}]]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$fabric -max 4000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 4000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# clock crossings
# registers cross between clk and hclk by handshake through two-flop synchronizers with the data held
# stable, so each direction is bounded to one core period. The tester pulses one clock domain in each
# capture cycle, never clk and hclk in the same one, so no register captures a value that the other
# domain launched in that cycle, and hold between the domains is not checked. Pulsed together, the clk
# registers would capture what the same hclk pulse launched, because the clk tree is the longer one.
# The bound starts at registers only: the tester drives rst_n in the phase of both clocks, and its path
# through the bypass into the first stage of u_core_state_sync on hclk is timed against the test period
set_max_delay -ignore_clock_latency 1250 -from [all_registers -clock clk] -to [all_registers -clock hclk]
set_max_delay -ignore_clock_latency 1250 -from [all_registers -clock hclk] -to [all_registers -clock clk]
set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock hclk]
set_false_path -hold -from [all_registers -clock hclk] -to [all_registers -clock clk]

# reset synchronizers
# test_mode bypasses the synchronizers, so no flop pair with an asynchronous clear reaches the logic that it
# resets: the bypass blocks it (in the core reset after u_stop_sync and held). The clear pins of the pairs on
# the clock of their own reset are therefore not timed. The core reset's copy on hclk keeps its recovery
# bound of one test period, which the crossing rule asks for, and drops only its removal check.
# The first stage of u_stop_sync is a scan flop and still captures the core pair, so a pattern that moves
# rst_n near a capture edge must mask that flop.
set_false_path -to [get_pins {u_core_reset.*/RESETN u_fabric_reset.*/RESETN}]
set_false_path -hold -to [get_pins {u_core_reset_fabric.*/RESETN}]
