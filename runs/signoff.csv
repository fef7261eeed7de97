name,figure,value
finfoot_ssc,bench_payload_words_per_slot,227
finfoot_ssc,bench_servo_latency_cycles,7
finfoot_ssc,cell_area_um2,11654.2
finfoot_ssc,core_area_um2,43002.3
finfoot_ssc,die_area_um2,43990
finfoot_ssc,excepted_endpoints,9696
finfoot_ssc,exceptions,32
finfoot_ssc,hold_slack_ns,0.008866
finfoot_ssc,max_delays_ns,13.9111
finfoot_ssc,period_ns,0.711111
finfoot_ssc,power_mw,119.793
finfoot_ssc,setup_slack_ns,0.012855
finfoot_ssc,synth_cells,63968
finfoot_ssc,timed_endpoints,68152
finfoot_ssc,wire_length_um,606435
