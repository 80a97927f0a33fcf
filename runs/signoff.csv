name,figure,value
channelizer,bench_bus_cycles,2
channelizer,bench_cycles_per_frame,32
channelizer,bench_latency_cycles,50
channelizer,cell_area_um2,943463
channelizer,core_area_um2,2.62345e+06
channelizer,die_area_um2,2.67402e+06
channelizer,excepted_endpoints,6658
channelizer,exceptions,14
channelizer,hold_slack_ns,0.09413
channelizer,latency_spread_cycles,0
channelizer,max_delays_ns,7.35
channelizer,period_ns,7.35
channelizer,power_mw,99.3456
channelizer,setup_slack_ns,0.341609
channelizer,synth_cells,94856
channelizer,timed_endpoints,49678
channelizer,wire_length_um,2.66112e+06
channelizer-eco1,bench_bus_cycles,2
channelizer-eco1,bench_cycles_per_frame,32
channelizer-eco1,bench_latency_cycles,50
channelizer-eco1,cell_area_um2,975118
channelizer-eco1,core_area_um2,2.62345e+06
channelizer-eco1,die_area_um2,2.67402e+06
channelizer-eco1,excepted_endpoints,6644
channelizer-eco1,exceptions,16
channelizer-eco1,hold_slack_ns,0.096209
channelizer-eco1,latency_spread_cycles,0
channelizer-eco1,max_delays_ns,7.35
channelizer-eco1,period_ns,7.35
channelizer-eco1,power_mw,119.195
channelizer-eco1,setup_slack_ns,0.325024
channelizer-eco1,synth_cells,91310
channelizer-eco1,timed_endpoints,49603
channelizer-eco1,wire_length_um,2.56978e+06
