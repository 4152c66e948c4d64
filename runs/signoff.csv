name,figure,value
collector_bank,bench_completion_latency_cycles,10
collector_bank,bench_flits_per_cycle,1
collector_bank,bench_responses_per_cycle,2
collector_bank,cell_area_um2,4470.02
collector_bank,core_area_um2,10012.4
collector_bank,die_area_um2,10449.3
collector_bank,excepted_endpoints,0
collector_bank,exceptions,3
collector_bank,hold_slack_ns,0.012663
collector_bank,period_ns,1.25
collector_bank,power_mw,16.7377
collector_bank,setup_slack_ns,0.139854
collector_bank,synth_cells,21986
collector_bank,timed_endpoints,42105
collector_bank,wire_length_um,214608
collector_bank_revb,bench_completion_latency_cycles,10
collector_bank_revb,bench_early_data_latency_cycles,10
collector_bank_revb,bench_flits_per_cycle,1
collector_bank_revb,bench_responses_per_cycle,2
collector_bank_revb,cell_area_um2,5336.5
collector_bank_revb,core_area_um2,10012.4
collector_bank_revb,die_area_um2,10449.3
collector_bank_revb,excepted_endpoints,0
collector_bank_revb,exceptions,3
collector_bank_revb,hold_slack_ns,0.013158
collector_bank_revb,period_ns,1.25
collector_bank_revb,power_mw,17.6864
collector_bank_revb,setup_slack_ns,0.125953
collector_bank_revb,synth_cells,25814
collector_bank_revb,timed_endpoints,49032
collector_bank_revb,wire_length_um,262327
zorilla_rsp,bench_completion_latency_cycles,10
zorilla_rsp,bench_flits_per_cycle,1
zorilla_rsp,bench_responses_per_cycle,2
zorilla_rsp,cell_area_um2,7393.8
zorilla_rsp,core_area_um2,75949.4
zorilla_rsp,die_area_um2,77169.6
zorilla_rsp,excepted_endpoints,1020
zorilla_rsp,exceptions,24
zorilla_rsp,hold_slack_ns,0.014015
zorilla_rsp,max_delays_ns,1.25
zorilla_rsp,period_ns,1.25
zorilla_rsp,power_mw,95.7436
zorilla_rsp,setup_slack_ns,0.152787
zorilla_rsp,synth_cells,29836
zorilla_rsp,timed_endpoints,78571
zorilla_rsp,wire_length_um,932820
zorilla_rsp_revb,bench_completion_latency_cycles,10
zorilla_rsp_revb,bench_early_data_latency_cycles,10
zorilla_rsp_revb,bench_flits_per_cycle,1
zorilla_rsp_revb,bench_responses_per_cycle,2
zorilla_rsp_revb,cell_area_um2,7457.45
zorilla_rsp_revb,core_area_um2,75949.4
zorilla_rsp_revb,die_area_um2,77169.6
zorilla_rsp_revb,excepted_endpoints,1020
zorilla_rsp_revb,exceptions,24
zorilla_rsp_revb,hold_slack_ns,0.004545
zorilla_rsp_revb,max_delays_ns,1.25
zorilla_rsp_revb,period_ns,1.25
zorilla_rsp_revb,power_mw,99.8138
zorilla_rsp_revb,setup_slack_ns,0.157381
zorilla_rsp_revb,synth_cells,29862
zorilla_rsp_revb,timed_endpoints,78619
zorilla_rsp_revb,wire_length_um,932209
