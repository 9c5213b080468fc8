name,figure,value
eq_carrier,bench_busy_end_ns,1.82888e+06
eq_carrier,bench_busy_start_ns,1.75594e+06
eq_carrier,bench_solve_cycles,11495
eq_carrier,bench_window_cycles,61287
eq_carrier,cell_area_um2,1.17192e+06
eq_carrier,core_area_um2,2.46446e+06
eq_carrier,die_area_um2,2.49145e+06
eq_carrier,excepted_endpoints,0
eq_carrier,exceptions,4
eq_carrier,hold_slack_ns,0.059666
eq_carrier,period_ns,8.477
eq_carrier,power_mw,56.7609
eq_carrier,setup_slack_ns,0.141394
eq_carrier,synth_cells,86247
eq_carrier,timed_endpoints,41122
eq_carrier,wire_length_um,3.72852e+06
