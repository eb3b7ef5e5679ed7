name,figure,value
asrc_stream,bench_output_msps,112
asrc_stream,bench_steady_end_ns,913145
asrc_stream,bench_steady_start_ns,804065
asrc_stream,cell_area_um2,211991
asrc_stream,core_area_um2,733852
asrc_stream,die_area_um2,746981
asrc_stream,excepted_endpoints,98
asrc_stream,exceptions,11
asrc_stream,hold_slack_ns,0.089897
asrc_stream,max_delays_ns,4
asrc_stream,period_ns,7.272
asrc_stream,power_mw,34.9349
asrc_stream,setup_slack_ns,0.444819
asrc_stream,synth_cells,13570
asrc_stream,timed_endpoints,4860
asrc_stream,wire_length_um,561764
asrc_top,bench_output_msps,112
asrc_top,bench_steady_end_ns,913145
asrc_top,bench_steady_start_ns,804065
asrc_top,cell_area_um2,629519
asrc_top,core_area_um2,3.94741e+06
asrc_top,die_area_um2,4.01654e+06
asrc_top,excepted_endpoints,302
asrc_top,exceptions,15
asrc_top,hold_slack_ns,0.092025
asrc_top,max_delays_ns,4
asrc_top,period_ns,7.272
asrc_top,power_mw,179.627
asrc_top,setup_slack_ns,0.932828
asrc_top,synth_cells,33690
asrc_top,timed_endpoints,21901
asrc_top,wire_length_um,2.11124e+06
asrc_top_eco,bench_output_msps,112.01
asrc_top_eco,bench_steady_end_ns,911582
asrc_top_eco,bench_steady_start_ns,802502
asrc_top_eco,cell_area_um2,605892
asrc_top_eco,core_area_um2,3.94741e+06
asrc_top_eco,die_area_um2,4.01654e+06
asrc_top_eco,excepted_endpoints,302
asrc_top_eco,exceptions,15
asrc_top_eco,hold_slack_ns,0.090875
asrc_top_eco,max_delays_ns,4
asrc_top_eco,period_ns,7.272
asrc_top_eco,power_mw,179.219
asrc_top_eco,setup_slack_ns,0.919638
asrc_top_eco,synth_cells,32581
asrc_top_eco,timed_endpoints,21759
asrc_top_eco,wire_length_um,2.01874e+06
