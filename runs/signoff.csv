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
sarp_slice,cell_area_um2,822402
sarp_slice,core_area_um2,4.36e+06
sarp_slice,die_area_um2,4.45289e+06
sarp_slice,excepted_endpoints,646
sarp_slice,exceptions,16
sarp_slice,hold_slack_ns,0.000993
sarp_slice,max_delays_ns,35.361
sarp_slice,period_ns,8.695
sarp_slice,power_mw,55.327
sarp_slice,range_budget_used,0.81625
sarp_slice,setup_slack_ns,0.513089
sarp_slice,synth_cells,49496
sarp_slice,timed_endpoints,32698
sarp_slice,wire_length_um,4.19529e+06
