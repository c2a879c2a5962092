name,figure,value
rxdsp_tile,bench_symbols_per_cycle,13.474
rxdsp_tile,cell_area_um2,2761.5
rxdsp_tile,core_area_um2,4776.55
rxdsp_tile,die_area_um2,5097.9
rxdsp_tile,excepted_endpoints,0
rxdsp_tile,exceptions,4
rxdsp_tile,hold_slack_ns,0.008029
rxdsp_tile,period_ns,1
rxdsp_tile,power_mw,8.57029
rxdsp_tile,setup_slack_ns,0.027254
rxdsp_tile,synth_cells,15987
rxdsp_tile,timed_endpoints,13496
rxdsp_tile,wire_length_um,83541.2
rxdsp_tile_1100,bench_symbols_per_cycle,13.474
rxdsp_tile_1100,cell_area_um2,2772.08
rxdsp_tile_1100,core_area_um2,4776.55
rxdsp_tile_1100,die_area_um2,5097.9
rxdsp_tile_1100,excepted_endpoints,0
rxdsp_tile_1100,exceptions,4
rxdsp_tile_1100,hold_slack_ns,0.009665
rxdsp_tile_1100,period_ns,0.909
rxdsp_tile_1100,power_mw,9.63564
rxdsp_tile_1100,setup_slack_ns,0.020865
rxdsp_tile_1100,synth_cells,15868
rxdsp_tile_1100,timed_endpoints,13496
rxdsp_tile_1100,wire_length_um,83583.1
rxdsp_tile_lp,bench_symbols_per_cycle,13.474
rxdsp_tile_lp,cell_area_um2,2763.04
rxdsp_tile_lp,core_area_um2,4776.55
rxdsp_tile_lp,die_area_um2,5097.9
rxdsp_tile_lp,excepted_endpoints,0
rxdsp_tile_lp,exceptions,4
rxdsp_tile_lp,hold_slack_ns,0.009356
rxdsp_tile_lp,period_ns,1
rxdsp_tile_lp,power_mw,7.26422
rxdsp_tile_lp,setup_slack_ns,0.024591
rxdsp_tile_lp,synth_cells,16001
rxdsp_tile_lp,timed_endpoints,13510
rxdsp_tile_lp,wire_length_um,82833.8
rxdsp_tile_spare,bench_symbols_per_cycle,13.474
rxdsp_tile_spare,cell_area_um2,2788.6
rxdsp_tile_spare,core_area_um2,4776.55
rxdsp_tile_spare,die_area_um2,5097.9
rxdsp_tile_spare,excepted_endpoints,0
rxdsp_tile_spare,exceptions,4
rxdsp_tile_spare,hold_slack_ns,0.008023
rxdsp_tile_spare,period_ns,1
rxdsp_tile_spare,power_mw,8.5707
rxdsp_tile_spare,setup_slack_ns,0.027265
rxdsp_tile_spare,synth_cells,15987
rxdsp_tile_spare,timed_endpoints,13496
rxdsp_tile_spare,wire_length_um,83672.5
rxdsp_top,bench_symbols_per_cycle,13.474
rxdsp_top,cell_area_um2,3218.51
rxdsp_top,core_area_um2,138434
rxdsp_top,die_area_um2,140692
rxdsp_top,excepted_endpoints,44
rxdsp_top,exceptions,8
rxdsp_top,hold_slack_ns,0.009035
rxdsp_top,max_delays_ns,1
rxdsp_top,period_ns,1
rxdsp_top,power_mw,228.499
rxdsp_top,setup_slack_ns,0.073948
rxdsp_top,synth_cells,12268
rxdsp_top,timed_endpoints,35922
rxdsp_top,wire_length_um,686888
rxdsp_top_1100,bench_symbols_per_cycle,13.474
rxdsp_top_1100,cell_area_um2,3237.4
rxdsp_top_1100,core_area_um2,138434
rxdsp_top_1100,die_area_um2,140692
rxdsp_top_1100,excepted_endpoints,44
rxdsp_top_1100,exceptions,8
rxdsp_top_1100,hold_slack_ns,0.008412
rxdsp_top_1100,max_delays_ns,0.909
rxdsp_top_1100,period_ns,0.909
rxdsp_top_1100,power_mw,254.183
rxdsp_top_1100,setup_slack_ns,0.027894
rxdsp_top_1100,synth_cells,12334
rxdsp_top_1100,timed_endpoints,35934
rxdsp_top_1100,wire_length_um,687267
rxdsp_top_eco,bench_symbols_per_cycle,13.474
rxdsp_top_eco,cell_area_um2,3224.18
rxdsp_top_eco,core_area_um2,138434
rxdsp_top_eco,die_area_um2,140692
rxdsp_top_eco,excepted_endpoints,44
rxdsp_top_eco,exceptions,8
rxdsp_top_eco,hold_slack_ns,0.009188
rxdsp_top_eco,max_delays_ns,1
rxdsp_top_eco,period_ns,1
rxdsp_top_eco,power_mw,228.522
rxdsp_top_eco,setup_slack_ns,0.073984
rxdsp_top_eco,synth_cells,12337
rxdsp_top_eco,timed_endpoints,35934
rxdsp_top_eco,wire_length_um,687687
rxdsp_top_lp,bench_symbols_per_cycle,13.474
rxdsp_top_lp,cell_area_um2,3267.25
rxdsp_top_lp,core_area_um2,138434
rxdsp_top_lp,die_area_um2,140692
rxdsp_top_lp,excepted_endpoints,44
rxdsp_top_lp,exceptions,8
rxdsp_top_lp,hold_slack_ns,0.00912
rxdsp_top_lp,max_delays_ns,1
rxdsp_top_lp,period_ns,1
rxdsp_top_lp,power_mw,205.914
rxdsp_top_lp,setup_slack_ns,0.101346
rxdsp_top_lp,synth_cells,12343
rxdsp_top_lp,timed_endpoints,35982
rxdsp_top_lp,wire_length_um,688104
rxdsp_top_lp2,bench_symbols_per_cycle,13.474
rxdsp_top_lp2,cell_area_um2,3267.25
rxdsp_top_lp2,core_area_um2,138434
rxdsp_top_lp2,die_area_um2,140692
rxdsp_top_lp2,excepted_endpoints,44
rxdsp_top_lp2,exceptions,8
rxdsp_top_lp2,hold_slack_ns,0.00912
rxdsp_top_lp2,max_delays_ns,1
rxdsp_top_lp2,period_ns,1
rxdsp_top_lp2,power_mw,184.972
rxdsp_top_lp2,setup_slack_ns,0.079341
rxdsp_top_lp2,synth_cells,12343
rxdsp_top_lp2,timed_endpoints,35982
rxdsp_top_lp2,wire_length_um,688104
rxdsp_top_metal,bench_symbols_per_cycle,13.474
rxdsp_top_metal,cell_area_um2,3252.78
rxdsp_top_metal,core_area_um2,138434
rxdsp_top_metal,die_area_um2,140692
rxdsp_top_metal,excepted_endpoints,44
rxdsp_top_metal,exceptions,8
rxdsp_top_metal,hold_slack_ns,0.009278
rxdsp_top_metal,max_delays_ns,1
rxdsp_top_metal,period_ns,1
rxdsp_top_metal,power_mw,228.514
rxdsp_top_metal,setup_slack_ns,0.074349
rxdsp_top_metal,synth_cells,12324
rxdsp_top_metal,timed_endpoints,35934
rxdsp_top_metal,wire_length_um,687665
rxdsp_top_spare,bench_symbols_per_cycle,13.474
rxdsp_top_spare,cell_area_um2,3252.78
rxdsp_top_spare,core_area_um2,138434
rxdsp_top_spare,die_area_um2,140692
rxdsp_top_spare,excepted_endpoints,44
rxdsp_top_spare,exceptions,8
rxdsp_top_spare,hold_slack_ns,0.009278
rxdsp_top_spare,max_delays_ns,1
rxdsp_top_spare,period_ns,1
rxdsp_top_spare,power_mw,228.514
rxdsp_top_spare,setup_slack_ns,0.074349
rxdsp_top_spare,synth_cells,12337
rxdsp_top_spare,timed_endpoints,35934
rxdsp_top_spare,wire_length_um,687634
