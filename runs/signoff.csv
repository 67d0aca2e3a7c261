name,figure,value
mangerite-160-reva,bench_latency_cycles,17
mangerite-160-reva,bench_pixels_per_cycle,1
mangerite-160-reva,bench_stream_end_ns,350534
mangerite-160-reva,bench_stream_start_ns,288347
mangerite-160-reva,cell_area_um2,475520
mangerite-160-reva,core_area_um2,2.93621e+06
mangerite-160-reva,die_area_um2,3.01414e+06
mangerite-160-reva,excepted_endpoints,350
mangerite-160-reva,exceptions,14
mangerite-160-reva,hold_slack_ns,0.088131
mangerite-160-reva,max_delays_ns,32.25
mangerite-160-reva,period_ns,6.25
mangerite-160-reva,power_mw,102.411
mangerite-160-reva,setup_slack_ns,0.120382
mangerite-160-reva,synth_cells,27281
mangerite-160-reva,throughput_mpixel_s,160
mangerite-160-reva,timed_endpoints,13636
mangerite-160-reva,wire_length_um,2.13187e+06
mangerite-160-reva-eco1,bench_latency_cycles,17
mangerite-160-reva-eco1,bench_pixels_per_cycle,1
mangerite-160-reva-eco1,bench_stream_end_ns,350534
mangerite-160-reva-eco1,bench_stream_start_ns,288347
mangerite-160-reva-eco1,cell_area_um2,475520
mangerite-160-reva-eco1,core_area_um2,2.93621e+06
mangerite-160-reva-eco1,die_area_um2,3.01414e+06
mangerite-160-reva-eco1,excepted_endpoints,350
mangerite-160-reva-eco1,exceptions,14
mangerite-160-reva-eco1,hold_slack_ns,0.088125
mangerite-160-reva-eco1,max_delays_ns,32.25
mangerite-160-reva-eco1,period_ns,6.25
mangerite-160-reva-eco1,power_mw,102.694
mangerite-160-reva-eco1,setup_slack_ns,0.120283
mangerite-160-reva-eco1,synth_cells,26901
mangerite-160-reva-eco1,throughput_mpixel_s,160
mangerite-160-reva-eco1,timed_endpoints,13636
mangerite-160-reva-eco1,wire_length_um,2.15765e+06
mangerite-160-revb,bench_latency_cycles,17
mangerite-160-revb,bench_pixels_per_cycle,1
mangerite-160-revb,bench_stream_end_ns,350534
mangerite-160-revb,bench_stream_start_ns,288347
mangerite-160-revb,cell_area_um2,475520
mangerite-160-revb,core_area_um2,2.93621e+06
mangerite-160-revb,die_area_um2,3.01414e+06
mangerite-160-revb,excepted_endpoints,350
mangerite-160-revb,exceptions,14
mangerite-160-revb,hold_slack_ns,0.087973
mangerite-160-revb,max_delays_ns,32.25
mangerite-160-revb,period_ns,6.25
mangerite-160-revb,power_mw,102.515
mangerite-160-revb,setup_slack_ns,0.120382
mangerite-160-revb,synth_cells,27281
mangerite-160-revb,throughput_mpixel_s,160
mangerite-160-revb,timed_endpoints,13636
mangerite-160-revb,wire_length_um,2.14224e+06
mangerite-160-revb-eco1,bench_latency_cycles,17
mangerite-160-revb-eco1,bench_pixels_per_cycle,1
mangerite-160-revb-eco1,bench_stream_end_ns,350534
mangerite-160-revb-eco1,bench_stream_start_ns,288347
mangerite-160-revb-eco1,cell_area_um2,475520
mangerite-160-revb-eco1,core_area_um2,2.93621e+06
mangerite-160-revb-eco1,die_area_um2,3.01414e+06
mangerite-160-revb-eco1,excepted_endpoints,350
mangerite-160-revb-eco1,exceptions,14
mangerite-160-revb-eco1,hold_slack_ns,0.087998
mangerite-160-revb-eco1,max_delays_ns,32.25
mangerite-160-revb-eco1,period_ns,6.25
mangerite-160-revb-eco1,power_mw,102.803
mangerite-160-revb-eco1,setup_slack_ns,0.120302
mangerite-160-revb-eco1,synth_cells,26901
mangerite-160-revb-eco1,throughput_mpixel_s,160
mangerite-160-revb-eco1,timed_endpoints,13636
mangerite-160-revb-eco1,wire_length_um,2.16808e+06
mangerite-rect,bench_latency_cycles,17
mangerite-rect,bench_pixels_per_cycle,1
mangerite-rect,bench_stream_end_ns,395181
mangerite-rect,bench_stream_start_ns,324138
mangerite-rect,cell_area_um2,469951
mangerite-rect,core_area_um2,1.78407e+06
mangerite-rect,die_area_um2,1.84422e+06
mangerite-rect,excepted_endpoints,350
mangerite-rect,exceptions,14
mangerite-rect,hold_slack_ns,0.058936
mangerite-rect,max_delays_ns,34.14
mangerite-rect,period_ns,7.14
mangerite-rect,power_mw,88.6611
mangerite-rect,setup_slack_ns,0.447969
mangerite-rect,synth_cells,26456
mangerite-rect,throughput_mpixel_s,140.056
mangerite-rect,timed_endpoints,13636
mangerite-rect,wire_length_um,1.88465e+06
mangerite-reva,bench_latency_cycles,17
mangerite-reva,bench_pixels_per_cycle,1
mangerite-reva,bench_stream_end_ns,395181
mangerite-reva,bench_stream_start_ns,324138
mangerite-reva,cell_area_um2,468150
mangerite-reva,core_area_um2,2.93621e+06
mangerite-reva,die_area_um2,3.01414e+06
mangerite-reva,excepted_endpoints,350
mangerite-reva,exceptions,14
mangerite-reva,hold_slack_ns,0.082487
mangerite-reva,max_delays_ns,34.14
mangerite-reva,period_ns,7.14
mangerite-reva,power_mw,89.2
mangerite-reva,setup_slack_ns,0.568203
mangerite-reva,synth_cells,26340
mangerite-reva,throughput_mpixel_s,140.056
mangerite-reva,timed_endpoints,13636
mangerite-reva,wire_length_um,2.08664e+06
mangerite-reva-eco1,bench_latency_cycles,17
mangerite-reva-eco1,bench_pixels_per_cycle,1
mangerite-reva-eco1,bench_stream_end_ns,395181
mangerite-reva-eco1,bench_stream_start_ns,324138
mangerite-reva-eco1,cell_area_um2,468150
mangerite-reva-eco1,core_area_um2,2.93621e+06
mangerite-reva-eco1,die_area_um2,3.01414e+06
mangerite-reva-eco1,excepted_endpoints,350
mangerite-reva-eco1,exceptions,14
mangerite-reva-eco1,hold_slack_ns,0.082816
mangerite-reva-eco1,max_delays_ns,34.14
mangerite-reva-eco1,period_ns,7.14
mangerite-reva-eco1,power_mw,89.4035
mangerite-reva-eco1,setup_slack_ns,0.562602
mangerite-reva-eco1,synth_cells,26456
mangerite-reva-eco1,throughput_mpixel_s,140.056
mangerite-reva-eco1,timed_endpoints,13636
mangerite-reva-eco1,wire_length_um,2.1085e+06
mangerite-revb,bench_latency_cycles,17
mangerite-revb,bench_pixels_per_cycle,1
mangerite-revb,bench_stream_end_ns,395181
mangerite-revb,bench_stream_start_ns,324138
mangerite-revb,cell_area_um2,468150
mangerite-revb,core_area_um2,2.93621e+06
mangerite-revb,die_area_um2,3.01414e+06
mangerite-revb,excepted_endpoints,350
mangerite-revb,exceptions,14
mangerite-revb,hold_slack_ns,0.082678
mangerite-revb,max_delays_ns,34.14
mangerite-revb,period_ns,7.14
mangerite-revb,power_mw,89.2809
mangerite-revb,setup_slack_ns,0.566966
mangerite-revb,synth_cells,26340
mangerite-revb,throughput_mpixel_s,140.056
mangerite-revb,timed_endpoints,13636
mangerite-revb,wire_length_um,2.09578e+06
mangerite-revb-eco1,bench_latency_cycles,17
mangerite-revb-eco1,bench_pixels_per_cycle,1
mangerite-revb-eco1,bench_stream_end_ns,395181
mangerite-revb-eco1,bench_stream_start_ns,324138
mangerite-revb-eco1,cell_area_um2,468150
mangerite-revb-eco1,core_area_um2,2.93621e+06
mangerite-revb-eco1,die_area_um2,3.01414e+06
mangerite-revb-eco1,excepted_endpoints,350
mangerite-revb-eco1,exceptions,14
mangerite-revb-eco1,hold_slack_ns,0.082833
mangerite-revb-eco1,max_delays_ns,34.14
mangerite-revb-eco1,period_ns,7.14
mangerite-revb-eco1,power_mw,89.49
mangerite-revb-eco1,setup_slack_ns,0.558068
mangerite-revb-eco1,synth_cells,26456
mangerite-revb-eco1,throughput_mpixel_s,140.056
mangerite-revb-eco1,timed_endpoints,13636
mangerite-revb-eco1,wire_length_um,2.11764e+06
