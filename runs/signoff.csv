name,figure,value
ptm-base,bench_first_data_cycles,8
ptm-base,bench_grant_min_of_8,8
ptm-base,bench_grant_rate_pct,100
ptm-base,bench_input_rate_pct,99.98
ptm-base,bench_window_cycles,8
ptm-base,cell_area_um2,12757
ptm-base,core_area_um2,49733.8
ptm-base,die_area_um2,50794.7
ptm-base,excepted_endpoints,1440
ptm-base,exceptions,17
ptm-base,hold_slack_ns,0.002828
ptm-base,max_delays_ns,0.909
ptm-base,period_ns,0.909
ptm-base,power_mw,164.493
ptm-base,setup_slack_ns,0.012498
ptm-base,synth_cells,69353
ptm-base,timed_endpoints,67904
ptm-base,wire_length_um,706083
