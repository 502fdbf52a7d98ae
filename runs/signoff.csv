name,figure,value
engine,bench_fold_cycles,32768
engine,bench_job_cycles,66518
engine,bench_round_cycles,415
engine,cell_area_um2,6886.22
engine,core_area_um2,126158
engine,die_area_um2,127739
engine,excepted_endpoints,508
engine,exceptions,42
engine,hold_slack_ns,0.010041
engine,max_delays_ns,1.909
engine,period_ns,1
engine,power_mw,179.637
engine,setup_slack_ns,0.107094
engine,synth_cells,23273
engine,timed_endpoints,32740
engine,wire_length_um,1.00839e+06
engine_1p1ghz,bench_fold_cycles,32768
engine_1p1ghz,bench_job_cycles,66518
engine_1p1ghz,bench_round_cycles,415
engine_1p1ghz,cell_area_um2,6886.22
engine_1p1ghz,core_area_um2,126158
engine_1p1ghz,die_area_um2,127739
engine_1p1ghz,excepted_endpoints,508
engine_1p1ghz,exceptions,42
engine_1p1ghz,hold_slack_ns,0.010041
engine_1p1ghz,max_delays_ns,0.909
engine_1p1ghz,period_ns,0.909
engine_1p1ghz,power_mw,189.246
engine_1p1ghz,setup_slack_ns,0.016094
engine_1p1ghz,synth_cells,23273
engine_1p1ghz,timed_endpoints,32740
engine_1p1ghz,wire_length_um,1.00839e+06
tile,bench_fold_cycles,32768
tile,bench_job_cycles,66518
tile,bench_round_cycles,415
tile,cell_area_um2,3315.46
tile,core_area_um2,5367.95
tile,die_area_um2,5689.99
tile,excepted_endpoints,0
tile,exceptions,2
tile,hold_slack_ns,0.010183
tile,period_ns,1
tile,power_mw,7.10685
tile,setup_slack_ns,0.116448
tile,synth_cells,21920
tile,timed_endpoints,11818
tile,wire_length_um,134277
tile_1p1ghz,bench_fold_cycles,32768
tile_1p1ghz,bench_job_cycles,66518
tile_1p1ghz,bench_round_cycles,415
tile_1p1ghz,cell_area_um2,3315.46
tile_1p1ghz,core_area_um2,5367.95
tile_1p1ghz,die_area_um2,5689.99
tile_1p1ghz,excepted_endpoints,0
tile_1p1ghz,exceptions,2
tile_1p1ghz,hold_slack_ns,0.010183
tile_1p1ghz,period_ns,0.909
tile_1p1ghz,power_mw,7.73353
tile_1p1ghz,setup_slack_ns,0.025448
tile_1p1ghz,synth_cells,21920
tile_1p1ghz,timed_endpoints,11818
tile_1p1ghz,wire_length_um,134277
