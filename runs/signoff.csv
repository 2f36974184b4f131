name,figure,value
ebs_tile,bench_steady_end_ns,67642.4
ebs_tile,bench_steady_start_ns,28592.4
ebs_tile,bench_throughput_words_per_cycle,8
ebs_tile,cell_area_um2,707289
ebs_tile,core_area_um2,1.902e+06
ebs_tile,die_area_um2,1.92574e+06
ebs_tile,excepted_endpoints,0
ebs_tile,exceptions,2
ebs_tile,hold_slack_ns,0.072852
ebs_tile,period_ns,7.81
ebs_tile,power_mw,47.5588
ebs_tile,setup_slack_ns,0.29161
ebs_tile,synth_cells,21610
ebs_tile,timed_endpoints,44374
ebs_tile,wire_length_um,2.31844e+06
ebs_top,bench_steady_end_ns,67642.4
ebs_top,bench_steady_start_ns,28592.4
ebs_top,bench_throughput_words_per_cycle,8
ebs_top,cell_area_um2,385698
ebs_top,core_area_um2,8.7059e+06
ebs_top,die_area_um2,8.83274e+06
ebs_top,excepted_endpoints,6606
ebs_top,exceptions,27
ebs_top,hold_slack_ns,0.091825
ebs_top,max_delays_ns,72.81
ebs_top,period_ns,7.81
ebs_top,power_mw,207.848
ebs_top,setup_slack_ns,0.769164
ebs_top,synth_cells,14787
ebs_top,timed_endpoints,20220
ebs_top,wire_length_um,1.82834e+06
