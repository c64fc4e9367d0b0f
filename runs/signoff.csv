name,figure,value
pdm_tile,bench_latency_cycles,13
pdm_tile,bench_samples_per_cycle,16
pdm_tile,cell_area_um2,2147.25
pdm_tile,core_area_um2,3413.28
pdm_tile,die_area_um2,3750.66
pdm_tile,excepted_endpoints,0
pdm_tile,exceptions,4
pdm_tile,hold_slack_ns,0.013416
pdm_tile,period_ns,0.941
pdm_tile,power_mw,9.33473
pdm_tile,setup_slack_ns,0.028123
pdm_tile,synth_cells,13716
pdm_tile,timed_endpoints,7141
pdm_tile,wire_length_um,82407.2
pdm_top,bench_latency_cycles,13
pdm_top,bench_samples_per_cycle,16
pdm_top,cell_area_um2,9930.34
pdm_top,core_area_um2,53488.4
pdm_top,die_area_um2,55286.4
pdm_top,excepted_endpoints,1384
pdm_top,exceptions,37
pdm_top,hold_slack_ns,0.010417
pdm_top,max_delays_ns,9.8665
pdm_top,period_ns,0.941
pdm_top,power_mw,126.904
pdm_top,setup_slack_ns,0.045571
pdm_top,synth_cells,58427
pdm_top,throughput_gsps,17.0032
pdm_top,timed_endpoints,31125
pdm_top,wire_length_um,506513
pdm_top-eco,bench_latency_cycles,13
pdm_top-eco,bench_samples_per_cycle,16
pdm_top-eco,cell_area_um2,11353.7
pdm_top-eco,core_area_um2,53488.4
pdm_top-eco,die_area_um2,55286.4
pdm_top-eco,excepted_endpoints,1388
pdm_top-eco,exceptions,37
pdm_top-eco,hold_slack_ns,0.010725
pdm_top-eco,max_delays_ns,9.8665
pdm_top-eco,period_ns,0.941
pdm_top-eco,power_mw,127.466
pdm_top-eco,setup_slack_ns,0.014116
pdm_top-eco,synth_cells,70658
pdm_top-eco,throughput_gsps,17.0032
pdm_top-eco,timed_endpoints,31723
pdm_top-eco,wire_length_um,586652
