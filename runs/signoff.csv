name,figure,value
msr,bench_drain_cycles,12440
msr,bench_lanes,1
msr,bench_power_from_ns,589125
msr,bench_power_to_ns,1.08628e+06
msr,cell_area_um2,970942
msr,core_area_um2,4.16427e+06
msr,die_area_um2,4.25579e+06
msr,drain_over_bound_cycles,-360
msr,excepted_endpoints,892
msr,exceptions,18
msr,hold_slack_ns,0.100583
msr,max_delays_ns,9.71
msr,period_ns,9.71
msr,power_mw,12.9033
msr,setup_slack_ns,0.381075
msr,synth_cells,45476
msr,timed_endpoints,30962
msr,wire_length_um,4.92451e+06
