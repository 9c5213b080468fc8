name,figure,value
eq_carrier,bench_busy_end_ns,1.82888e+06
eq_carrier,bench_busy_start_ns,1.75594e+06
eq_carrier,bench_solve_cycles,11495
eq_carrier,bench_window_cycles,61287
eq_carrier,cell_area_um2,1.1042e+06
eq_carrier,core_area_um2,2.46446e+06
eq_carrier,die_area_um2,2.49145e+06
eq_carrier,excepted_endpoints,0
eq_carrier,exceptions,4
eq_carrier,hold_slack_ns,0.061291
eq_carrier,period_ns,8.477
eq_carrier,power_mw,45.9652
eq_carrier,setup_slack_ns,0.085618
eq_carrier,synth_cells,86335
eq_carrier,timed_endpoints,41148
eq_carrier,wire_length_um,3.62446e+06
otemanu_eq,bench_busy_end_ns,1.82888e+06
otemanu_eq,bench_busy_start_ns,1.75594e+06
otemanu_eq,bench_solve_cycles,11495
otemanu_eq,bench_window_cycles,61287
otemanu_eq,cell_area_um2,807470
otemanu_eq,core_area_um2,1.20165e+07
otemanu_eq,die_area_um2,1.20165e+07
otemanu_eq,excepted_endpoints,88
otemanu_eq,exceptions,12
otemanu_eq,hold_slack_ns,0.053967
otemanu_eq,max_delays_ns,4
otemanu_eq,multicycles,3
otemanu_eq,period_ns,8.477
otemanu_eq,power_mw,227.695
otemanu_eq,setup_slack_ns,0.137628
otemanu_eq,synth_cells,51113
otemanu_eq,timed_endpoints,24451
otemanu_eq,wire_length_um,2.4358e+06
