name,figure,value
fp_lane,bench_ray_latency_cycles,77
fp_lane,bench_result_interval_cycles,32
fp_lane,bench_virus_end_ns,19368.7
fp_lane,bench_virus_start_ns,19354.4
fp_lane,cell_area_um2,6372.82
fp_lane,core_area_um2,26025.7
fp_lane,die_area_um2,26277.8
fp_lane,excepted_endpoints,0
fp_lane,exceptions,2
fp_lane,hold_slack_ns,0.004343
fp_lane,period_ns,0.893
fp_lane,power_mw,64.5506
fp_lane,setup_slack_ns,0.001026
fp_lane,synth_cells,46078
fp_lane,timed_endpoints,33746
fp_lane,wire_length_um,212782
syenite_fp,bench_ray_latency_cycles,77
syenite_fp,bench_result_interval_cycles,32
syenite_fp,bench_virus_end_ns,19368.7
syenite_fp,bench_virus_start_ns,19354.4
syenite_fp,cell_area_um2,5211.14
syenite_fp,core_area_um2,269938
syenite_fp,die_area_um2,270738
syenite_fp,excepted_endpoints,486
syenite_fp,exceptions,10
syenite_fp,hold_slack_ns,0.003644
syenite_fp,max_delays_ns,0.893
syenite_fp,period_ns,0.893
syenite_fp,power_mw,531.947
syenite_fp,setup_slack_ns,0.010678
syenite_fp,synth_cells,24039
syenite_fp,timed_endpoints,77557
syenite_fp,wire_length_um,645473
