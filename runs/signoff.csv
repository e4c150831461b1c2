name,figure,value
pob_part-base,bench_grant_to_drain_cycles,3
pob_part-base,bench_part_stream_total_gbps,157.1
pob_part-base,bench_stream_gbps,230.4
pob_part-base,cell_area_um2,3435.44
pob_part-base,core_area_um2,16221.4
pob_part-base,die_area_um2,16221.4
pob_part-base,excepted_endpoints,0
pob_part-base,exceptions,2
pob_part-base,hold_slack_ns,0.005881
pob_part-base,period_ns,1.111
pob_part-base,power_mw,27.9965
pob_part-base,setup_slack_ns,0.05409
pob_part-base,synth_cells,16262
pob_part-base,timed_endpoints,24388
pob_part-base,wire_length_um,201022
pob_part-eco1,bench_grant_to_drain_cycles,3
pob_part-eco1,bench_part_stream_total_gbps,163.1
pob_part-eco1,bench_stream_gbps,230.4
pob_part-eco1,cell_area_um2,3659.57
pob_part-eco1,core_area_um2,16221.4
pob_part-eco1,die_area_um2,16221.4
pob_part-eco1,excepted_endpoints,0
pob_part-eco1,exceptions,2
pob_part-eco1,hold_slack_ns,0.005005
pob_part-eco1,period_ns,1.111
pob_part-eco1,power_mw,29.2281
pob_part-eco1,setup_slack_ns,0.022759
pob_part-eco1,synth_cells,17100
pob_part-eco1,timed_endpoints,25436
pob_part-eco1,wire_length_um,220690
pob_part-final,bench_grant_to_drain_cycles,3
pob_part-final,bench_part_stream_total_gbps,163.1
pob_part-final,bench_stream_gbps,230.4
pob_part-final,cell_area_um2,3668.81
pob_part-final,core_area_um2,16221.4
pob_part-final,die_area_um2,16221.4
pob_part-final,excepted_endpoints,0
pob_part-final,exceptions,2
pob_part-final,hold_slack_ns,0.007314
pob_part-final,period_ns,1.111
pob_part-final,power_mw,28.7391
pob_part-final,setup_slack_ns,0.035454
pob_part-final,synth_cells,17656
pob_part-final,timed_endpoints,25454
pob_part-final,wire_length_um,221812
pob_top-base,bench_handoff_cycles,5
pob_top-base,bench_stream_gbps,230.42
pob_top-base,bench_stream_total_gbps,182.18
pob_top-base,cell_area_um2,5901.07
pob_top-base,core_area_um2,176366
pob_top-base,die_area_um2,176366
pob_top-base,excepted_endpoints,572
pob_top-base,exceptions,8
pob_top-base,hold_slack_ns,0.015134
pob_top-base,max_delays_ns,1.111
pob_top-base,period_ns,1.111
pob_top-base,power_mw,230.577
pob_top-base,setup_slack_ns,0.056082
pob_top-base,synth_cells,17244
pob_top-base,timed_endpoints,40218
pob_top-base,wire_length_um,941731
pob_top-eco1,bench_handoff_cycles,5
pob_top-eco1,bench_stream_gbps,230.42
pob_top-eco1,bench_stream_total_gbps,182.18
pob_top-eco1,cell_area_um2,6414.11
pob_top-eco1,core_area_um2,176366
pob_top-eco1,die_area_um2,176366
pob_top-eco1,excepted_endpoints,572
pob_top-eco1,exceptions,8
pob_top-eco1,hold_slack_ns,0.011548
pob_top-eco1,max_delays_ns,1.111
pob_top-eco1,period_ns,1.111
pob_top-eco1,power_mw,240.503
pob_top-eco1,setup_slack_ns,0.011891
pob_top-eco1,synth_cells,17156
pob_top-eco1,timed_endpoints,40218
pob_top-eco1,wire_length_um,985887
pob_top-final,bench_handoff_cycles,5
pob_top-final,bench_stream_gbps,230.42
pob_top-final,bench_stream_total_gbps,182.18
pob_top-final,cell_area_um2,5795.89
pob_top-final,core_area_um2,176366
pob_top-final,die_area_um2,176366
pob_top-final,excepted_endpoints,572
pob_top-final,exceptions,8
pob_top-final,hold_slack_ns,0.013311
pob_top-final,max_delays_ns,1.111
pob_top-final,period_ns,1.111
pob_top-final,power_mw,236.565
pob_top-final,setup_slack_ns,0.098022
pob_top-final,synth_cells,17359
pob_top-final,timed_endpoints,40218
pob_top-final,wire_length_um,928906
