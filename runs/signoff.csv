name,figure,value
asrc_stream,bench_output_msps,112
asrc_stream,bench_steady_end_ns,632489
asrc_stream,bench_steady_start_ns,523409
asrc_stream,cell_area_um2,249948
asrc_stream,core_area_um2,798525
asrc_stream,die_area_um2,812202
asrc_stream,excepted_endpoints,98
asrc_stream,exceptions,11
asrc_stream,hold_slack_ns,0.085376
asrc_stream,max_delays_ns,4
asrc_stream,period_ns,7.272
asrc_stream,power_mw,40.7004
asrc_stream,setup_slack_ns,0.724383
asrc_stream,synth_cells,15066
asrc_stream,timed_endpoints,6770
asrc_stream,wire_length_um,611737
