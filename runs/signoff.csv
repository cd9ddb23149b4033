name,figure,value
snowcap_mrf,bench_lanes,1
snowcap_mrf,bench_latency_cycles,59
snowcap_mrf,bench_voxel_interval,26
snowcap_mrf,cell_area_um2,8397.66
snowcap_mrf,core_area_um2,20092.8
snowcap_mrf,die_area_um2,21363.1
snowcap_mrf,die_aspect,1.5
snowcap_mrf,excepted_endpoints,11304
snowcap_mrf,exceptions,9
snowcap_mrf,hold_slack_ns,0.008932
snowcap_mrf,issue_interval_excess,0
snowcap_mrf,latency_excess,33
snowcap_mrf,max_delays_ns,10.889
snowcap_mrf,period_ns,0.889
snowcap_mrf,power_mw,58.2004
snowcap_mrf,setup_slack_ns,0.020879
snowcap_mrf,synth_cells,63503
snowcap_mrf,timed_endpoints,28038
snowcap_mrf,wire_length_um,254827
snowcap_mrf_compact,bench_lanes,1
snowcap_mrf_compact,bench_latency_cycles,59
snowcap_mrf_compact,bench_voxel_interval,26
snowcap_mrf_compact,cell_area_um2,8401.65
snowcap_mrf_compact,core_area_um2,17210.6
snowcap_mrf_compact,die_area_um2,18387.7
snowcap_mrf_compact,die_aspect,1.50049
snowcap_mrf_compact,excepted_endpoints,11304
snowcap_mrf_compact,exceptions,9
snowcap_mrf_compact,hold_slack_ns,0.008653
snowcap_mrf_compact,issue_interval_excess,0
snowcap_mrf_compact,latency_excess,33
snowcap_mrf_compact,max_delays_ns,10.889
snowcap_mrf_compact,period_ns,0.889
snowcap_mrf_compact,power_mw,58.1646
snowcap_mrf_compact,setup_slack_ns,0.015478
snowcap_mrf_compact,synth_cells,63503
snowcap_mrf_compact,timed_endpoints,28038
snowcap_mrf_compact,wire_length_um,254726
snowcap_mrf_fast,bench_lanes,1
snowcap_mrf_fast,bench_latency_cycles,64
snowcap_mrf_fast,bench_voxel_interval,26
snowcap_mrf_fast,cell_area_um2,8437.5
snowcap_mrf_fast,cell_power_mw,45.7607
snowcap_mrf_fast,core_area_um2,20092.8
snowcap_mrf_fast,die_area_um2,21363.1
snowcap_mrf_fast,die_aspect,1.5
snowcap_mrf_fast,excepted_endpoints,416
snowcap_mrf_fast,exceptions,10
snowcap_mrf_fast,hold_slack_ns,0.008033
snowcap_mrf_fast,issue_interval_excess,0
snowcap_mrf_fast,latency_excess,38
snowcap_mrf_fast,latency_spread,0
snowcap_mrf_fast,max_delays_ns,10.8
snowcap_mrf_fast,period_ns,0.8
snowcap_mrf_fast,power_mw,66.5607
snowcap_mrf_fast,setup_slack_ns,0.010939
snowcap_mrf_fast,synth_cells,61859
snowcap_mrf_fast,timed_endpoints,28078
snowcap_mrf_fast,wire_length_um,255668
