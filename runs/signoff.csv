name,figure,value
mangerite-reva,bench_latency_cycles,17
mangerite-reva,bench_pixels_per_cycle,1
mangerite-reva,bench_stream_end_ns,395181
mangerite-reva,bench_stream_start_ns,324138
mangerite-reva,cell_area_um2,468625
mangerite-reva,core_area_um2,2.93621e+06
mangerite-reva,die_area_um2,3.01414e+06
mangerite-reva,excepted_endpoints,350
mangerite-reva,exceptions,14
mangerite-reva,hold_slack_ns,0.050586
mangerite-reva,max_delays_ns,34.14
mangerite-reva,period_ns,7.14
mangerite-reva,power_mw,89.7449
mangerite-reva,setup_slack_ns,0.483514
mangerite-reva,synth_cells,26340
mangerite-reva,throughput_mpixel_s,140.056
mangerite-reva,timed_endpoints,13636
mangerite-reva,wire_length_um,2.0956e+06
mangerite-revb,bench_latency_cycles,17
mangerite-revb,bench_pixels_per_cycle,1
mangerite-revb,bench_stream_end_ns,395181
mangerite-revb,bench_stream_start_ns,324138
mangerite-revb,cell_area_um2,468625
mangerite-revb,core_area_um2,2.93621e+06
mangerite-revb,die_area_um2,3.01414e+06
mangerite-revb,excepted_endpoints,350
mangerite-revb,exceptions,14
mangerite-revb,hold_slack_ns,0.050458
mangerite-revb,max_delays_ns,34.14
mangerite-revb,period_ns,7.14
mangerite-revb,power_mw,89.827
mangerite-revb,setup_slack_ns,0.483513
mangerite-revb,synth_cells,26340
mangerite-revb,throughput_mpixel_s,140.056
mangerite-revb,timed_endpoints,13636
mangerite-revb,wire_length_um,2.10522e+06
