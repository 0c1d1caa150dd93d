name,figure,value
sailingship_ce,bench_composite_msps,9.584
sailingship_ce,bench_cycles,10489
sailingship_ce,bench_latency_cycles,8
sailingship_ce,bench_update_cycles,607
sailingship_ce,cell_area_um2,730565
sailingship_ce,core_area_um2,2.51108e+06
sailingship_ce,die_area_um2,2.67579e+06
sailingship_ce,excepted_endpoints,1018
sailingship_ce,exceptions,16
sailingship_ce,hold_slack_ns,0.046073
sailingship_ce,max_delays_ns,8.695
sailingship_ce,period_ns,8.695
sailingship_ce,power_mw,25.6813
sailingship_ce,setup_slack_ns,0.195997
sailingship_ce,synth_cells,35450
sailingship_ce,timed_endpoints,25165
sailingship_ce,wire_length_um,2.24962e+06
sailingship_ce-eco,bench_composite_msps,9.584
sailingship_ce-eco,bench_cycles,10489
sailingship_ce-eco,bench_latency_cycles,8
sailingship_ce-eco,bench_update_cycles,607
sailingship_ce-eco,cell_area_um2,730565
sailingship_ce-eco,core_area_um2,2.51108e+06
sailingship_ce-eco,die_area_um2,2.67579e+06
sailingship_ce-eco,excepted_endpoints,1018
sailingship_ce-eco,exceptions,16
sailingship_ce-eco,hold_slack_ns,0.047166
sailingship_ce-eco,max_delays_ns,8.695
sailingship_ce-eco,period_ns,8.695
sailingship_ce-eco,power_mw,25.689
sailingship_ce-eco,setup_slack_ns,0.308551
sailingship_ce-eco,synth_cells,35450
sailingship_ce-eco,timed_endpoints,25165
sailingship_ce-eco,wire_length_um,2.25026e+06
sailingship_ce-eco-saturation,bench_composite_msps,9.584
sailingship_ce-eco-saturation,bench_cycles,10489
sailingship_ce-eco-saturation,bench_latency_cycles,8
sailingship_ce-eco-saturation,bench_update_cycles,607
sailingship_ce-eco-saturation,cell_area_um2,730565
sailingship_ce-eco-saturation,core_area_um2,2.51108e+06
sailingship_ce-eco-saturation,die_area_um2,2.67579e+06
sailingship_ce-eco-saturation,excepted_endpoints,1020
sailingship_ce-eco-saturation,exceptions,16
sailingship_ce-eco-saturation,hold_slack_ns,0.047169
sailingship_ce-eco-saturation,max_delays_ns,8.695
sailingship_ce-eco-saturation,period_ns,8.695
sailingship_ce-eco-saturation,power_mw,25.7558
sailingship_ce-eco-saturation,setup_slack_ns,-1.31347
sailingship_ce-eco-saturation,synth_cells,35480
sailingship_ce-eco-saturation,timed_endpoints,25169
sailingship_ce-eco-saturation,wire_length_um,2.28101e+06
