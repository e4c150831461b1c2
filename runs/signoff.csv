name,figure,value
pob_part-base,bench_grant_to_drain_cycles,3
pob_part-base,bench_part_stream_total_gbps,157.1
pob_part-base,bench_stream_gbps,230.4
pob_part-base,cell_area_um2,3613.9
pob_part-base,core_area_um2,16221.4
pob_part-base,die_area_um2,16221.4
pob_part-base,excepted_endpoints,0
pob_part-base,exceptions,2
pob_part-base,hold_slack_ns,0.007331
pob_part-base,period_ns,1.111
pob_part-base,power_mw,28.0475
pob_part-base,setup_slack_ns,0.003206
pob_part-base,synth_cells,15825
pob_part-base,timed_endpoints,24200
pob_part-base,wire_length_um,194179
