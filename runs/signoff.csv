name,figure,value
csm_chain,bench_bist_request_to_done,12523
csm_chain,bench_estimate_cycles,7903
csm_chain,bench_fft_lanes,2
csm_chain,cell_area_um2,7090.69
csm_chain,core_area_um2,18363.8
csm_chain,die_area_um2,18965.9
csm_chain,excepted_endpoints,0
csm_chain,exceptions,9
csm_chain,hold_slack_ns,0.00469
csm_chain,period_ns,0.909
csm_chain,power_mw,52.4929
csm_chain,setup_slack_ns,0.019964
csm_chain,synth_cells,51865
csm_chain,timed_endpoints,43088
csm_chain,wire_length_um,244315
csm_top,bench_bist_request_to_done,12523
csm_top,bench_estimate_cycles,7903
csm_top,bench_fft_lanes,2
csm_top,cell_area_um2,7294.83
csm_top,core_area_um2,136844
csm_top,die_area_um2,138449
csm_top,estimate_cycles_at_four_lanes,3951.5
csm_top,excepted_endpoints,6060
csm_top,exceptions,22
csm_top,hold_slack_ns,0.008146
csm_top,max_delays_ns,20.909
csm_top,period_ns,0.909
csm_top,power_mw,249.522
csm_top,setup_slack_ns,0.020064
csm_top,synth_cells,41745
csm_top,timed_endpoints,59305
csm_top,wire_length_um,1.03851e+06
