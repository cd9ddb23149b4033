name,figure,value
snowcap_mrf,bench_lanes,1
snowcap_mrf,bench_latency_cycles,59
snowcap_mrf,bench_voxel_interval,26
snowcap_mrf,cell_area_um2,8657.94
snowcap_mrf,core_area_um2,20092.8
snowcap_mrf,die_area_um2,21363.1
snowcap_mrf,die_aspect,1.5
snowcap_mrf,excepted_endpoints,416
snowcap_mrf,exceptions,10
snowcap_mrf,hold_slack_ns,0.006399
snowcap_mrf,issue_interval_excess,0
snowcap_mrf,latency_excess,33
snowcap_mrf,max_delays_ns,10.889
snowcap_mrf,period_ns,0.889
snowcap_mrf,power_mw,60.1502
snowcap_mrf,setup_slack_ns,0.017987
snowcap_mrf,synth_cells,63921
snowcap_mrf,timed_endpoints,22464
snowcap_mrf,wire_length_um,252876
