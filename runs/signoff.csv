name,figure,value
swi_lane,bench_peak_rows_lost,0
swi_lane,bench_row_step_cycles_x100,200
swi_lane,bench_steady_from_ns,8555.15
swi_lane,bench_steady_to_ns,11553.4
swi_lane,cell_area_um2,3431.02
swi_lane,core_area_um2,18187.6
swi_lane,die_area_um2,18583.3
swi_lane,excepted_endpoints,216
swi_lane,exceptions,24
swi_lane,hold_slack_ns,0.012593
swi_lane,max_delays_ns,10.74
swi_lane,period_ns,0.7407
swi_lane,power_mw,39.8242
swi_lane,setup_slack_ns,0.056718
swi_lane,synth_cells,15047
swi_lane,timed_endpoints,22602
swi_lane,wire_length_um,294808
