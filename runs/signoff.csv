name,figure,value
harbinger_oau,bench_alternate_eight_buffers_beats_per_cycle,0.815
harbinger_oau,bench_alternate_two_buffers_beats_per_cycle,0.72
harbinger_oau,bench_bank_run_beats_per_cycle,1
harbinger_oau,bench_cycles,5783
harbinger_oau,bench_oldest_wave_latency_cycles,15
harbinger_oau,bench_one_three_beat_beats_per_cycle,1
harbinger_oau,bench_sustained_beats_per_cycle,1
harbinger_oau,cell_area_um2,12323.6
harbinger_oau,core_area_um2,32578.3
harbinger_oau,die_area_um2,34250.7
harbinger_oau,excepted_endpoints,904
harbinger_oau,exceptions,5
harbinger_oau,hold_slack_ns,0.01432
harbinger_oau,max_delays_ns,1.25
harbinger_oau,period_ns,1.25
harbinger_oau,power_mw,42.6983
harbinger_oau,setup_slack_ns,0.016208
harbinger_oau,synth_cells,82140
harbinger_oau,timed_endpoints,81054
harbinger_oau,wire_length_um,975744
