name,figure,value
sarp_slice,azimuth_budget_used,0.81275
sarp_slice,bench_azimuth_cycles,19506
sarp_slice,bench_gap1_cycles,16200
sarp_slice,bench_gap1_ready_low,0
sarp_slice,bench_gap2_cycles,16240
sarp_slice,bench_gap2_ready_low,40
sarp_slice,bench_multipliers,3
sarp_slice,bench_range_cycles,653
sarp_slice,bench_readout_pulses,8
sarp_slice,bench_readout_range_cycles,653
sarp_slice,cell_area_um2,763376
sarp_slice,core_area_um2,4.36e+06
sarp_slice,die_area_um2,4.45289e+06
sarp_slice,die_aspect,1.49875
sarp_slice,excepted_endpoints,648
sarp_slice,exceptions,16
sarp_slice,hold_slack_ns,0.033236
sarp_slice,max_delays_ns,35.361
sarp_slice,period_ns,8.695
sarp_slice,power_mw,38.4553
sarp_slice,range_budget_used,0.81625
sarp_slice,setup_slack_ns,0.590054
sarp_slice,synth_cells,46138
sarp_slice,timed_endpoints,32784
sarp_slice,wire_length_um,4.2209e+06
sarp_slice_eco,azimuth_budget_used,0.81275
sarp_slice_eco,bench_azimuth_cycles,19506
sarp_slice_eco,bench_gap1_cycles,16200
sarp_slice_eco,bench_gap1_ready_low,0
sarp_slice_eco,bench_gap2_cycles,16240
sarp_slice_eco,bench_gap2_ready_low,40
sarp_slice_eco,bench_multipliers,3
sarp_slice_eco,bench_range_cycles,653
sarp_slice_eco,bench_readout_pulses,8
sarp_slice_eco,bench_readout_range_cycles,653
sarp_slice_eco,cell_area_um2,763409
sarp_slice_eco,core_area_um2,4.36e+06
sarp_slice_eco,die_area_um2,4.45289e+06
sarp_slice_eco,die_aspect,1.49875
sarp_slice_eco,eco_changed_pct,0.0059577
sarp_slice_eco,excepted_endpoints,648
sarp_slice_eco,exceptions,16
sarp_slice_eco,hold_slack_ns,0.049415
sarp_slice_eco,max_delays_ns,35.069
sarp_slice_eco,period_ns,8.403
sarp_slice_eco,power_mw,39.2364
sarp_slice_eco,range_budget_used,0.81625
sarp_slice_eco,setup_slack_ns,0.298055
sarp_slice_eco,synth_cells,50355
sarp_slice_eco,timed_endpoints,32784
sarp_slice_eco,wire_length_um,4.22091e+06
sarp_slice_eco133,azimuth_budget_used,0.81275
sarp_slice_eco133,bench_azimuth_cycles,19506
sarp_slice_eco133,bench_gap1_cycles,16200
sarp_slice_eco133,bench_gap1_ready_low,0
sarp_slice_eco133,bench_gap2_cycles,16240
sarp_slice_eco133,bench_gap2_ready_low,40
sarp_slice_eco133,bench_multipliers,3
sarp_slice_eco133,bench_range_cycles,653
sarp_slice_eco133,bench_readout_pulses,8
sarp_slice_eco133,bench_readout_range_cycles,653
sarp_slice_eco133,cell_area_um2,763657
sarp_slice_eco133,core_area_um2,4.36e+06
sarp_slice_eco133,die_area_um2,4.45289e+06
sarp_slice_eco133,die_aspect,1.49875
sarp_slice_eco133,eco_changed_pct,0.142985
sarp_slice_eco133,excepted_endpoints,648
sarp_slice_eco133,exceptions,16
sarp_slice_eco133,hold_slack_ns,0.049415
sarp_slice_eco133,max_delays_ns,34.184
sarp_slice_eco133,period_ns,7.518
sarp_slice_eco133,power_mw,41.9376
sarp_slice_eco133,range_budget_used,0.81625
sarp_slice_eco133,setup_slack_ns,0.080644
sarp_slice_eco133,synth_cells,50355
sarp_slice_eco133,timed_endpoints,32784
sarp_slice_eco133,wire_length_um,4.22105e+06
