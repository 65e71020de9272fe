name,figure,value
kpc_engine,bench_cycles,6192
kpc_engine,bench_cycles_per_point,256
kpc_engine,bench_lanes,16
kpc_engine,bench_workload_end_ns,8876.7
kpc_engine,bench_workload_start_ns,3356.7
kpc_engine,cell_area_um2,5587.04
kpc_engine,core_area_um2,139370
kpc_engine,cycles_per_point_at_16_lanes,256
kpc_engine,die_area_um2,142809
kpc_engine,excepted_endpoints,13100
kpc_engine,exceptions,17
kpc_engine,hold_slack_ns,0.002148
kpc_engine,max_delays_ns,10.9375
kpc_engine,period_ns,0.9375
kpc_engine,power_mw,189.389
kpc_engine,setup_slack_ns,0.003409
kpc_engine,synth_cells,23175
kpc_engine,timed_endpoints,38200
kpc_engine,wire_length_um,536014
kpc_tile,bench_cycles,6192
kpc_tile,bench_cycles_per_point,256
kpc_tile,bench_lanes,16
kpc_tile,bench_workload_end_ns,8876.7
kpc_tile,bench_workload_start_ns,3356.7
kpc_tile,cell_area_um2,3775.37
kpc_tile,core_area_um2,6494.24
kpc_tile,die_area_um2,6868.19
kpc_tile,excepted_endpoints,0
kpc_tile,exceptions,1
kpc_tile,hold_slack_ns,0.005906
kpc_tile,period_ns,0.9375
kpc_tile,power_mw,10.2991
kpc_tile,setup_slack_ns,0.011148
kpc_tile,synth_cells,26093
kpc_tile,timed_endpoints,16571
kpc_tile,wire_length_um,99410.5
