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
sge_1250,bench_idle_end_ns,7826.4
sge_1250,bench_idle_start_ns,1426.4
sge_1250,bench_indices_per_cycle,3.688
sge_1250,bench_workload_end_ns,14327.2
sge_1250,bench_workload_start_ns,61.6
sge_1250,cell_area_um2,7445.38
sge_1250,core_area_um2,27019.4
sge_1250,die_area_um2,28458.3
sge_1250,excepted_endpoints,3602
sge_1250,exceptions,12
sge_1250,hold_slack_ns,0.004871
sge_1250,max_delays_ns,4.8
sge_1250,period_ns,0.8
sge_1250,power_mw,85.4878
sge_1250,setup_slack_ns,0.016626
sge_1250,synth_cells,41889
sge_1250,timed_endpoints,40134
sge_1250,wire_length_um,385853
sge_1250_eco1,bench_idle_end_ns,7826.4
sge_1250_eco1,bench_idle_start_ns,1426.4
sge_1250_eco1,bench_indices_per_cycle,3.688
sge_1250_eco1,bench_workload_end_ns,14327.2
sge_1250_eco1,bench_workload_start_ns,61.6
sge_1250_eco1,cell_area_um2,7447.07
sge_1250_eco1,core_area_um2,27019.4
sge_1250_eco1,die_area_um2,28458.3
sge_1250_eco1,excepted_endpoints,3606
sge_1250_eco1,exceptions,12
sge_1250_eco1,hold_slack_ns,0.003984
sge_1250_eco1,max_delays_ns,4.8
sge_1250_eco1,period_ns,0.8
sge_1250_eco1,power_mw,85.4914
sge_1250_eco1,setup_slack_ns,0.016626
sge_1250_eco1,synth_cells,41834
sge_1250_eco1,timed_endpoints,40142
sge_1250_eco1,wire_length_um,386216
sge_compact,bench_idle_end_ns,9235.2
sge_compact,bench_idle_start_ns,1683.2
sge_compact,bench_indices_per_cycle,3.688
sge_compact,bench_workload_end_ns,16906.1
sge_compact,bench_workload_start_ns,72.7
sge_compact,cell_area_um2,7339.48
sge_compact,core_area_um2,20881.4
sge_compact,die_area_um2,22148.5
sge_compact,excepted_endpoints,3606
sge_compact,exceptions,12
sge_compact,hold_slack_ns,0.005544
sge_compact,max_delays_ns,4.9434
sge_compact,period_ns,0.9434
sge_compact,power_mw,72.1183
sge_compact,setup_slack_ns,0.022567
sge_compact,synth_cells,42012
sge_compact,timed_endpoints,40142
sge_compact,wire_length_um,380818
sge_eco1,bench_idle_end_ns,9235.2
sge_eco1,bench_idle_start_ns,1683.2
sge_eco1,bench_indices_per_cycle,3.688
sge_eco1,bench_workload_end_ns,16906.1
sge_eco1,bench_workload_start_ns,72.7
sge_eco1,cell_area_um2,7313.88
sge_eco1,core_area_um2,27019.4
sge_eco1,die_area_um2,28458.3
sge_eco1,excepted_endpoints,3606
sge_eco1,exceptions,12
sge_eco1,hold_slack_ns,0.005371
sge_eco1,max_delays_ns,4.9434
sge_eco1,period_ns,0.9434
sge_eco1,power_mw,72.0514
sge_eco1,setup_slack_ns,0.032075
sge_eco1,synth_cells,42012
sge_eco1,timed_endpoints,40142
sge_eco1,wire_length_um,395530
sge_low_power,bench_idle_end_ns,9235.2
sge_low_power,bench_idle_start_ns,1683.2
sge_low_power,bench_indices_per_cycle,3.688
sge_low_power,bench_workload_end_ns,16906.1
sge_low_power,bench_workload_start_ns,72.7
sge_low_power,cell_area_um2,7337.37
sge_low_power,core_area_um2,27019.4
sge_low_power,die_area_um2,28458.3
sge_low_power,excepted_endpoints,3696
sge_low_power,exceptions,12
sge_low_power,hold_slack_ns,0.004837
sge_low_power,max_delays_ns,4.9434
sge_low_power,period_ns,0.9434
sge_low_power,power_mw,69.5747
sge_low_power,setup_slack_ns,0.007277
sge_low_power,standard_cell_power_mw,21.7108
sge_low_power,synth_cells,41968
sge_low_power,timed_endpoints,40231
sge_low_power,wire_length_um,401629
sge_spare,bench_idle_end_ns,9235.2
sge_spare,bench_idle_start_ns,1683.2
sge_spare,bench_indices_per_cycle,3.688
sge_spare,bench_workload_end_ns,16906.1
sge_spare,bench_workload_start_ns,72.7
sge_spare,cell_area_um2,7436.62
sge_spare,core_area_um2,27019.4
sge_spare,die_area_um2,28458.3
sge_spare,excepted_endpoints,3602
sge_spare,exceptions,12
sge_spare,hold_slack_ns,0.006357
sge_spare,max_delays_ns,4.9434
sge_spare,period_ns,0.9434
sge_spare,power_mw,72.7638
sge_spare,setup_slack_ns,0.016084
sge_spare,synth_cells,41702
sge_spare,timed_endpoints,40284
sge_spare,wire_length_um,403635
sge_spare_eco1,bench_idle_end_ns,9235.2
sge_spare_eco1,bench_idle_start_ns,1683.2
sge_spare_eco1,bench_indices_per_cycle,3.688
sge_spare_eco1,bench_workload_end_ns,16906.1
sge_spare_eco1,bench_workload_start_ns,72.7
sge_spare_eco1,cell_area_um2,7436.62
sge_spare_eco1,core_area_um2,27019.4
sge_spare_eco1,die_area_um2,28458.3
sge_spare_eco1,excepted_endpoints,3612
sge_spare_eco1,exceptions,12
sge_spare_eco1,hold_slack_ns,0.006357
sge_spare_eco1,max_delays_ns,4.9434
sge_spare_eco1,period_ns,0.9434
sge_spare_eco1,power_mw,72.7651
sge_spare_eco1,setup_slack_ns,0.016084
sge_spare_eco1,synth_cells,42012
sge_spare_eco1,timed_endpoints,40291
sge_spare_eco1,wire_length_um,405587
