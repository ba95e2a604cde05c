name,figure,value
csa,bench_ack_to_rate_cycles,19
csa,bench_closes_per_cycle,1
csa,bench_cycles,3123
csa,bench_events_per_cycle,1
csa,bench_workload_end_ns,2395.3
csa,bench_workload_start_ns,174.4
csa,cell_area_um2,7784.13
csa,core_area_um2,20720.1
csa,die_area_um2,22062.6
csa,die_aspect,2
csa,excepted_endpoints,0
csa,exceptions,2
csa,hold_slack_ns,0.005414
csa,period_ns,1.111
csa,power_mw,40.8026
csa,setup_slack_ns,0.014459
csa,synth_cells,49205
csa,timed_endpoints,37213
csa,wire_length_um,496482
csa_eco1,bench_ack_to_rate_cycles,19
csa_eco1,bench_closes_per_cycle,1
csa_eco1,bench_cycles,3123
csa_eco1,bench_events_per_cycle,1
csa_eco1,bench_workload_end_ns,2395.3
csa_eco1,bench_workload_start_ns,174.4
csa_eco1,cell_area_um2,7741.63
csa_eco1,core_area_um2,20720.1
csa_eco1,die_area_um2,22062.6
csa_eco1,die_aspect,2
csa_eco1,excepted_endpoints,0
csa_eco1,exceptions,2
csa_eco1,hold_slack_ns,0.008255
csa_eco1,period_ns,1.111
csa_eco1,power_mw,41.2975
csa_eco1,setup_slack_ns,0.013761
csa_eco1,synth_cells,48770
csa_eco1,timed_endpoints,37219
csa_eco1,wire_length_um,513482
csa_eco2,bench_ack_to_rate_cycles,19
csa_eco2,bench_closes_per_cycle,1
csa_eco2,bench_cycles,3123
csa_eco2,bench_events_per_cycle,1
csa_eco2,bench_workload_end_ns,2395.3
csa_eco2,bench_workload_start_ns,174.4
csa_eco2,cell_area_um2,7828.1
csa_eco2,core_area_um2,20720.1
csa_eco2,die_area_um2,22062.6
csa_eco2,die_aspect,2
csa_eco2,excepted_endpoints,0
csa_eco2,exceptions,2
csa_eco2,hold_slack_ns,0.011918
csa_eco2,period_ns,1.111
csa_eco2,power_mw,40.8033
csa_eco2,setup_slack_ns,0.020474
csa_eco2,synth_cells,49717
csa_eco2,timed_endpoints,37357
csa_eco2,wire_length_um,502568
