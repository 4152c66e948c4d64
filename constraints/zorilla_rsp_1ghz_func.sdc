# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 38 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk hclk}]

# mode
# scan enable and test mode are held low in functional mode, so shift paths and the reset bypass are not timed here
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAM has a typical view only, so it takes twice the derate of the cells
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# directory request and late sharer update
set_input_delay {*}$core -max 500 [get_ports {dir_* upd_*} -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports {dir_* upd_*} -filter "direction == input"]
set_output_delay {*}$core -max 500 [get_ports {dir_ready upd_ready}]
set_output_delay {*}$core -min 0 [get_ports {dir_ready upd_ready}]

# responses
set_input_delay {*}$core -max 625 [get_ports {rsp0_* rsp1_*} -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports {rsp0_* rsp1_*} -filter "direction == input"]
set_output_delay {*}$core -max 625 [get_ports {rsp0_credit rsp1_credit}]
set_output_delay {*}$core -min 0 [get_ports {rsp0_credit rsp1_credit}]

# completion
set_input_delay {*}$core -max 560 [get_ports cmp_credit]
set_input_delay {*}$core -min 0 [get_ports cmp_credit]
set_output_delay {*}$core -max 560 [get_ports {cmp_valid cmp_flit*}]
set_output_delay {*}$core -min 0 [get_ports {cmp_valid cmp_flit*}]

# pass-through
set_input_delay {*}$core -max 680 [get_ports pass_in*]
set_input_delay {*}$core -min 0 [get_ports pass_in*]
set_output_delay {*}$core -max 680 [get_ports pass_out*]
set_output_delay {*}$core -min 0 [get_ports pass_out*]

# AHB-Lite
set_input_delay {*}$fabric -max 2000 [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$fabric -min 0 [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_output_delay {*}$fabric -max 2000 [get_ports {hreadyout hrdata* hresp}]
set_output_delay {*}$fabric -min 0 [get_ports {hreadyout hrdata* hresp}]

# scan chains
# the chain ports are data paths in this mode too, so they take the directory's budget, and bit 39 on hclk the fabric's
set fabric_chain_in [get_ports {scan_in[39]}]
set fabric_chain_out [get_ports {scan_out[39]}]
set core_chain_in [lsearch -all -inline -not -exact [get_ports scan_in*] $fabric_chain_in]
set core_chain_out [lsearch -all -inline -not -exact [get_ports scan_out*] $fabric_chain_out]
set_input_delay {*}$core -max 500 $core_chain_in
set_input_delay {*}$core -min 0 $core_chain_in
set_output_delay {*}$core -max 500 $core_chain_out
set_output_delay {*}$core -min 0 $core_chain_out
set_input_delay {*}$fabric -max 2000 $fabric_chain_in
set_input_delay {*}$fabric -min 0 $fabric_chain_in
set_output_delay {*}$fabric -max 2000 $fabric_chain_out
set_output_delay {*}$fabric -min 0 $fabric_chain_out

# asynchronous resets
# each reset is released through a two-flop synchronizer, so its paths to the clear pins of those flops are
# bounded to one core period and not held. The assertion of hresetn also reaches hreadyout and hresp through
# the clear of its synchronizer, which has no clock and is left untimed. The core reset reaches dir_ready,
# upd_ready, the credit outputs and cmp_valid only through registers on clk, which are timed as usual.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n hresetn}] -to [all_registers]
set_false_path -hold -from [get_ports {rst_n hresetn}] -to [all_registers]

# clock crossings
# registers cross between clk and hclk by handshake through two-flop synchronizers with the data held
# stable, so each direction is bounded to one core period and not held
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
