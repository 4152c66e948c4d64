name,figure,value
collector_bank,bench_completion_latency_cycles,10
collector_bank,bench_flits_per_cycle,1
collector_bank,bench_responses_per_cycle,2
collector_bank,cell_area_um2,4599.63
collector_bank,core_area_um2,10012.4
collector_bank,die_area_um2,10449.3
collector_bank,excepted_endpoints,0
collector_bank,exceptions,3
collector_bank,hold_slack_ns,0.015316
collector_bank,period_ns,1.25
collector_bank,power_mw,16.7933
collector_bank,setup_slack_ns,0.120584
collector_bank,synth_cells,21986
collector_bank,timed_endpoints,42105
collector_bank,wire_length_um,220948
collector_bank_1ghz,bench_completion_latency_cycles,10
collector_bank_1ghz,bench_early_data_latency_cycles,10
collector_bank_1ghz,bench_flits_per_cycle,1
collector_bank_1ghz,bench_responses_per_cycle,2
collector_bank_1ghz,cell_area_um2,5321.76
collector_bank_1ghz,core_area_um2,10012.4
collector_bank_1ghz,die_area_um2,10449.3
collector_bank_1ghz,excepted_endpoints,0
collector_bank_1ghz,exceptions,3
collector_bank_1ghz,hold_slack_ns,0.003537
collector_bank_1ghz,period_ns,1
collector_bank_1ghz,power_mw,21.8071
collector_bank_1ghz,setup_slack_ns,0.029594
collector_bank_1ghz,synth_cells,25758
collector_bank_1ghz,timed_endpoints,49038
collector_bank_1ghz,wire_length_um,247612
collector_bank_revb,bench_completion_latency_cycles,10
collector_bank_revb,bench_early_data_latency_cycles,10
collector_bank_revb,bench_flits_per_cycle,1
collector_bank_revb,bench_responses_per_cycle,2
collector_bank_revb,cell_area_um2,5408.44
collector_bank_revb,core_area_um2,10012.4
collector_bank_revb,die_area_um2,10449.3
collector_bank_revb,excepted_endpoints,0
collector_bank_revb,exceptions,3
collector_bank_revb,hold_slack_ns,0.011087
collector_bank_revb,period_ns,1.25
collector_bank_revb,power_mw,17.6491
collector_bank_revb,setup_slack_ns,0.055389
collector_bank_revb,synth_cells,25814
collector_bank_revb,timed_endpoints,49032
collector_bank_revb,wire_length_um,262206
collector_bank_revb_eco,bench_completion_latency_cycles,10
collector_bank_revb_eco,bench_early_data_latency_cycles,10
collector_bank_revb_eco,bench_flits_per_cycle,1
collector_bank_revb_eco,bench_responses_per_cycle,2
collector_bank_revb_eco,cell_area_um2,5408.44
collector_bank_revb_eco,core_area_um2,10012.4
collector_bank_revb_eco,die_area_um2,10449.3
collector_bank_revb_eco,excepted_endpoints,0
collector_bank_revb_eco,exceptions,3
collector_bank_revb_eco,hold_slack_ns,0.010671
collector_bank_revb_eco,period_ns,1.25
collector_bank_revb_eco,power_mw,17.5997
collector_bank_revb_eco,setup_slack_ns,0.055207
collector_bank_revb_eco,synth_cells,25874
collector_bank_revb_eco,timed_endpoints,49035
collector_bank_revb_eco,wire_length_um,263761
zorilla_rsp,bench_completion_latency_cycles,10
zorilla_rsp,bench_flits_per_cycle,1
zorilla_rsp,bench_responses_per_cycle,2
zorilla_rsp,cell_area_um2,7794.63
zorilla_rsp,core_area_um2,75949.4
zorilla_rsp,die_area_um2,77169.6
zorilla_rsp,excepted_endpoints,1028
zorilla_rsp,exceptions,24
zorilla_rsp,hold_slack_ns,0.015174
zorilla_rsp,max_delays_ns,1.25
zorilla_rsp,period_ns,1.25
zorilla_rsp,power_mw,96.9026
zorilla_rsp,setup_slack_ns,0.161052
zorilla_rsp,synth_cells,29969
zorilla_rsp,timed_endpoints,78637
zorilla_rsp,wire_length_um,936612
zorilla_rsp_1ghz,bench_completion_latency_cycles,10
zorilla_rsp_1ghz,bench_early_data_latency_cycles,10
zorilla_rsp_1ghz,bench_flits_per_cycle,1
zorilla_rsp_1ghz,bench_responses_per_cycle,2
zorilla_rsp_1ghz,cell_area_um2,7674.68
zorilla_rsp_1ghz,core_area_um2,75949.4
zorilla_rsp_1ghz,die_area_um2,77169.6
zorilla_rsp_1ghz,excepted_endpoints,1034
zorilla_rsp_1ghz,exceptions,24
zorilla_rsp_1ghz,hold_slack_ns,0.010622
zorilla_rsp_1ghz,max_delays_ns,1
zorilla_rsp_1ghz,period_ns,1
zorilla_rsp_1ghz,power_mw,126.267
zorilla_rsp_1ghz,setup_slack_ns,0.022421
zorilla_rsp_1ghz,synth_cells,30031
zorilla_rsp_1ghz,timed_endpoints,78709
zorilla_rsp_1ghz,wire_length_um,985361
zorilla_rsp_revb,bench_completion_latency_cycles,10
zorilla_rsp_revb,bench_early_data_latency_cycles,10
zorilla_rsp_revb,bench_flits_per_cycle,1
zorilla_rsp_revb,bench_responses_per_cycle,2
zorilla_rsp_revb,cell_area_um2,7975.64
zorilla_rsp_revb,core_area_um2,75949.4
zorilla_rsp_revb,die_area_um2,77169.6
zorilla_rsp_revb,excepted_endpoints,1028
zorilla_rsp_revb,exceptions,24
zorilla_rsp_revb,hold_slack_ns,0.006932
zorilla_rsp_revb,max_delays_ns,1.25
zorilla_rsp_revb,period_ns,1.25
zorilla_rsp_revb,power_mw,100.81
zorilla_rsp_revb,setup_slack_ns,0.142338
zorilla_rsp_revb,synth_cells,30021
zorilla_rsp_revb,timed_endpoints,78685
zorilla_rsp_revb,wire_length_um,934182
zorilla_rsp_revb_eco,bench_completion_latency_cycles,10
zorilla_rsp_revb_eco,bench_early_data_latency_cycles,10
zorilla_rsp_revb_eco,bench_flits_per_cycle,1
zorilla_rsp_revb_eco,bench_responses_per_cycle,2
zorilla_rsp_revb_eco,cell_area_um2,7975.64
zorilla_rsp_revb_eco,core_area_um2,75949.4
zorilla_rsp_revb_eco,die_area_um2,77169.6
zorilla_rsp_revb_eco,excepted_endpoints,1034
zorilla_rsp_revb_eco,exceptions,24
zorilla_rsp_revb_eco,hold_slack_ns,0.007114
zorilla_rsp_revb_eco,max_delays_ns,1.25
zorilla_rsp_revb_eco,period_ns,1.25
zorilla_rsp_revb_eco,power_mw,100.455
zorilla_rsp_revb_eco,setup_slack_ns,0.142335
zorilla_rsp_revb_eco,synth_cells,30031
zorilla_rsp_revb_eco,timed_endpoints,78703
zorilla_rsp_revb_eco,wire_length_um,935075
