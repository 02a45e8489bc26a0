name,figure,value
wte,bench_core_period_ps,1000
wte,bench_cycles,7642
wte,bench_dropped_packets,0
wte,bench_events_per_cycle,4
wte,bench_flush_cycles,235
wte,bench_packet_bits_mean,23.6
wte,bench_phase_bins,1000
wte,bench_phase_bins_visited,1000
wte,bench_phase_cover_cycles,1250
wte,bench_trace_beats_per_cycle,1
wte,bench_trace_drift_ps,-0.2499
wte,bench_trace_period_ps,1249.75
wte,bench_trace_start_phase_ps,243
wte,bench_window_sync_beats,44
wte,cell_area_um2,8731.47
wte,core_area_um2,19894.1
wte,die_area_um2,21167.4
wte,excepted_endpoints,46
wte,exceptions,10
wte,hold_slack_ns,0.006782
wte,max_delays_ns,0.8
wte,period_ns,1
wte,power_mw,91.4731
wte,setup_slack_ns,0.159525
wte,synth_cells,51119
wte,timed_endpoints,44532
wte,wire_length_um,360085
wte_eco1,bench_cycles,7066
wte_eco1,bench_dropped_packets,0
wte_eco1,bench_events_per_cycle,4
wte_eco1,bench_flush_cycles,127
wte_eco1,bench_packet_bits_mean,22.86
wte_eco1,bench_trace_beats_per_cycle,1
wte_eco1,cell_area_um2,8923.37
wte_eco1,core_area_um2,19894.1
wte_eco1,die_area_um2,21167.4
wte_eco1,excepted_endpoints,46
wte_eco1,exceptions,10
wte_eco1,hold_slack_ns,0.006173
wte_eco1,max_delays_ns,1
wte_eco1,period_ns,1
wte_eco1,power_mw,91.0284
wte_eco1,setup_slack_ns,0.052716
wte_eco1,synth_cells,49219
wte_eco1,timed_endpoints,49716
wte_eco1,wire_length_um,341076
wte_fast,bench_core_period_ps,909
wte_fast,bench_cycles,7644
wte_fast,bench_dropped_packets,0
wte_fast,bench_events_per_cycle,4
wte_fast,bench_flush_cycles,235
wte_fast,bench_packet_bits_mean,23.6
wte_fast,bench_phase_bins,909
wte_fast,bench_phase_bins_visited,909
wte_fast,bench_phase_cover_cycles,1136
wte_fast,bench_trace_beats_per_cycle,1
wte_fast,bench_trace_drift_ps,-0.25
wte_fast,bench_trace_period_ps,1136
wte_fast,bench_trace_start_phase_ps,551
wte_fast,bench_window_sync_beats,44
wte_fast,cell_area_um2,8731.47
wte_fast,core_area_um2,19894.1
wte_fast,die_area_um2,21167.4
wte_fast,excepted_endpoints,46
wte_fast,exceptions,10
wte_fast,hold_slack_ns,0.006782
wte_fast,max_delays_ns,0.8
wte_fast,period_ns,0.909
wte_fast,power_mw,99.1983
wte_fast,setup_slack_ns,0.068525
wte_fast,synth_cells,51119
wte_fast,timed_endpoints,44532
wte_fast,wire_length_um,360085
