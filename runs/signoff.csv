name,figure,value
kpc_tile,bench_cycles,6192
kpc_tile,bench_cycles_per_point,256
kpc_tile,bench_lanes,16
kpc_tile,bench_workload_end_ns,8876.7
kpc_tile,bench_workload_start_ns,3356.7
kpc_tile,cell_area_um2,3775.67
kpc_tile,core_area_um2,6494.24
kpc_tile,die_area_um2,6868.19
kpc_tile,excepted_endpoints,0
kpc_tile,exceptions,2
kpc_tile,hold_slack_ns,0.006757
kpc_tile,period_ns,0.9375
kpc_tile,power_mw,10.3005
kpc_tile,setup_slack_ns,0.010475
kpc_tile,synth_cells,26093
kpc_tile,timed_endpoints,13264
kpc_tile,wire_length_um,99421.4
