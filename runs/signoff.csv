name,figure,value
wdec,bench_cycles,6221
wdec,bench_peak_weights_per_cycle,32
wdec,bench_set_load_cycles,3360
wdec,bench_tile_latency_cycles,21
wdec,bench_weights_per_cycle,30
wdec,cell_area_um2,6765.51
wdec,core_area_um2,203350
wdec,die_area_um2,203859
wdec,excepted_endpoints,4
wdec,exceptions,8
wdec,hold_slack_ns,0.010063
wdec,max_delays_ns,0.709
wdec,period_ns,0.709
wdec,power_mw,484.932
wdec,setup_slack_ns,0.009384
wdec,synth_cells,26524
wdec,timed_endpoints,50984
wdec,wire_length_um,522086
wdec_slice,bench_cycles,6221
wdec_slice,bench_peak_weights_per_cycle,32
wdec_slice,bench_set_load_cycles,3360
wdec_slice,bench_tile_latency_cycles,21
wdec_slice,bench_weights_per_cycle,30
wdec_slice,cell_area_um2,10378.1
wdec_slice,core_area_um2,38381.1
wdec_slice,die_area_um2,38805.4
wdec_slice,excepted_endpoints,0
wdec_slice,exceptions,4
wdec_slice,hold_slack_ns,0.005019
wdec_slice,period_ns,0.709
wdec_slice,power_mw,115.891
wdec_slice,setup_slack_ns,0.014873
wdec_slice,synth_cells,49521
wdec_slice,timed_endpoints,70594
wdec_slice,wire_length_um,665083
wdec_slice_two_lane,bench_cycles,6529
wdec_slice_two_lane,bench_peak_weights_per_cycle,64
wdec_slice_two_lane,bench_set_load_cycles,3874
wdec_slice_two_lane,bench_tile_latency_cycles,20
wdec_slice_two_lane,bench_weights_per_cycle,49.34
wdec_slice_two_lane,cell_area_um2,19951.2
wdec_slice_two_lane,core_area_um2,52224.9
wdec_slice_two_lane,die_area_um2,52719.6
wdec_slice_two_lane,excepted_endpoints,0
wdec_slice_two_lane,exceptions,4
wdec_slice_two_lane,hold_slack_ns,0.007441
wdec_slice_two_lane,period_ns,0.709
wdec_slice_two_lane,power_mw,139.461
wdec_slice_two_lane,setup_slack_ns,0.009899
wdec_slice_two_lane,synth_cells,91741
wdec_slice_two_lane,timed_endpoints,133476
wdec_slice_two_lane,wire_length_um,1.38469e+06
wdec_two_lane,bench_cycles,6529
wdec_two_lane,bench_peak_weights_per_cycle,64
wdec_two_lane,bench_set_load_cycles,3874
wdec_two_lane,bench_tile_latency_cycles,20
wdec_two_lane,bench_weights_per_cycle,49.34
wdec_two_lane,cell_area_um2,6783.99
wdec_two_lane,core_area_um2,266475
wdec_two_lane,die_area_um2,267054
wdec_two_lane,excepted_endpoints,4
wdec_two_lane,exceptions,8
wdec_two_lane,hold_slack_ns,0.008875
wdec_two_lane,max_delays_ns,0.709
wdec_two_lane,period_ns,0.709
wdec_two_lane,power_mw,584.079
wdec_two_lane,setup_slack_ns,0.001555
wdec_two_lane,synth_cells,26587
wdec_two_lane,timed_endpoints,50856
wdec_two_lane,wire_length_um,561762
