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
