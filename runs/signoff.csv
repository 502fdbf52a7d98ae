name,figure,value
tile,bench_fold_cycles,32768
tile,bench_job_cycles,66518
tile,bench_round_cycles,415
tile,cell_area_um2,3249.43
tile,core_area_um2,5367.95
tile,die_area_um2,5689.99
tile,excepted_endpoints,0
tile,exceptions,2
tile,hold_slack_ns,0.009559
tile,period_ns,1
tile,power_mw,7.1245
tile,setup_slack_ns,0.073465
tile,synth_cells,21396
tile,timed_endpoints,11826
tile,wire_length_um,132105
