name,figure,value
kwango_moe,bench_cut_through_cycles,3
kwango_moe,bench_dispatch_cycles_per_flit,1.031
kwango_moe,bench_lanes,4
kwango_moe,bench_peak_end_ns,2279.8
kwango_moe,bench_peak_start_ns,726.3
kwango_moe,bench_return_cycles_per_flit,4.137
kwango_moe,cell_area_um2,9776.37
kwango_moe,combine_rate_ratio,1.03425
kwango_moe,core_area_um2,36593.3
kwango_moe,die_area_um2,37500
kwango_moe,excepted_endpoints,590
kwango_moe,exceptions,28
kwango_moe,hold_slack_ns,0.000441
kwango_moe,max_delays_ns,1.176
kwango_moe,period_ns,1.176
kwango_moe,power_mw,74.2222
kwango_moe,setup_slack_ns,0.032159
kwango_moe,synth_cells,51330
kwango_moe,timed_endpoints,56984
kwango_moe,wire_length_um,465371
