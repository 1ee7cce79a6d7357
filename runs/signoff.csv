name,figure,value
rtm_channel,bench_cycles,11662
rtm_channel,bench_payload_gbps,510
rtm_channel,bench_steady_end_ns,9424.6
rtm_channel,bench_steady_start_ns,5660.6
rtm_channel,cell_area_um2,4180.03
rtm_channel,core_area_um2,7695.62
rtm_channel,die_area_um2,8135.76
rtm_channel,excepted_endpoints,1300
rtm_channel,exceptions,11
rtm_channel,hold_slack_ns,0.0006
rtm_channel,max_delays_ns,2.8236
rtm_channel,multicycles,-1
rtm_channel,period_ns,0.9412
rtm_channel,power_mw,15.6826
rtm_channel,setup_slack_ns,0.001062
rtm_channel,synth_cells,30554
rtm_channel,timed_endpoints,25163
rtm_channel,wire_length_um,148762
rtm_top,bench_cycles,11660
rtm_top,bench_payload_gbps,510
rtm_top,bench_steady_end_ns,9422.7
rtm_top,bench_steady_start_ns,5658.7
rtm_top,cell_area_um2,6927.26
rtm_top,core_area_um2,69763.4
rtm_top,die_area_um2,71409
rtm_top,excepted_endpoints,4824
rtm_top,exceptions,11
rtm_top,hold_slack_ns,0.000623
rtm_top,max_delays_ns,2.8236
rtm_top,multicycles,-1
rtm_top,period_ns,0.9412
rtm_top,power_mw,242.516
rtm_top,setup_slack_ns,0.000273
rtm_top,synth_cells,37046
rtm_top,timed_endpoints,44619
rtm_top,wire_length_um,466967
