name,figure,value
channelizer,bench_bus_cycles,2
channelizer,bench_cycles_per_frame,32
channelizer,bench_latency_cycles,50
channelizer,cell_area_um2,975118
channelizer,core_area_um2,2.62345e+06
channelizer,die_area_um2,2.67402e+06
channelizer,excepted_endpoints,6640
channelizer,exceptions,14
channelizer,hold_slack_ns,0.096149
channelizer,latency_spread_cycles,0
channelizer,max_delays_ns,7.35
channelizer,period_ns,7.35
channelizer,power_mw,119.195
channelizer,setup_slack_ns,0.325024
channelizer,synth_cells,91435
channelizer,timed_endpoints,49594
channelizer,wire_length_um,2.56939e+06
