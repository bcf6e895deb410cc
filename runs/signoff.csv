name,figure,value
calpe_mpt,bench_steer_latency_cycles,1074
calpe_mpt,bench_throughput_pct,100
calpe_mpt,cell_area_um2,9357.18
calpe_mpt,core_area_um2,33019.6
calpe_mpt,die_area_um2,33830.7
calpe_mpt,excepted_endpoints,3446
calpe_mpt,exceptions,16
calpe_mpt,hold_slack_ns,0.007779
calpe_mpt,max_delays_ns,0.941
calpe_mpt,period_ns,0.941176
calpe_mpt,power_mw,65.8918
calpe_mpt,setup_slack_ns,0.008637
calpe_mpt,synth_cells,66346
calpe_mpt,timed_endpoints,29003
calpe_mpt,wire_length_um,318892
calpe_mpt_eco1,bench_steer_latency_cycles,1074
calpe_mpt_eco1,bench_throughput_pct,100
calpe_mpt_eco1,cell_area_um2,9357.9
calpe_mpt_eco1,core_area_um2,33019.6
calpe_mpt_eco1,die_area_um2,33830.7
calpe_mpt_eco1,excepted_endpoints,3446
calpe_mpt_eco1,exceptions,16
calpe_mpt_eco1,hold_slack_ns,0.007659
calpe_mpt_eco1,max_delays_ns,0.941
calpe_mpt_eco1,period_ns,0.941176
calpe_mpt_eco1,power_mw,65.8923
calpe_mpt_eco1,setup_slack_ns,0.009058
calpe_mpt_eco1,synth_cells,65786
calpe_mpt_eco1,timed_endpoints,29003
calpe_mpt_eco1,wire_length_um,319187
