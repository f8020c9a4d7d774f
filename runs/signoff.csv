name,figure,value
sge,bench_idle_end_ns,9235.2
sge,bench_idle_start_ns,1683.2
sge,bench_indices_per_cycle,3.688
sge,bench_workload_end_ns,16906.1
sge,bench_workload_start_ns,72.7
sge,cell_area_um2,7312.42
sge,core_area_um2,27019.4
sge,die_area_um2,28458.3
sge,excepted_endpoints,3602
sge,exceptions,12
sge,hold_slack_ns,0.00549
sge,max_delays_ns,4.9434
sge,period_ns,0.9434
sge,power_mw,72.047
sge,setup_slack_ns,0.033092
sge,synth_cells,41702
sge,timed_endpoints,40134
sge,wire_length_um,395040
