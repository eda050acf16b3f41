name,figure,value
voice_array,bench_slot_latency_cycles,24
voice_array,bench_strobe_to_last_beat_cycles,2088
voice_array,bench_voices_per_frame,512
voice_array,bench_workload_end_ns,774844
voice_array,bench_workload_start_ns,652717
voice_array,cell_area_um2,1.35892e+06
voice_array,core_area_um2,6.24207e+06
voice_array,die_area_um2,6.35399e+06
voice_array,excepted_endpoints,34
voice_array,exceptions,17
voice_array,hold_slack_ns,0.044222
voice_array,max_delays_ns,8.51
voice_array,period_ns,8.51
voice_array,power_mw,88.3233
voice_array,setup_slack_ns,0.039614
voice_array,synth_cells,109838
voice_array,timed_endpoints,70885
voice_array,wire_length_um,6.79696e+06
