name,figure,value
rti_tile,bench_leaf_overhead_cycles,0
rti_tile,cell_area_um2,1494.14
rti_tile,core_area_um2,2405.45
rti_tile,die_area_um2,2519.29
rti_tile,excepted_endpoints,0
rti_tile,exceptions,2
rti_tile,hold_slack_ns,0.002962
rti_tile,period_ns,0.943
rti_tile,power_mw,4.27819
rti_tile,setup_slack_ns,0.034021
rti_tile,synth_cells,9537
rti_tile,timed_endpoints,3528
rti_tile,wire_length_um,44634.9
rti_top,bench_leaf_overhead_cycles,0
rti_top,cell_area_um2,18310.9
rti_top,core_area_um2,88147.5
rti_top,die_area_um2,88921
rti_top,excepted_endpoints,460
rti_top,exceptions,10
rti_top,hold_slack_ns,0.002944
rti_top,max_delays_ns,28.136
rti_top,period_ns,0.943
rti_top,power_mw,118.944
rti_top,setup_slack_ns,0.006903
rti_top,synth_cells,70007
rti_top,timed_endpoints,111436
rti_top,wire_length_um,1.16604e+06
