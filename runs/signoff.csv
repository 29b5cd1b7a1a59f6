name,figure,value
murau_vqm,bench_pairs_per_kcycle,760
murau_vqm,bench_score_latency,1547
murau_vqm,bench_turnaround_cycles,1236
murau_vqm,cell_area_um2,5513.34
murau_vqm,core_area_um2,60214.2
murau_vqm,die_area_um2,61308.9
murau_vqm,excepted_endpoints,219
murau_vqm,exceptions,11
murau_vqm,frame_cycles_4k,1.2573e+07
murau_vqm,hold_slack_ns,0.0032
murau_vqm,max_delays_ns,5.833
murau_vqm,period_ns,0.833
murau_vqm,power_mw,94.693
murau_vqm,setup_slack_ns,0.035767
murau_vqm,synth_cells,33223
murau_vqm,timed_endpoints,26068
murau_vqm,wire_length_um,223905
murau_vqm_eco,bench_pairs_per_kcycle,760
murau_vqm_eco,bench_score_latency,1547
murau_vqm_eco,bench_turnaround_cycles,1236
murau_vqm_eco,cell_area_um2,5721.13
murau_vqm_eco,core_area_um2,60214.2
murau_vqm_eco,die_area_um2,61308.9
murau_vqm_eco,excepted_endpoints,219
murau_vqm_eco,exceptions,11
murau_vqm_eco,frame_cycles_4k,1.2573e+07
murau_vqm_eco,frozen_cells_moved_pct,0.0428851
murau_vqm_eco,hold_slack_ns,0.002815
murau_vqm_eco,max_delays_ns,5.833
murau_vqm_eco,period_ns,0.833
murau_vqm_eco,power_mw,95.0315
murau_vqm_eco,setup_slack_ns,0.006507
murau_vqm_eco,synth_cells,34130
murau_vqm_eco,timed_endpoints,26644
murau_vqm_eco,wire_length_um,252695
vqm_lane,bench_pairs_per_kcycle,760
vqm_lane,bench_score_latency,1547
vqm_lane,bench_turnaround_cycles,1236
vqm_lane,cell_area_um2,5336.51
vqm_lane,core_area_um2,25324.4
vqm_lane,die_area_um2,25669.8
vqm_lane,excepted_endpoints,0
vqm_lane,exceptions,2
vqm_lane,hold_slack_ns,0.012113
vqm_lane,period_ns,0.833
vqm_lane,power_mw,63.8798
vqm_lane,setup_slack_ns,0.023422
vqm_lane,synth_cells,32776
vqm_lane,timed_endpoints,20922
vqm_lane,wire_length_um,262913
