name,figure,value
sge,bench_idle_end_ns,9237
sge,bench_idle_start_ns,1685
sge,bench_indices_per_cycle,3.682
sge,bench_workload_end_ns,16932.5
sge,bench_workload_start_ns,72.7
sge,cell_area_um2,6226.52
sge,core_area_um2,24320.8
sge,die_area_um2,25686.9
sge,excepted_endpoints,3050
sge,exceptions,12
sge,hold_slack_ns,0.009642
sge,max_delays_ns,4.9434
sge,period_ns,0.9434
sge,power_mw,69.0188
sge,setup_slack_ns,0.02843
sge,synth_cells,33789
sge,timed_endpoints,34322
sge,wire_length_um,330619
