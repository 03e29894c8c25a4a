name,figure,value
ammolite_dte,bench_commands_per_cycle,2
ammolite_dte,bench_cycles,13845
ammolite_dte,bench_workload_end_ns,15417.5
ammolite_dte,bench_workload_start_ns,418.8
ammolite_dte,cell_area_um2,10351.4
ammolite_dte,core_area_um2,26315.9
ammolite_dte,die_area_um2,27777.1
ammolite_dte,excepted_endpoints,15303
ammolite_dte,exceptions,19
ammolite_dte,hold_slack_ns,0.004459
ammolite_dte,max_delays_ns,3.25
ammolite_dte,period_ns,1.25
ammolite_dte,power_mw,48.3777
ammolite_dte,setup_slack_ns,0.046005
ammolite_dte,synth_cells,61454
ammolite_dte,timed_endpoints,43825
ammolite_dte,wire_length_um,451410
