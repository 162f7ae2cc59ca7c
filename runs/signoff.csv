name,figure,value
sqrd,bench_read_latency,4
sqrd,bench_ready_low_percent,2.785
sqrd,bench_steady_from_ns,5307
sqrd,bench_steady_to_ns,38119.4
sqrd,bench_tone_cycles,32
sqrd,bench_tone_cycles_accepted,32
sqrd,cell_area_um2,6436.5
sqrd,core_area_um2,111246
sqrd,die_area_um2,113374
sqrd,excepted_endpoints,10404
sqrd,exceptions,16
sqrd,hold_slack_ns,-0.039429
sqrd,max_delays_ns,21.2825
sqrd,period_ns,1.01725
sqrd,power_mw,89.9525
sqrd,setup_slack_ns,-0.188714
sqrd,synth_cells,36382
sqrd,timed_endpoints,33995
sqrd,wire_length_um,1.25714e+06
sqrd_lane,bench_read_latency,4
sqrd_lane,bench_ready_low_percent,2.785
sqrd_lane,bench_steady_from_ns,5307
sqrd_lane,bench_steady_to_ns,38119.4
sqrd_lane,bench_tone_cycles,32
sqrd_lane,bench_tone_cycles_accepted,32
sqrd_lane,cell_area_um2,7299.59
sqrd_lane,core_area_um2,11945.1
sqrd_lane,die_area_um2,12247.2
sqrd_lane,excepted_endpoints,6154
sqrd_lane,exceptions,5
sqrd_lane,hold_slack_ns,0.003457
sqrd_lane,period_ns,1.01725
sqrd_lane,power_mw,12.4345
sqrd_lane,setup_slack_ns,0.008983
sqrd_lane,synth_cells,53381
sqrd_lane,timed_endpoints,19587
sqrd_lane,wire_length_um,301238
