name,figure,value
alehoof_acq,bench_cycles,12785
alehoof_acq,bench_out_rate_busy,1.931
alehoof_acq,bench_out_rate_idle,2
alehoof_acq,cell_area_um2,760195
alehoof_acq,core_area_um2,3.45913e+06
alehoof_acq,die_area_um2,3.54259e+06
alehoof_acq,excepted_endpoints,274
alehoof_acq,exceptions,16
alehoof_acq,hold_slack_ns,0.045812
alehoof_acq,max_delays_ns,8
alehoof_acq,period_ns,8.51
alehoof_acq,power_mw,66.2752
alehoof_acq,setup_slack_ns,0.130237
alehoof_acq,synth_cells,45010
alehoof_acq,timed_endpoints,23614
alehoof_acq,wire_length_um,2.87076e+06
alehoof_acq_eco,bench_cycles,12785
alehoof_acq_eco,bench_out_rate_busy,1.931
alehoof_acq_eco,bench_out_rate_idle,2
alehoof_acq_eco,cell_area_um2,751120
alehoof_acq_eco,core_area_um2,3.45913e+06
alehoof_acq_eco,die_area_um2,3.54259e+06
alehoof_acq_eco,excepted_endpoints,308
alehoof_acq_eco,exceptions,14
alehoof_acq_eco,hold_slack_ns,0.066028
alehoof_acq_eco,max_delays_ns,8
alehoof_acq_eco,period_ns,8.51
alehoof_acq_eco,power_mw,65.6729
alehoof_acq_eco,setup_slack_ns,0.108702
alehoof_acq_eco,synth_cells,45026
alehoof_acq_eco,timed_endpoints,23689
alehoof_acq_eco,wire_length_um,2.81629e+06
