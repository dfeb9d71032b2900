name,figure,value
onawa_pic,bench_cycles,10122
onawa_pic,bench_notice_latency_cycles,23
onawa_pic,bench_segment_phase_end_ns,10055.5
onawa_pic,bench_segment_phase_start_ns,2056.5
onawa_pic,bench_segments_per_cycle,2
onawa_pic,cell_area_um2,13855.1
onawa_pic,core_area_um2,42591.1
onawa_pic,die_area_um2,44681.3
onawa_pic,excepted_endpoints,4
onawa_pic,exceptions,6
onawa_pic,hold_slack_ns,0.004463
onawa_pic,max_delays_ns,0.2
onawa_pic,period_ns,1
onawa_pic,power_mw,114.228
onawa_pic,setup_slack_ns,0.005452
onawa_pic,synth_cells,88045
onawa_pic,timed_endpoints,41636
onawa_pic,wire_length_um,489098
onawa_pic_eco1,bench_cycles,10122
onawa_pic_eco1,bench_notice_latency_cycles,23
onawa_pic_eco1,bench_segment_phase_end_ns,10055.5
onawa_pic_eco1,bench_segment_phase_start_ns,2056.5
onawa_pic_eco1,bench_segments_per_cycle,2
onawa_pic_eco1,cell_area_um2,13870.4
onawa_pic_eco1,core_area_um2,42591.1
onawa_pic_eco1,die_area_um2,44681.3
onawa_pic_eco1,excepted_endpoints,4
onawa_pic_eco1,exceptions,6
onawa_pic_eco1,hold_slack_ns,0.009227
onawa_pic_eco1,max_delays_ns,0.2
onawa_pic_eco1,period_ns,1
onawa_pic_eco1,power_mw,114.263
onawa_pic_eco1,setup_slack_ns,0.005452
onawa_pic_eco1,synth_cells,87956
onawa_pic_eco1,timed_endpoints,41636
onawa_pic_eco1,wire_length_um,489907
onawa_pic_eco2,bench_cycles,10122
onawa_pic_eco2,bench_notice_latency_cycles,23
onawa_pic_eco2,bench_segment_phase_end_ns,10055.5
onawa_pic_eco2,bench_segment_phase_start_ns,2056.5
onawa_pic_eco2,bench_segments_per_cycle,2
onawa_pic_eco2,cell_area_um2,13972.6
onawa_pic_eco2,core_area_um2,42591.1
onawa_pic_eco2,die_area_um2,44681.3
onawa_pic_eco2,excepted_endpoints,4
onawa_pic_eco2,exceptions,6
onawa_pic_eco2,hold_slack_ns,0.008702
onawa_pic_eco2,max_delays_ns,0.2
onawa_pic_eco2,period_ns,1
onawa_pic_eco2,power_mw,114.266
onawa_pic_eco2,setup_slack_ns,0.005483
onawa_pic_eco2,synth_cells,109526
onawa_pic_eco2,timed_endpoints,41636
onawa_pic_eco2,wire_length_um,490583
