name,figure,value
rms_tile,bench_cycles,28213
rms_tile,bench_mac_lanes,16
rms_tile,bench_quad_cycles,8
rms_tile,bench_quad_cycles_W256,8
rms_tile,bench_quad_cycles_burst_W256,7.5
rms_tile,bench_workload_from_ns,12052.3
rms_tile,bench_workload_to_ns,26335.8
rms_tile,cell_area_um2,3671.36
rms_tile,core_area_um2,6882.58
rms_tile,die_area_um2,7245.68
rms_tile,excepted_endpoints,0
rms_tile,exceptions,2
rms_tile,hold_slack_ns,0.00242
rms_tile,period_ns,0.941
rms_tile,power_mw,5.93307
rms_tile,setup_slack_ns,0.040046
rms_tile,synth_cells,18216
rms_tile,timed_endpoints,22112
rms_tile,wire_length_um,107773
rms_top,bench_cycles,28213
rms_top,bench_mac_lanes,16
rms_top,bench_quad_cycles,8
rms_top,bench_quad_cycles_W256,8
rms_top,bench_quad_cycles_burst_W256,7.5
rms_top,bench_workload_from_ns,12052.3
rms_top,bench_workload_to_ns,26335.8
rms_top,cell_area_um2,6087.25
rms_top,core_area_um2,32882.7
rms_top,die_area_um2,95515.6
rms_top,excepted_endpoints,1664
rms_top,exceptions,20
rms_top,hold_slack_ns,0.002596
rms_top,max_delays_ns,5.941
rms_top,outline_aspect,1.33953
rms_top,period_ns,0.941
rms_top,power_mw,84.2459
rms_top,quad_cycles_at_16_lanes,8
rms_top,setup_slack_ns,0.074566
rms_top,synth_cells,23612
rms_top,timed_endpoints,48734
rms_top,wire_length_um,596185
rms_top_eco1,bench_cycles,28213
rms_top_eco1,bench_mac_lanes,16
rms_top_eco1,bench_quad_cycles,8
rms_top_eco1,bench_quad_cycles_W256,8
rms_top_eco1,bench_quad_cycles_burst_W256,7.5
rms_top_eco1,bench_workload_from_ns,12052.3
rms_top_eco1,bench_workload_to_ns,26335.8
rms_top_eco1,cell_area_um2,7811.35
rms_top_eco1,core_area_um2,65276.4
rms_top_eco1,die_area_um2,97833.4
rms_top_eco1,excepted_endpoints,1654
rms_top_eco1,exceptions,20
rms_top_eco1,hold_slack_ns,0.013044
rms_top_eco1,max_delays_ns,5.941
rms_top_eco1,outline_aspect,1.3078
rms_top_eco1,period_ns,0.941
rms_top_eco1,power_mw,96.513
rms_top_eco1,quad_cycles_at_16_lanes,8
rms_top_eco1,setup_slack_ns,0.077011
rms_top_eco1,synth_cells,23519
rms_top_eco1,timed_endpoints,48480
rms_top_eco1,wire_length_um,700996
rms_top_eco2,bench_cycles,28213
rms_top_eco2,bench_mac_lanes,16
rms_top_eco2,bench_quad_cycles,8
rms_top_eco2,bench_quad_cycles_W256,8
rms_top_eco2,bench_quad_cycles_burst_W256,7.5
rms_top_eco2,bench_workload_from_ns,12052.3
rms_top_eco2,bench_workload_to_ns,26335.8
rms_top_eco2,cell_area_um2,7611.69
rms_top_eco2,core_area_um2,65276.4
rms_top_eco2,die_area_um2,97833.4
rms_top_eco2,excepted_endpoints,1666
rms_top_eco2,exceptions,20
rms_top_eco2,hold_slack_ns,0.006906
rms_top_eco2,max_delays_ns,5.941
rms_top_eco2,outline_aspect,1.3078
rms_top_eco2,period_ns,0.941
rms_top_eco2,power_mw,98.0534
rms_top_eco2,quad_cycles_at_16_lanes,8
rms_top_eco2,setup_slack_ns,0.052458
rms_top_eco2,synth_cells,23575
rms_top_eco2,timed_endpoints,48756
rms_top_eco2,wire_length_um,625707
