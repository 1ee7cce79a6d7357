name,figure,value
rtm_channel,bench_cycles,11662
rtm_channel,bench_payload_gbps,510
rtm_channel,bench_steady_end_ns,9424.6
rtm_channel,bench_steady_start_ns,5660.6
rtm_channel,cell_area_um2,4219.61
rtm_channel,core_area_um2,8892.9
rtm_channel,die_area_um2,9323.26
rtm_channel,excepted_endpoints,1304
rtm_channel,exceptions,10
rtm_channel,hold_slack_ns,-0.216053
rtm_channel,max_delays_ns,2.8236
rtm_channel,multicycles,-1
rtm_channel,period_ns,0.9412
rtm_channel,power_mw,19.1233
rtm_channel,setup_slack_ns,-0.009477
rtm_channel,synth_cells,30554
rtm_channel,timed_endpoints,25167
rtm_channel,wire_length_um,145724
