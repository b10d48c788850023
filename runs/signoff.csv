name,figure,value
rsc_slice,bench_fetch_latency_cycles,4
rsc_slice,bench_head_to_beat_cycles,11
rsc_slice,bench_throughput_pct,100
rsc_slice,cell_area_um2,5931.29
rsc_slice,core_area_um2,17600.3
rsc_slice,die_area_um2,17647
rsc_slice,excepted_endpoints,40
rsc_slice,exceptions,7
rsc_slice,hold_slack_ns,0.002469
rsc_slice,multicycles,5
rsc_slice,period_ns,1
rsc_slice,power_mw,58.7809
rsc_slice,setup_slack_ns,3.4e-05
rsc_slice,synth_cells,32471
rsc_slice,timed_endpoints,29362
rsc_slice,wire_length_um,448755
rsc_top,bench_fetch_latency_cycles,4
rsc_top,bench_head_to_beat_cycles,11
rsc_top,bench_throughput_pct,99.87
rsc_top,cell_area_um2,12319.8
rsc_top,core_area_um2,108630
rsc_top,die_area_um2,108894
rsc_top,excepted_endpoints,2618
rsc_top,exceptions,15
rsc_top,hold_slack_ns,0.001164
rsc_top,max_delays_ns,16
rsc_top,multicycles,5
rsc_top,period_ns,1
rsc_top,power_mw,278.456
rsc_top,setup_slack_ns,0.004731
rsc_top,synth_cells,61557
rsc_top,timed_endpoints,61700
rsc_top,wire_length_um,560057
rsc_top_eco,bench_fetch_latency_cycles,4
rsc_top_eco,bench_head_to_beat_cycles,11
rsc_top_eco,bench_throughput_pct,99.87
rsc_top_eco,cell_area_um2,12387.4
rsc_top_eco,core_area_um2,108630
rsc_top_eco,die_area_um2,108894
rsc_top_eco,excepted_endpoints,2618
rsc_top_eco,exceptions,15
rsc_top_eco,hold_slack_ns,0.002501
rsc_top_eco,max_delays_ns,16
rsc_top_eco,multicycles,5
rsc_top_eco,period_ns,1
rsc_top_eco,power_mw,279.46
rsc_top_eco,setup_slack_ns,0.004731
rsc_top_eco,synth_cells,81492
rsc_top_eco,timed_endpoints,61700
rsc_top_eco,wire_length_um,585612
