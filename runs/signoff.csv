name,figure,value
mangerite,bench_latency_cycles,17
mangerite,bench_pixels_per_cycle,1
mangerite,cell_area_um2,463427
mangerite,core_area_um2,2.93621e+06
mangerite,die_area_um2,3.01414e+06
mangerite,excepted_endpoints,350
mangerite,exceptions,14
mangerite,hold_slack_ns,0.089399
mangerite,max_delays_ns,34.14
mangerite,period_ns,7.14
mangerite,power_mw,9.30708
mangerite,setup_slack_ns,0.28483
mangerite,synth_cells,26296
mangerite,throughput_mpixel_s,140.056
mangerite,timed_endpoints,13620
mangerite,wire_length_um,2.10761e+06
