name,figure,value
engine,bench_fold_cycles,32768
engine,bench_job_cycles,66518
engine,bench_round_cycles,415
engine,cell_area_um2,7008.36
engine,core_area_um2,126158
engine,die_area_um2,127739
engine,excepted_endpoints,508
engine,exceptions,42
engine,hold_slack_ns,0.010081
engine,max_delays_ns,1
engine,period_ns,1
engine,power_mw,180.278
engine,setup_slack_ns,0.065738
engine,synth_cells,22947
engine,timed_endpoints,32740
engine,wire_length_um,1.003e+06
tile,bench_fold_cycles,32768
tile,bench_job_cycles,66518
tile,bench_round_cycles,415
tile,cell_area_um2,3254.43
tile,core_area_um2,5367.95
tile,die_area_um2,5689.99
tile,excepted_endpoints,0
tile,exceptions,2
tile,hold_slack_ns,0.009113
tile,period_ns,1
tile,power_mw,7.0601
tile,setup_slack_ns,0.089618
tile,synth_cells,21331
tile,timed_endpoints,11818
tile,wire_length_um,133662
