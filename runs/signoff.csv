name,figure,value
exact_match_table,bench_cycles,20501
exact_match_table,bench_lookups_per_us,984.8
exact_match_table,cell_area_um2,9816.32
exact_match_table,core_area_um2,40605.6
exact_match_table,die_area_um2,42982
exact_match_table,excepted_endpoints,486
exact_match_table,exceptions,9
exact_match_table,hold_slack_ns,0.00718
exact_match_table,max_delays_ns,0.952
exact_match_table,period_ns,0.952
exact_match_table,power_mw,88.2986
exact_match_table,setup_slack_ns,0.030898
exact_match_table,synth_cells,48975
exact_match_table,timed_endpoints,54467
exact_match_table,wire_length_um,639064
