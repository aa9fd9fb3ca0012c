name,figure,value
rorqual_swi,bench_peak_rows_lost,0
rorqual_swi,bench_row_step_cycles_x100,200
rorqual_swi,bench_steady_from_ns,8555.15
rorqual_swi,bench_steady_to_ns,11553.4
rorqual_swi,cell_area_um2,11466
rorqual_swi,core_area_um2,366166
rorqual_swi,die_area_um2,371457
rorqual_swi,excepted_endpoints,250
rorqual_swi,exceptions,20
rorqual_swi,hold_slack_ns,0.012967
rorqual_swi,max_delays_ns,13.813
rorqual_swi,period_ns,0.7407
rorqual_swi,power_mw,505.191
rorqual_swi,setup_slack_ns,0.020898
rorqual_swi,synth_cells,26665
rorqual_swi,timed_endpoints,57658
rorqual_swi,wire_length_um,1.82663e+06
rorqual_swi_eco,bench_peak_rows_lost,0
rorqual_swi_eco,bench_row_step_cycles_x100,200
rorqual_swi_eco,bench_steady_from_ns,8555.15
rorqual_swi_eco,bench_steady_to_ns,11553.4
rorqual_swi_eco,cell_area_um2,10862.2
rorqual_swi_eco,core_area_um2,366166
rorqual_swi_eco,die_area_um2,371457
rorqual_swi_eco,excepted_endpoints,266
rorqual_swi_eco,exceptions,20
rorqual_swi_eco,hold_slack_ns,0.00871
rorqual_swi_eco,max_delays_ns,13.813
rorqual_swi_eco,period_ns,0.7407
rorqual_swi_eco,power_mw,503.315
rorqual_swi_eco,setup_slack_ns,0.01353
rorqual_swi_eco,synth_cells,25920
rorqual_swi_eco,timed_endpoints,57182
rorqual_swi_eco,wire_length_um,1.82107e+06
swi_lane,bench_peak_rows_lost,0
swi_lane,bench_row_step_cycles_x100,200
swi_lane,bench_steady_from_ns,8555.15
swi_lane,bench_steady_to_ns,11553.4
swi_lane,cell_area_um2,3456.76
swi_lane,core_area_um2,17529.4
swi_lane,die_area_um2,17913.2
swi_lane,excepted_endpoints,244
swi_lane,exceptions,27
swi_lane,hold_slack_ns,0.012791
swi_lane,max_delays_ns,10.74
swi_lane,period_ns,0.7407
swi_lane,power_mw,39.6337
swi_lane,setup_slack_ns,0.025466
swi_lane,synth_cells,14944
swi_lane,timed_endpoints,22622
swi_lane,wire_length_um,290900
