name,figure,value
projector,bench_back_entries_per_cycle,1
projector,bench_forward_entries_per_cycle,1
projector,bench_row_to_sum_latency,12
projector,cell_area_um2,8035.17
projector,core_area_um2,20995.2
projector,die_area_um2,22273.6
projector,excepted_endpoints,2614
projector,exceptions,10
projector,hold_slack_ns,0.015327
projector,max_delays_ns,10.952
projector,period_ns,0.952
projector,power_mw,141.551
projector,setup_slack_ns,0.028446
projector,synth_cells,38871
projector,timed_endpoints,46502
projector,wire_length_um,447095
projector_1200,bench_back_entries_per_cycle,1
projector_1200,bench_forward_entries_per_cycle,1
projector_1200,bench_row_to_sum_latency,13
projector_1200,cell_area_um2,9096.13
projector_1200,core_area_um2,20995.2
projector_1200,die_area_um2,22273.6
projector_1200,excepted_endpoints,2882
projector_1200,exceptions,10
projector_1200,hold_slack_ns,0.014997
projector_1200,max_delays_ns,10.833
projector_1200,period_ns,0.833
projector_1200,power_mw,165.093
projector_1200,setup_slack_ns,0.060429
projector_1200,synth_cells,43795
projector_1200,timed_endpoints,53888
projector_1200,wire_length_um,504980
projector_1200_clipsat,bench_back_entries_per_cycle,1
projector_1200_clipsat,bench_forward_entries_per_cycle,1
projector_1200_clipsat,bench_row_to_sum_latency,13
projector_1200_clipsat,cell_area_um2,9096.13
projector_1200_clipsat,core_area_um2,20995.2
projector_1200_clipsat,die_area_um2,22273.6
projector_1200_clipsat,excepted_endpoints,2942
projector_1200_clipsat,exceptions,10
projector_1200_clipsat,hold_slack_ns,0.015003
projector_1200_clipsat,max_delays_ns,10.833
projector_1200_clipsat,period_ns,0.833
projector_1200_clipsat,power_mw,165.094
projector_1200_clipsat,setup_slack_ns,0.040118
projector_1200_clipsat,synth_cells,43801
projector_1200_clipsat,timed_endpoints,53886
projector_1200_clipsat,wire_length_um,505333
projector_clips,bench_back_entries_per_cycle,1
projector_clips,bench_forward_entries_per_cycle,1
projector_clips,bench_row_to_sum_latency,12
projector_clips,cell_area_um2,8074.55
projector_clips,core_area_um2,20995.2
projector_clips,die_area_um2,22273.6
projector_clips,excepted_endpoints,2678
projector_clips,exceptions,10
projector_clips,hold_slack_ns,0.014717
projector_clips,max_delays_ns,10.952
projector_clips,period_ns,0.952
projector_clips,power_mw,141.534
projector_clips,setup_slack_ns,0.028442
projector_clips,synth_cells,39234
projector_clips,timed_endpoints,46694
projector_clips,wire_length_um,448821
projector_compact,bench_back_entries_per_cycle,1
projector_compact,bench_forward_entries_per_cycle,1
projector_compact,bench_row_to_sum_latency,12
projector_compact,cell_area_um2,8177.82
projector_compact,core_area_um2,16617
projector_compact,die_area_um2,18000
projector_compact,excepted_endpoints,2686
projector_compact,exceptions,10
projector_compact,hold_slack_ns,0.01235
projector_compact,max_delays_ns,10.952
projector_compact,period_ns,0.952
projector_compact,power_mw,142.028
projector_compact,setup_slack_ns,0.047158
projector_compact,synth_cells,39142
projector_compact,timed_endpoints,46790
projector_compact,wire_length_um,416833
projector_compact_lp,bench_back_entries_per_cycle,1
projector_compact_lp,bench_forward_entries_per_cycle,1
projector_compact_lp,bench_row_to_sum_latency,12
projector_compact_lp,cell_area_um2,8267.95
projector_compact_lp,core_area_um2,16617
projector_compact_lp,die_area_um2,18000
projector_compact_lp,excepted_endpoints,2756
projector_compact_lp,exceptions,10
projector_compact_lp,hold_slack_ns,0.01316
projector_compact_lp,max_delays_ns,10.952
projector_compact_lp,period_ns,0.952
projector_compact_lp,power_mw,110.01
projector_compact_lp,setup_slack_ns,0.026629
projector_compact_lp,synth_cells,39407
projector_compact_lp,timed_endpoints,46838
projector_compact_lp,wire_length_um,408039
