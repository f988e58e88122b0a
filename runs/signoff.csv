name,figure,value
baq_lane,bench_coder_width,8
baq_lane,bench_tile_cycles,2048
baq_lane,cell_area_um2,1.12488e+06
baq_lane,core_area_um2,2.17167e+06
baq_lane,die_area_um2,2.21682e+06
baq_lane,excepted_endpoints,456
baq_lane,exceptions,37
baq_lane,hold_slack_ns,0.047703
baq_lane,lane_aspect,0.999436
baq_lane,lane_tile_cycles,16384
baq_lane,max_delays_ns,7.142
baq_lane,period_ns,7.142
baq_lane,power_mw,97.8538
baq_lane,setup_slack_ns,0.161686
baq_lane,synth_cells,50286
baq_lane,timed_endpoints,35128
baq_lane,wire_length_um,2.91755e+06
baq_top,bench_coder_width,8
baq_top,bench_tile_cycles,2048
baq_top,cell_area_um2,324159
baq_top,core_area_um2,1.21569e+07
baq_top,die_area_um2,1.22767e+07
baq_top,excepted_endpoints,296
baq_top,exceptions,37
baq_top,hold_slack_ns,0.09894
baq_top,lane_tile_cycles,16384
baq_top,max_delays_ns,7.142
baq_top,period_ns,7.142
baq_top,power_mw,406.664
baq_top,setup_slack_ns,0.442755
baq_top,synth_cells,9807
baq_top,timed_endpoints,11798
baq_top,wire_length_um,1.3107e+06
