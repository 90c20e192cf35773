name,figure,value
rci_bank,bench_host_rate_pct,99.9
rci_bank,bench_latency_bank0_cycles,9
rci_bank,bench_latency_bank1_cycles,9
rci_bank,bench_latency_bank2_cycles,9
rci_bank,bench_latency_bank3_cycles,9
rci_bank,cell_area_um2,382388
rci_bank,core_area_um2,1.22351e+06
rci_bank,die_area_um2,1.24243e+06
rci_bank,excepted_endpoints,0
rci_bank,exceptions,3
rci_bank,hold_slack_ns,0.059407
rci_bank,period_ns,8.51
rci_bank,power_mw,17.6521
rci_bank,setup_slack_ns,0.155202
rci_bank,synth_cells,14615
rci_bank,timed_endpoints,23369
rci_bank,wire_length_um,1.6804e+06
rci_top,bench_host_rate_pct,99.9
rci_top,bench_latency_bank0_cycles,9
rci_top,bench_latency_bank1_cycles,9
rci_top,bench_latency_bank2_cycles,9
rci_top,bench_latency_bank3_cycles,9
rci_top,cell_area_um2,931096
rci_top,core_area_um2,6.88815e+06
rci_top,die_area_um2,6.93323e+06
rci_top,excepted_endpoints,6
rci_top,exceptions,5
rci_top,hold_slack_ns,0.04096
rci_top,max_delays_ns,8.51
rci_top,period_ns,8.51
rci_top,power_mw,115.045
rci_top,setup_slack_ns,0.292981
rci_top,synth_cells,39921
rci_top,timed_endpoints,61428
rci_top,wire_length_um,3.21421e+06
