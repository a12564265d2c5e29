name,figure,value
lugenda_cst,bench_cycles,99964
lugenda_cst,bench_output_msps,140.766
lugenda_cst,bench_stream_end_ns,88738.7
lugenda_cst,bench_stream_start_ns,86501
lugenda_cst,cell_area_um2,1225.2
lugenda_cst,core_area_um2,278235
lugenda_cst,die_area_um2,278235
lugenda_cst,excepted_endpoints,38
lugenda_cst,exceptions,7
lugenda_cst,hold_slack_ns,0.016995
lugenda_cst,max_delays_ns,2.664
lugenda_cst,period_ns,0.888
lugenda_cst,power_mw,326.613
lugenda_cst,setup_slack_ns,0.062199
lugenda_cst,synth_cells,4933
lugenda_cst,timed_endpoints,6018
lugenda_cst,wire_length_um,125284
lugenda_cst_aging,bench_cycles,99964
lugenda_cst_aging,bench_output_msps,140.766
lugenda_cst_aging,bench_stream_end_ns,88738.7
lugenda_cst_aging,bench_stream_start_ns,86501
lugenda_cst_aging,cell_area_um2,1225.26
lugenda_cst_aging,core_area_um2,278235
lugenda_cst_aging,die_area_um2,278235
lugenda_cst_aging,eco_edits,1
lugenda_cst_aging,eco_moves,0
lugenda_cst_aging,excepted_endpoints,38
lugenda_cst_aging,exceptions,7
lugenda_cst_aging,hold_slack_ns,0.011995
lugenda_cst_aging,max_delays_ns,2.664
lugenda_cst_aging,period_ns,0.888
lugenda_cst_aging,power_mw,326.617
lugenda_cst_aging,setup_slack_ns,0.062199
lugenda_cst_aging,synth_cells,4933
lugenda_cst_aging,timed_endpoints,6018
lugenda_cst_aging,wire_length_um,125284
lugenda_cst_e2,bench_cycles,67942
lugenda_cst_e2,bench_output_msps,140.766
lugenda_cst_e2,bench_stream_end_ns,60303.2
lugenda_cst_e2,bench_stream_start_ns,58065.4
lugenda_cst_e2,cell_area_um2,1315.86
lugenda_cst_e2,core_area_um2,190583
lugenda_cst_e2,die_area_um2,190583
lugenda_cst_e2,excepted_endpoints,38
lugenda_cst_e2,exceptions,7
lugenda_cst_e2,hold_slack_ns,0.009727
lugenda_cst_e2,max_delays_ns,2.664
lugenda_cst_e2,period_ns,0.888
lugenda_cst_e2,power_mw,220.817
lugenda_cst_e2,setup_slack_ns,0.09318
lugenda_cst_e2,synth_cells,4842
lugenda_cst_e2,timed_endpoints,5882
lugenda_cst_e2,wire_length_um,113067
lugenda_cst_e2_swap_fix,bench_cycles,67942
lugenda_cst_e2_swap_fix,bench_output_msps,140.766
lugenda_cst_e2_swap_fix,bench_stream_end_ns,60303.2
lugenda_cst_e2_swap_fix,bench_stream_start_ns,58065.4
lugenda_cst_e2_swap_fix,cell_area_um2,1316.12
lugenda_cst_e2_swap_fix,core_area_um2,190583
lugenda_cst_e2_swap_fix,die_area_um2,190583
lugenda_cst_e2_swap_fix,eco_edits,3
lugenda_cst_e2_swap_fix,eco_moves,0
lugenda_cst_e2_swap_fix,excepted_endpoints,38
lugenda_cst_e2_swap_fix,exceptions,7
lugenda_cst_e2_swap_fix,hold_slack_ns,0.009727
lugenda_cst_e2_swap_fix,max_delays_ns,2.664
lugenda_cst_e2_swap_fix,period_ns,0.888
lugenda_cst_e2_swap_fix,power_mw,220.817
lugenda_cst_e2_swap_fix,setup_slack_ns,0.09318
lugenda_cst_e2_swap_fix,synth_cells,4818
lugenda_cst_e2_swap_fix,timed_endpoints,5882
lugenda_cst_e2_swap_fix,wire_length_um,113069
lugenda_cst_swap_fix,bench_cycles,99964
lugenda_cst_swap_fix,bench_output_msps,140.766
lugenda_cst_swap_fix,bench_stream_end_ns,88738.7
lugenda_cst_swap_fix,bench_stream_start_ns,86501
lugenda_cst_swap_fix,cell_area_um2,1225.35
lugenda_cst_swap_fix,core_area_um2,278235
lugenda_cst_swap_fix,die_area_um2,278235
lugenda_cst_swap_fix,eco_edits,1
lugenda_cst_swap_fix,eco_moves,0
lugenda_cst_swap_fix,excepted_endpoints,38
lugenda_cst_swap_fix,exceptions,7
lugenda_cst_swap_fix,hold_slack_ns,0.011995
lugenda_cst_swap_fix,max_delays_ns,2.664
lugenda_cst_swap_fix,period_ns,0.888
lugenda_cst_swap_fix,power_mw,326.617
lugenda_cst_swap_fix,setup_slack_ns,0.062199
lugenda_cst_swap_fix,synth_cells,4917
lugenda_cst_swap_fix,timed_endpoints,6018
lugenda_cst_swap_fix,wire_length_um,125288
lugenda_tile,bench_cycles,99964
lugenda_tile,bench_output_msps,140.766
lugenda_tile,bench_stream_end_ns,88738.7
lugenda_tile,bench_stream_start_ns,86501
lugenda_tile,cell_area_um2,6084.99
lugenda_tile,core_area_um2,20988.9
lugenda_tile,die_area_um2,30459.8
lugenda_tile,excepted_endpoints,0
lugenda_tile,exceptions,2
lugenda_tile,hold_slack_ns,0.017304
lugenda_tile,period_ns,0.888
lugenda_tile,power_mw,40.4873
lugenda_tile,setup_slack_ns,0.02956
lugenda_tile,synth_cells,25006
lugenda_tile,timed_endpoints,40392
lugenda_tile,wire_length_um,256392
lugenda_tile_aging,bench_cycles,99964
lugenda_tile_aging,bench_output_msps,140.766
lugenda_tile_aging,bench_stream_end_ns,88738.7
lugenda_tile_aging,bench_stream_start_ns,86501
lugenda_tile_aging,cell_area_um2,6085.05
lugenda_tile_aging,core_area_um2,20988.9
lugenda_tile_aging,die_area_um2,30459.8
lugenda_tile_aging,eco_edits,107
lugenda_tile_aging,eco_moves,0
lugenda_tile_aging,excepted_endpoints,0
lugenda_tile_aging,exceptions,2
lugenda_tile_aging,hold_slack_ns,0.008946
lugenda_tile_aging,period_ns,0.888
lugenda_tile_aging,power_mw,40.4878
lugenda_tile_aging,setup_slack_ns,0.02956
lugenda_tile_aging,synth_cells,25006
lugenda_tile_aging,timed_endpoints,40392
lugenda_tile_aging,wire_length_um,256392
lugenda_tile_e2,bench_cycles,67942
lugenda_tile_e2,bench_output_msps,140.766
lugenda_tile_e2,bench_stream_end_ns,60303.2
lugenda_tile_e2,bench_stream_start_ns,58065.4
lugenda_tile_e2,cell_area_um2,4184.42
lugenda_tile_e2,core_area_um2,20328.5
lugenda_tile_e2,die_area_um2,20328.5
lugenda_tile_e2,excepted_endpoints,0
lugenda_tile_e2,exceptions,2
lugenda_tile_e2,hold_slack_ns,0.006535
lugenda_tile_e2,period_ns,0.888
lugenda_tile_e2,power_mw,27.2707
lugenda_tile_e2,setup_slack_ns,0.036202
lugenda_tile_e2,synth_cells,16956
lugenda_tile_e2,timed_endpoints,27078
lugenda_tile_e2,wire_length_um,164807
