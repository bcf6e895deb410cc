name,figure,value
calpe_mpt,bench_steer_latency_cycles,1074
calpe_mpt,bench_throughput_pct,100
calpe_mpt,cell_area_um2,9397.25
calpe_mpt,core_area_um2,33019.6
calpe_mpt,die_area_um2,33830.7
calpe_mpt,excepted_endpoints,3446
calpe_mpt,exceptions,16
calpe_mpt,hold_slack_ns,0.007198
calpe_mpt,max_delays_ns,0.941
calpe_mpt,period_ns,0.941176
calpe_mpt,power_mw,65.8851
calpe_mpt,setup_slack_ns,0.005274
calpe_mpt,synth_cells,66336
calpe_mpt,timed_endpoints,29115
calpe_mpt,wire_length_um,320489
