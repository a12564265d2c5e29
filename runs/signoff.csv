name,figure,value
lugenda_cst,bench_cycles,45057
lugenda_cst,bench_output_msps,140.766
lugenda_cst,bench_stream_end_ns,39981.3
lugenda_cst,bench_stream_start_ns,37743.6
lugenda_cst,cell_area_um2,1314.96
lugenda_cst,core_area_um2,275554
lugenda_cst,die_area_um2,275554
lugenda_cst,excepted_endpoints,38
lugenda_cst,exceptions,7
lugenda_cst,hold_slack_ns,0.013814
lugenda_cst,max_delays_ns,2.664
lugenda_cst,period_ns,0.888
lugenda_cst,power_mw,321.742
lugenda_cst,setup_slack_ns,0.051958
lugenda_cst,synth_cells,5171
lugenda_cst,timed_endpoints,6402
lugenda_cst,wire_length_um,139215
lugenda_cst_aging,bench_cycles,45057
lugenda_cst_aging,bench_output_msps,140.766
lugenda_cst_aging,bench_stream_end_ns,39981.3
lugenda_cst_aging,bench_stream_start_ns,37743.6
lugenda_cst_aging,cell_area_um2,1315.01
lugenda_cst_aging,core_area_um2,275554
lugenda_cst_aging,die_area_um2,275554
lugenda_cst_aging,eco_edits,1
lugenda_cst_aging,eco_moves,0
lugenda_cst_aging,excepted_endpoints,38
lugenda_cst_aging,exceptions,7
lugenda_cst_aging,hold_slack_ns,0.008814
lugenda_cst_aging,max_delays_ns,2.664
lugenda_cst_aging,period_ns,0.888
lugenda_cst_aging,power_mw,321.743
lugenda_cst_aging,setup_slack_ns,0.051958
lugenda_cst_aging,synth_cells,5171
lugenda_cst_aging,timed_endpoints,6402
lugenda_cst_aging,wire_length_um,139216
lugenda_tile,bench_cycles,45057
lugenda_tile,bench_output_msps,140.766
lugenda_tile,bench_stream_end_ns,39981.3
lugenda_tile,bench_stream_start_ns,37743.6
lugenda_tile,cell_area_um2,5854.29
lugenda_tile,core_area_um2,20661.4
lugenda_tile,die_area_um2,30132.3
lugenda_tile,excepted_endpoints,0
lugenda_tile,exceptions,2
lugenda_tile,hold_slack_ns,0.01777
lugenda_tile,period_ns,0.888
lugenda_tile,power_mw,39.8724
lugenda_tile,setup_slack_ns,0.032412
lugenda_tile,synth_cells,24192
lugenda_tile,timed_endpoints,39610
lugenda_tile,wire_length_um,256423
lugenda_tile_aging,bench_cycles,45057
lugenda_tile_aging,bench_output_msps,140.766
lugenda_tile_aging,bench_stream_end_ns,39981.3
lugenda_tile_aging,bench_stream_start_ns,37743.6
lugenda_tile_aging,cell_area_um2,5854.48
lugenda_tile_aging,core_area_um2,20661.4
lugenda_tile_aging,die_area_um2,30132.3
lugenda_tile_aging,eco_edits,17
lugenda_tile_aging,eco_moves,0
lugenda_tile_aging,excepted_endpoints,0
lugenda_tile_aging,exceptions,2
lugenda_tile_aging,hold_slack_ns,0.010762
lugenda_tile_aging,period_ns,0.888
lugenda_tile_aging,power_mw,39.8725
lugenda_tile_aging,setup_slack_ns,0.032412
lugenda_tile_aging,synth_cells,24192
lugenda_tile_aging,timed_endpoints,39610
lugenda_tile_aging,wire_length_um,256424
