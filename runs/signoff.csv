name,figure,value
jpm_bank,bench_bist_cycles,5681
jpm_bank,bench_chase_cycles,1559
jpm_bank,bench_idle_end_ns,348734
jpm_bank,bench_idle_start_ns,345734
jpm_bank,bench_peak_end_ns,342409
jpm_bank,bench_peak_start_ns,328854
jpm_bank,bench_sweep_cycles,1560
jpm_bank,cell_area_um2,371965
jpm_bank,core_area_um2,1.2987e+06
jpm_bank,die_area_um2,1.31821e+06
jpm_bank,excepted_endpoints,0
jpm_bank,exceptions,4
jpm_bank,hold_slack_ns,0.019292
jpm_bank,period_ns,8.695
jpm_bank,power_mw,28.1269
jpm_bank,setup_slack_ns,0.006572
jpm_bank,synth_cells,19431
jpm_bank,timed_endpoints,16366
jpm_bank,wire_length_um,1.42568e+06
jpm_bank-rev2,bench_bist_cycles,5681
jpm_bank-rev2,bench_chase_cycles,1559
jpm_bank-rev2,bench_idle_end_ns,348734
jpm_bank-rev2,bench_idle_start_ns,345734
jpm_bank-rev2,bench_peak_end_ns,342409
jpm_bank-rev2,bench_peak_start_ns,328854
jpm_bank-rev2,bench_sweep_cycles,1560
jpm_bank-rev2,cell_area_um2,377473
jpm_bank-rev2,core_area_um2,1.2987e+06
jpm_bank-rev2,die_area_um2,1.31821e+06
jpm_bank-rev2,excepted_endpoints,0
jpm_bank-rev2,exceptions,4
jpm_bank-rev2,hold_slack_ns,0.019587
jpm_bank-rev2,period_ns,8.695
jpm_bank-rev2,power_mw,28.13
jpm_bank-rev2,setup_slack_ns,0.007619
jpm_bank-rev2,synth_cells,19431
jpm_bank-rev2,timed_endpoints,16366
jpm_bank-rev2,wire_length_um,1.43007e+06
jpm_bank_125,bench_bist_cycles,5680
jpm_bank_125,bench_chase_cycles,1559
jpm_bank_125,bench_idle_end_ns,348734
jpm_bank_125,bench_idle_start_ns,345734
jpm_bank_125,bench_peak_end_ns,341332
jpm_bank_125,bench_peak_start_ns,328854
jpm_bank_125,bench_sweep_cycles,1560
jpm_bank_125,cell_area_um2,373380
jpm_bank_125,core_area_um2,1.2987e+06
jpm_bank_125,die_area_um2,1.31821e+06
jpm_bank_125,excepted_endpoints,0
jpm_bank_125,exceptions,4
jpm_bank_125,hold_slack_ns,0.110241
jpm_bank_125,period_ns,8
jpm_bank_125,power_mw,30.1067
jpm_bank_125,setup_slack_ns,0.006904
jpm_bank_125,synth_cells,18422
jpm_bank_125,timed_endpoints,16230
jpm_bank_125,wire_length_um,1.43022e+06
jpm_top,bench_bist_cycles,5681
jpm_top,bench_chase_cycles,1559
jpm_top,bench_idle_end_ns,348734
jpm_top,bench_idle_start_ns,345734
jpm_top,bench_peak_end_ns,342409
jpm_top,bench_peak_start_ns,328854
jpm_top,bench_sweep_cycles,1560
jpm_top,cell_area_um2,456496
jpm_top,core_area_um2,6.92625e+06
jpm_top,die_area_um2,7.1803e+06
jpm_top,excepted_endpoints,990
jpm_top,exceptions,13
jpm_top,hold_slack_ns,0.049515
jpm_top,max_delays_ns,35
jpm_top,period_ns,8.695
jpm_top,power_mw,136.619
jpm_top,setup_slack_ns,0.372111
jpm_top,synth_cells,20122
jpm_top,timed_endpoints,22268
jpm_top,wire_length_um,3.3303e+06
jpm_top-rev2,bench_bist_cycles,5681
jpm_top-rev2,bench_chase_cycles,1559
jpm_top-rev2,bench_idle_end_ns,348734
jpm_top-rev2,bench_idle_start_ns,345734
jpm_top-rev2,bench_peak_end_ns,342409
jpm_top-rev2,bench_peak_start_ns,328854
jpm_top-rev2,bench_sweep_cycles,1560
jpm_top-rev2,cell_area_um2,463998
jpm_top-rev2,core_area_um2,6.92625e+06
jpm_top-rev2,die_area_um2,7.1803e+06
jpm_top-rev2,excepted_endpoints,990
jpm_top-rev2,exceptions,13
jpm_top-rev2,hold_slack_ns,0.050289
jpm_top-rev2,max_delays_ns,35
jpm_top-rev2,period_ns,8.695
jpm_top-rev2,power_mw,136.646
jpm_top-rev2,setup_slack_ns,0.372106
jpm_top-rev2,synth_cells,20128
jpm_top-rev2,timed_endpoints,22277
jpm_top-rev2,wire_length_um,3.35103e+06
jpm_top-rev3,bench_bist_cycles,5681
jpm_top-rev3,bench_chase_cycles,1559
jpm_top-rev3,bench_idle_end_ns,348734
jpm_top-rev3,bench_idle_start_ns,345734
jpm_top-rev3,bench_peak_end_ns,342409
jpm_top-rev3,bench_peak_start_ns,328854
jpm_top-rev3,bench_sweep_cycles,1560
jpm_top-rev3,cell_area_um2,463998
jpm_top-rev3,core_area_um2,6.92625e+06
jpm_top-rev3,die_area_um2,7.1803e+06
jpm_top-rev3,excepted_endpoints,990
jpm_top-rev3,exceptions,13
jpm_top-rev3,hold_slack_ns,0.049574
jpm_top-rev3,max_delays_ns,35
jpm_top-rev3,period_ns,8.695
jpm_top-rev3,power_mw,136.646
jpm_top-rev3,setup_slack_ns,0.372104
jpm_top-rev3,synth_cells,20091
jpm_top-rev3,timed_endpoints,22277
jpm_top-rev3,wire_length_um,3.35111e+06
jpm_top_125,bench_bist_cycles,5680
jpm_top_125,bench_chase_cycles,1559
jpm_top_125,bench_idle_end_ns,348734
jpm_top_125,bench_idle_start_ns,345734
jpm_top_125,bench_peak_end_ns,341332
jpm_top_125,bench_peak_start_ns,328854
jpm_top_125,bench_sweep_cycles,1560
jpm_top_125,cell_area_um2,469115
jpm_top_125,core_area_um2,6.92625e+06
jpm_top_125,die_area_um2,7.1803e+06
jpm_top_125,excepted_endpoints,990
jpm_top_125,exceptions,13
jpm_top_125,hold_slack_ns,0.070179
jpm_top_125,max_delays_ns,35
jpm_top_125,period_ns,8
jpm_top_125,power_mw,147.221
jpm_top_125,setup_slack_ns,0.108935
jpm_top_125,synth_cells,19120
jpm_top_125,timed_endpoints,23277
jpm_top_125,wire_length_um,3.19891e+06
