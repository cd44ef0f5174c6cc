name,figure,value
lpm_fe,bench_busy_from_ns,2981
lpm_fe,bench_busy_to_ns,10755
lpm_fe,bench_cycles,12396
lpm_fe,bench_hostroutes_v4_latency_cycles,43
lpm_fe,bench_lanes,4
lpm_fe,bench_pass_cycles,23
lpm_fe,bench_sametable_v4_per_kcycle,2000
lpm_fe,bench_solo_worst_passes,26
lpm_fe,bench_v4_latency_cycles,43
lpm_fe,bench_v4_per_kcycle,2000
lpm_fe,bench_v6_per_kcycle,1000
lpm_fe,bench_worst_passes,10
lpm_fe,cell_area_um2,4628.17
lpm_fe,core_area_um2,12476.3
lpm_fe,die_area_um2,13180.3
lpm_fe,excepted_endpoints,0
lpm_fe,exceptions,1
lpm_fe,hold_slack_ns,0.005338
lpm_fe,period_ns,0.8889
lpm_fe,power_mw,99.7908
lpm_fe,setup_slack_ns,0.016867
lpm_fe,synth_cells,20205
lpm_fe,timed_endpoints,28084
lpm_fe,wire_length_um,269484
lpm_fe-g125,bench_busy_from_ns,2715
lpm_fe-g125,bench_busy_to_ns,9735
lpm_fe-g125,bench_cycles,12444
lpm_fe-g125,bench_hostroutes_v4_latency_cycles,43
lpm_fe-g125,bench_lanes,4
lpm_fe-g125,bench_pass_cycles,23
lpm_fe-g125,bench_sametable_v4_per_kcycle,2000
lpm_fe-g125,bench_solo_worst_passes,26
lpm_fe-g125,bench_v4_latency_cycles,43
lpm_fe-g125,bench_v4_per_kcycle,2000
lpm_fe-g125,bench_v6_per_kcycle,1000
lpm_fe-g125,bench_worst_passes,10
lpm_fe-g125,cell_area_um2,4661.5
lpm_fe-g125,core_area_um2,12476.3
lpm_fe-g125,die_area_um2,13180.3
lpm_fe-g125,excepted_endpoints,0
lpm_fe-g125,exceptions,1
lpm_fe-g125,hold_slack_ns,0.00366
lpm_fe-g125,period_ns,0.8
lpm_fe-g125,power_mw,108.91
lpm_fe-g125,setup_slack_ns,0.010149
lpm_fe-g125,synth_cells,20205
lpm_fe-g125,timed_endpoints,28084
lpm_fe-g125,wire_length_um,298087
lpm_stage,bench_busy_from_ns,2981
lpm_stage,bench_busy_to_ns,10755
lpm_stage,bench_cycles,12396
lpm_stage,bench_hostroutes_v4_latency_cycles,43
lpm_stage,bench_lanes,4
lpm_stage,bench_pass_cycles,23
lpm_stage,bench_sametable_v4_per_kcycle,2000
lpm_stage,bench_solo_worst_passes,26
lpm_stage,bench_v4_latency_cycles,43
lpm_stage,bench_v4_per_kcycle,2000
lpm_stage,bench_v6_per_kcycle,1000
lpm_stage,bench_worst_passes,10
lpm_stage,cell_area_um2,3072.18
lpm_stage,core_area_um2,15404.8
lpm_stage,die_area_um2,16205.7
lpm_stage,excepted_endpoints,0
lpm_stage,exceptions,1
lpm_stage,hold_slack_ns,0.009919
lpm_stage,period_ns,0.8889
lpm_stage,power_mw,51.6624
lpm_stage,setup_slack_ns,0.026123
lpm_stage,synth_cells,13351
lpm_stage,timed_endpoints,19160
lpm_stage,wire_length_um,306211
lpm_stage-g125,bench_busy_from_ns,2715
lpm_stage-g125,bench_busy_to_ns,9735
lpm_stage-g125,bench_cycles,12444
lpm_stage-g125,bench_hostroutes_v4_latency_cycles,43
lpm_stage-g125,bench_lanes,4
lpm_stage-g125,bench_pass_cycles,23
lpm_stage-g125,bench_sametable_v4_per_kcycle,2000
lpm_stage-g125,bench_solo_worst_passes,26
lpm_stage-g125,bench_v4_latency_cycles,43
lpm_stage-g125,bench_v4_per_kcycle,2000
lpm_stage-g125,bench_v6_per_kcycle,1000
lpm_stage-g125,bench_worst_passes,10
lpm_stage-g125,cell_area_um2,3194.14
lpm_stage-g125,core_area_um2,15404.8
lpm_stage-g125,die_area_um2,16205.7
lpm_stage-g125,excepted_endpoints,0
lpm_stage-g125,exceptions,1
lpm_stage-g125,hold_slack_ns,0.003231
lpm_stage-g125,period_ns,0.8
lpm_stage-g125,power_mw,55.9334
lpm_stage-g125,setup_slack_ns,0.002463
lpm_stage-g125,synth_cells,13351
lpm_stage-g125,timed_endpoints,19160
lpm_stage-g125,wire_length_um,327492
lpm_top,bench_busy_from_ns,2981
lpm_top,bench_busy_to_ns,10755
lpm_top,bench_cycles,12396
lpm_top,bench_hostroutes_v4_latency_cycles,43
lpm_top,bench_lanes,4
lpm_top,bench_pass_cycles,23
lpm_top,bench_sametable_v4_per_kcycle,2000
lpm_top,bench_solo_worst_passes,26
lpm_top,bench_v4_latency_cycles,43
lpm_top,bench_v4_per_kcycle,2000
lpm_top,bench_v6_per_kcycle,1000
lpm_top,bench_worst_passes,10
lpm_top,cell_area_um2,930.335
lpm_top,core_area_um2,91256.2
lpm_top,die_area_um2,92428.6
lpm_top,excepted_endpoints,404
lpm_top,exceptions,11
lpm_top,hold_slack_ns,0.001131
lpm_top,max_delays_ns,13.3889
lpm_top,period_ns,0.8889
lpm_top,power_mw,307.901
lpm_top,setup_slack_ns,0.047496
lpm_top,synth_cells,3352
lpm_top,timed_endpoints,19088
lpm_top,v4_per_lane_kcycle,500
lpm_top,v6_per_lane_kcycle,250
lpm_top,wire_length_um,127261
lpm_top-g125,bench_busy_from_ns,2726
lpm_top-g125,bench_busy_to_ns,9748
lpm_top-g125,bench_cycles,12460
lpm_top-g125,bench_hostroutes_v4_latency_cycles,43
lpm_top-g125,bench_lanes,4
lpm_top-g125,bench_pass_cycles,23
lpm_top-g125,bench_sametable_v4_per_kcycle,2000
lpm_top-g125,bench_solo_worst_passes,26
lpm_top-g125,bench_v4_latency_cycles,43
lpm_top-g125,bench_v4_per_kcycle,2000
lpm_top-g125,bench_v6_per_kcycle,1000
lpm_top-g125,bench_worst_passes,10
lpm_top-g125,cell_area_um2,946.417
lpm_top-g125,core_area_um2,91256.2
lpm_top-g125,die_area_um2,92428.6
lpm_top-g125,excepted_endpoints,404
lpm_top-g125,exceptions,11
lpm_top-g125,hold_slack_ns,0.000459
lpm_top-g125,max_delays_ns,13.3
lpm_top-g125,period_ns,0.8
lpm_top-g125,power_mw,334.165
lpm_top-g125,setup_slack_ns,0.017833
lpm_top-g125,synth_cells,3352
lpm_top-g125,timed_endpoints,19088
lpm_top-g125,v4_per_lane_kcycle,500
lpm_top-g125,v6_per_lane_kcycle,250
lpm_top-g125,wire_length_um,128849
