name,figure,value
karun_mp3c,bench_latency_cycles,46
karun_mp3c,bench_sample_cycles,64
karun_mp3c,cell_area_um2,432577
karun_mp3c,core_area_um2,8.9083e+06
karun_mp3c,die_area_um2,9.03867e+06
karun_mp3c,excepted_endpoints,10
karun_mp3c,exceptions,6
karun_mp3c,hold_slack_ns,0.093201
karun_mp3c,max_delays_ns,5
karun_mp3c,period_ns,9.76562
karun_mp3c,power_mw,182.18
karun_mp3c,setup_slack_ns,0.745828
karun_mp3c,synth_cells,24850
karun_mp3c,timed_endpoints,22575
karun_mp3c,wire_length_um,4.67002e+06
mp3c_lane,bench_latency_cycles,46
mp3c_lane,bench_sample_cycles,64
mp3c_lane,cell_area_um2,379027
mp3c_lane,core_area_um2,646719
mp3c_lane,die_area_um2,665552
mp3c_lane,excepted_endpoints,0
mp3c_lane,exceptions,2
mp3c_lane,hold_slack_ns,0.151752
mp3c_lane,period_ns,9.76562
mp3c_lane,power_mw,10.2127
mp3c_lane,setup_slack_ns,0.950605
mp3c_lane,synth_cells,37023
mp3c_lane,timed_endpoints,11694
mp3c_lane,wire_length_um,1.72441e+06
