name,figure,value
sae_engine,bench_cycles,3552
sae_engine,bench_job_switch_extra,7
sae_engine,bench_job_switch_gap,7
sae_engine,bench_nnz_per_cycle,29.41
sae_engine,bench_window_release_margin,15
sae_engine,cell_area_um2,10332.4
sae_engine,core_area_um2,50881.9
sae_engine,die_area_um2,126509
sae_engine,excepted_endpoints,0
sae_engine,exceptions,1
sae_engine,hold_slack_ns,0.009851
sae_engine,period_ns,1
sae_engine,power_mw,109.606
sae_engine,setup_slack_ns,0.034673
sae_engine,synth_cells,42120
sae_engine,timed_endpoints,64882
sae_engine,wire_length_um,1.97206e+06
sae_engine_eco,bench_cycles,3552
sae_engine_eco,bench_job_switch_extra,7
sae_engine_eco,bench_job_switch_gap,7
sae_engine_eco,bench_nnz_per_cycle,29.41
sae_engine_eco,bench_window_release_margin,15
sae_engine_eco,cell_area_um2,10160.9
sae_engine_eco,core_area_um2,47673.1
sae_engine_eco,die_area_um2,126509
sae_engine_eco,excepted_endpoints,0
sae_engine_eco,exceptions,1
sae_engine_eco,hold_slack_ns,0.009331
sae_engine_eco,period_ns,1
sae_engine_eco,power_mw,109.869
sae_engine_eco,setup_slack_ns,0.027592
sae_engine_eco,synth_cells,42104
sae_engine_eco,timed_endpoints,64882
sae_engine_eco,wire_length_um,1.98289e+06
sae_tile,bench_cycles,3552
sae_tile,bench_job_switch_extra,7
sae_tile,bench_job_switch_gap,7
sae_tile,bench_nnz_per_cycle,29.41
sae_tile,bench_window_release_margin,15
sae_tile,cell_area_um2,2285.93
sae_tile,core_area_um2,3686.06
sae_tile,die_area_um2,3739.48
sae_tile,excepted_endpoints,0
sae_tile,exceptions,1
sae_tile,hold_slack_ns,0.007684
sae_tile,period_ns,1
sae_tile,power_mw,3.07072
sae_tile,setup_slack_ns,0.065116
sae_tile,synth_cells,9538
sae_tile,timed_endpoints,14170
sae_tile,wire_length_um,94317.1
