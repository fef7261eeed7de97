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
finfoot_ssc_100g,bench_payload_words_per_slot,227
finfoot_ssc_100g,bench_servo_latency_cycles,7
finfoot_ssc_100g,cell_area_um2,11960.5
finfoot_ssc_100g,core_area_um2,43002.3
finfoot_ssc_100g,die_area_um2,43990
finfoot_ssc_100g,excepted_endpoints,10240
finfoot_ssc_100g,exceptions,32
finfoot_ssc_100g,hold_slack_ns,0.010178
finfoot_ssc_100g,max_delays_ns,13.84
finfoot_ssc_100g,period_ns,0.64
finfoot_ssc_100g,power_mw,106.764
finfoot_ssc_100g,setup_slack_ns,0.014851
finfoot_ssc_100g,synth_cells,66010
finfoot_ssc_100g,timed_endpoints,69936
finfoot_ssc_100g,wire_length_um,592693
finfoot_ssc_eco1,bench_payload_words_per_slot,227
finfoot_ssc_eco1,bench_servo_latency_cycles,7
finfoot_ssc_eco1,cell_area_um2,11712.8
finfoot_ssc_eco1,core_area_um2,43002.3
finfoot_ssc_eco1,die_area_um2,43990
finfoot_ssc_eco1,excepted_endpoints,9716
finfoot_ssc_eco1,exceptions,32
finfoot_ssc_eco1,hold_slack_ns,0.009935
finfoot_ssc_eco1,max_delays_ns,13.9111
finfoot_ssc_eco1,period_ns,0.711111
finfoot_ssc_eco1,power_mw,119.856
finfoot_ssc_eco1,setup_slack_ns,0.010116
finfoot_ssc_eco1,synth_cells,64101
finfoot_ssc_eco1,timed_endpoints,68170
finfoot_ssc_eco1,wire_length_um,630250
finfoot_ssc_eco2,bench_payload_words_per_slot,227
finfoot_ssc_eco2,bench_servo_latency_cycles,7
finfoot_ssc_eco2,cell_area_um2,11707.3
finfoot_ssc_eco2,core_area_um2,43002.3
finfoot_ssc_eco2,die_area_um2,43990
finfoot_ssc_eco2,excepted_endpoints,9716
finfoot_ssc_eco2,exceptions,32
finfoot_ssc_eco2,hold_slack_ns,0.009935
finfoot_ssc_eco2,max_delays_ns,13.9111
finfoot_ssc_eco2,period_ns,0.711111
finfoot_ssc_eco2,power_mw,119.769
finfoot_ssc_eco2,setup_slack_ns,0.010313
finfoot_ssc_eco2,synth_cells,64101
finfoot_ssc_eco2,timed_endpoints,68170
finfoot_ssc_eco2,wire_length_um,630250
finfoot_ssc_rel31,bench_payload_words_per_slot,227
finfoot_ssc_rel31,bench_servo_latency_cycles,7
finfoot_ssc_rel31,cell_area_um2,12090.4
finfoot_ssc_rel31,core_area_um2,43002.3
finfoot_ssc_rel31,die_area_um2,43990
finfoot_ssc_rel31,excepted_endpoints,10342
finfoot_ssc_rel31,exceptions,32
finfoot_ssc_rel31,hold_slack_ns,0.010118
finfoot_ssc_rel31,max_delays_ns,13.84
finfoot_ssc_rel31,period_ns,0.64
finfoot_ssc_rel31,power_mw,107.2
finfoot_ssc_rel31,setup_slack_ns,0.017426
finfoot_ssc_rel31,synth_cells,67166
finfoot_ssc_rel31,timed_endpoints,70039
finfoot_ssc_rel31,wire_length_um,603190
finfoot_ssc_rel32,bench_payload_words_per_slot,227
finfoot_ssc_rel32,bench_servo_latency_cycles,7
finfoot_ssc_rel32,cell_area_um2,12127.9
finfoot_ssc_rel32,core_area_um2,43002.3
finfoot_ssc_rel32,die_area_um2,43990
finfoot_ssc_rel32,excepted_endpoints,10344
finfoot_ssc_rel32,exceptions,32
finfoot_ssc_rel32,hold_slack_ns,0.010449
finfoot_ssc_rel32,max_delays_ns,13.84
finfoot_ssc_rel32,period_ns,0.64
finfoot_ssc_rel32,power_mw,107.61
finfoot_ssc_rel32,setup_slack_ns,0.013709
finfoot_ssc_rel32,synth_cells,67064
finfoot_ssc_rel32,timed_endpoints,70044
finfoot_ssc_rel32,wire_length_um,602889
finfoot_ssc_rev2,bench_payload_words_per_slot,227
finfoot_ssc_rev2,bench_servo_latency_cycles,7
finfoot_ssc_rev2,cell_area_um2,11713.1
finfoot_ssc_rev2,core_area_um2,43002.3
finfoot_ssc_rev2,die_area_um2,43990
finfoot_ssc_rev2,excepted_endpoints,9710
finfoot_ssc_rev2,exceptions,32
finfoot_ssc_rev2,hold_slack_ns,0.01136
finfoot_ssc_rev2,max_delays_ns,13.9111
finfoot_ssc_rev2,period_ns,0.711111
finfoot_ssc_rev2,power_mw,104.016
finfoot_ssc_rev2,setup_slack_ns,0.008929
finfoot_ssc_rev2,synth_cells,64452
finfoot_ssc_rev2,timed_endpoints,68215
finfoot_ssc_rev2,wire_length_um,604191
