name,figure,value
sqrd_lane,bench_read_latency,4
sqrd_lane,bench_ready_low_percent,2.785
sqrd_lane,bench_steady_from_ns,5307
sqrd_lane,bench_steady_to_ns,38119.4
sqrd_lane,bench_tone_cycles,32
sqrd_lane,bench_tone_cycles_accepted,32
sqrd_lane,cell_area_um2,7307.93
sqrd_lane,core_area_um2,11945.1
sqrd_lane,die_area_um2,12247.2
sqrd_lane,excepted_endpoints,6154
sqrd_lane,exceptions,5
sqrd_lane,hold_slack_ns,0.008737
sqrd_lane,period_ns,1.01725
sqrd_lane,power_mw,12.4366
sqrd_lane,setup_slack_ns,0.003575
sqrd_lane,synth_cells,53381
sqrd_lane,timed_endpoints,19587
sqrd_lane,wire_length_um,301618
