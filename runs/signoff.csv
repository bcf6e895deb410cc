name,figure,value
calpe_mpt,bench_steer_latency_cycles,1074
calpe_mpt,bench_throughput_pct,100
calpe_mpt,cell_area_um2,9389
calpe_mpt,core_area_um2,33019.6
calpe_mpt,die_area_um2,33830.7
calpe_mpt,excepted_endpoints,3446
calpe_mpt,exceptions,16
calpe_mpt,hold_slack_ns,0.008332
calpe_mpt,max_delays_ns,0.941
calpe_mpt,period_ns,0.941176
calpe_mpt,power_mw,65.9969
calpe_mpt,setup_slack_ns,0.001186
calpe_mpt,synth_cells,66147
calpe_mpt,timed_endpoints,29127
calpe_mpt,wire_length_um,321798
