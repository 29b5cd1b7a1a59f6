name,figure,value
vqm_lane,bench_pairs_per_kcycle,999
vqm_lane,bench_score_latency,1547
vqm_lane,bench_turnaround_cycles,1107
vqm_lane,cell_area_um2,5202.98
vqm_lane,core_area_um2,15939.6
vqm_lane,die_area_um2,16236.1
vqm_lane,excepted_endpoints,0
vqm_lane,exceptions,2
vqm_lane,hold_slack_ns,-0.006462
vqm_lane,period_ns,0.833
vqm_lane,power_mw,38.9808
vqm_lane,setup_slack_ns,-0.037873
vqm_lane,synth_cells,31567
vqm_lane,timed_endpoints,19466
vqm_lane,wire_length_um,213355
