name,figure,value
filbert_iex,bench_clusters_per_kcycle,2000
filbert_iex,bench_fiducial_loop_cycles,127
filbert_iex,bench_line_latency_cycles,272
filbert_iex,bench_publish_wait_cycles,1
filbert_iex,bench_updates_clusters_per_kcycle,1999.6
filbert_iex,cell_area_um2,998492
filbert_iex,core_area_um2,8.62789e+06
filbert_iex,die_area_um2,8.657e+06
filbert_iex,excepted_endpoints,14764
filbert_iex,exceptions,8
filbert_iex,hold_slack_ns,0.029098
filbert_iex,max_delays_ns,26.45
filbert_iex,period_ns,6.45
filbert_iex,power_mw,311.029
filbert_iex,setup_slack_ns,0.173581
filbert_iex,synth_cells,45153
filbert_iex,timed_endpoints,40788
filbert_iex,wire_length_um,5.08455e+06
iex_channel,bench_clusters_per_kcycle,2000
iex_channel,bench_fiducial_loop_cycles,127
iex_channel,bench_line_latency_cycles,272
iex_channel,bench_publish_wait_cycles,1
iex_channel,bench_updates_clusters_per_kcycle,1999.6
iex_channel,cell_area_um2,652143
iex_channel,core_area_um2,1.68294e+06
iex_channel,die_area_um2,1.69686e+06
iex_channel,excepted_endpoints,268
iex_channel,exceptions,8
iex_channel,hold_slack_ns,0.080491
iex_channel,max_delays_ns,6.45
iex_channel,period_ns,6.45
iex_channel,power_mw,65.3909
iex_channel,setup_slack_ns,0.046831
iex_channel,synth_cells,38369
iex_channel,timed_endpoints,19306
iex_channel,wire_length_um,2.84833e+06
