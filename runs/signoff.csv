name,figure,value
pelotas_dse,bench_frame_cycles,1.0842e+06
pelotas_dse,bench_frame_height,1024
pelotas_dse,bench_frame_width,1024
pelotas_dse,bench_lanes,2
pelotas_dse,bench_wide_frame_cycles,69617
pelotas_dse,cell_area_um2,905899
pelotas_dse,core_area_um2,3.3307e+06
pelotas_dse,die_area_um2,3.41196e+06
pelotas_dse,excepted_endpoints,3608
pelotas_dse,exceptions,7
pelotas_dse,frame_cycle_margin,2167
pelotas_dse,hold_slack_ns,0.070694
pelotas_dse,max_delays_ns,48.333
pelotas_dse,period_ns,8.333
pelotas_dse,power_mw,50.3685
pelotas_dse,setup_slack_ns,0.28843
pelotas_dse,synth_cells,54627
pelotas_dse,timed_endpoints,31598
pelotas_dse,wire_length_um,3.27951e+06
pelotas_dse_revb,bench_frame_cycles,1.0842e+06
pelotas_dse_revb,bench_frame_height,1024
pelotas_dse_revb,bench_frame_width,1024
pelotas_dse_revb,bench_lanes,2
pelotas_dse_revb,bench_wide_frame_cycles,69619
pelotas_dse_revb,cell_area_um2,906389
pelotas_dse_revb,core_area_um2,3.3307e+06
pelotas_dse_revb,die_area_um2,3.41196e+06
pelotas_dse_revb,excepted_endpoints,3606
pelotas_dse_revb,exceptions,7
pelotas_dse_revb,frame_cycle_margin,2167
pelotas_dse_revb,hold_slack_ns,0.069679
pelotas_dse_revb,max_delays_ns,48.333
pelotas_dse_revb,period_ns,8.333
pelotas_dse_revb,power_mw,50.3672
pelotas_dse_revb,setup_slack_ns,0.286297
pelotas_dse_revb,synth_cells,90188
pelotas_dse_revb,timed_endpoints,31592
pelotas_dse_revb,wire_length_um,3.289e+06
