name,figure,value
csm_chain,bench_estimate_cycles,4116
csm_chain,bench_fft_lanes,4
csm_chain,cell_area_um2,8715.6
csm_chain,core_area_um2,21343.7
csm_chain,die_area_um2,21992.5
csm_chain,excepted_endpoints,0
csm_chain,exceptions,8
csm_chain,hold_slack_ns,0.004192
csm_chain,period_ns,0.909
csm_chain,power_mw,56.5772
csm_chain,setup_slack_ns,0.007815
csm_chain,synth_cells,64572
csm_chain,timed_endpoints,47612
csm_chain,wire_length_um,329462
csm_top,bench_estimate_cycles,4116
csm_top,bench_fft_lanes,4
csm_top,cell_area_um2,6790.33
csm_top,core_area_um2,153662
csm_top,die_area_um2,155362
csm_top,estimate_cycles_at_four_lanes,4116
csm_top,excepted_endpoints,9552
csm_top,exceptions,22
csm_top,hold_slack_ns,-0.01061
csm_top,max_delays_ns,23.409
csm_top,period_ns,0.909
csm_top,power_mw,266.424
csm_top,setup_slack_ns,-0.079975
csm_top,synth_cells,40417
csm_top,timed_endpoints,58476
csm_top,wire_length_um,1.05669e+06
