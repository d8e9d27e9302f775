name,figure,value
l2c_slice,bench_hit_latency_cycles,6
l2c_slice,bench_hit_under_miss_bits_per_cycle,127.68
l2c_slice,bench_read_hit_bits_per_cycle,127.53
l2c_slice,cell_area_um2,12716.1
l2c_slice,core_area_um2,70720.2
l2c_slice,die_area_um2,73364.2
l2c_slice,excepted_endpoints,568
l2c_slice,exceptions,16
l2c_slice,hold_slack_ns,-0.009881
l2c_slice,max_delays_ns,1.25
l2c_slice,period_ns,1.25
l2c_slice,power_mw,138.533
l2c_slice,setup_slack_ns,0.005119
l2c_slice,synth_cells,71855
l2c_slice,timed_endpoints,65922
l2c_slice,wire_length_um,1.21892e+06
