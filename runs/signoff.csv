name,figure,value
msr,bench_drain_cycles,12440
msr,bench_lanes,1
msr,bench_power_from_ns,589125
msr,bench_power_to_ns,1.08628e+06
msr,cell_area_um2,959562
msr,core_area_um2,4.16427e+06
msr,die_area_um2,4.25579e+06
msr,drain_over_bound_cycles,-360
msr,excepted_endpoints,892
msr,exceptions,18
msr,hold_slack_ns,0.100223
msr,max_delays_ns,9.71
msr,period_ns,9.71
msr,power_mw,12.8804
msr,setup_slack_ns,0.710475
msr,synth_cells,45476
msr,timed_endpoints,30962
msr,wire_length_um,4.90707e+06
