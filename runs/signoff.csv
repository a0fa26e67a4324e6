name,figure,value
hawthorn_nse,bench_channel_cycles,92821
hawthorn_nse,bench_tone_cycles,369
hawthorn_nse,cell_area_um2,7814.01
hawthorn_nse,core_area_um2,30901.2
hawthorn_nse,die_area_um2,31810.1
hawthorn_nse,excepted_endpoints,4
hawthorn_nse,exceptions,6
hawthorn_nse,hold_slack_ns,0.012673
hawthorn_nse,max_delays_ns,0.943
hawthorn_nse,period_ns,0.943
hawthorn_nse,power_mw,40.0077
hawthorn_nse,setup_slack_ns,0.12852
hawthorn_nse,synth_cells,33895
hawthorn_nse,timed_endpoints,45960
hawthorn_nse,wire_length_um,474409
hawthorn_nse-eco,bench_channel_cycles,92821
hawthorn_nse-eco,bench_tone_cycles,369
hawthorn_nse-eco,cell_area_um2,7710.01
hawthorn_nse-eco,core_area_um2,30901.2
hawthorn_nse-eco,die_area_um2,31810.1
hawthorn_nse-eco,excepted_endpoints,4
hawthorn_nse-eco,exceptions,6
hawthorn_nse-eco,hold_slack_ns,0.010504
hawthorn_nse-eco,max_delays_ns,0.943
hawthorn_nse-eco,period_ns,0.943
hawthorn_nse-eco,power_mw,39.5485
hawthorn_nse-eco,setup_slack_ns,0.138482
hawthorn_nse-eco,synth_cells,34233
hawthorn_nse-eco,timed_endpoints,45956
hawthorn_nse-eco,wire_length_um,479166
hawthorn_nse_1200,bench_channel_cycles,92821
hawthorn_nse_1200,bench_tone_cycles,369
hawthorn_nse_1200,cell_area_um2,7814.01
hawthorn_nse_1200,core_area_um2,30901.2
hawthorn_nse_1200,die_area_um2,31810.1
hawthorn_nse_1200,excepted_endpoints,4
hawthorn_nse_1200,exceptions,6
hawthorn_nse_1200,hold_slack_ns,0.012673
hawthorn_nse_1200,max_delays_ns,0.833
hawthorn_nse_1200,period_ns,0.833
hawthorn_nse_1200,power_mw,42.8002
hawthorn_nse_1200,setup_slack_ns,0.01852
hawthorn_nse_1200,synth_cells,33895
hawthorn_nse_1200,timed_endpoints,45960
hawthorn_nse_1200,wire_length_um,474409
hawthorn_nse_1200-eco,bench_channel_cycles,92821
hawthorn_nse_1200-eco,bench_tone_cycles,369
hawthorn_nse_1200-eco,cell_area_um2,7710.01
hawthorn_nse_1200-eco,core_area_um2,30901.2
hawthorn_nse_1200-eco,die_area_um2,31810.1
hawthorn_nse_1200-eco,excepted_endpoints,4
hawthorn_nse_1200-eco,exceptions,6
hawthorn_nse_1200-eco,hold_slack_ns,0.010504
hawthorn_nse_1200-eco,max_delays_ns,0.833
hawthorn_nse_1200-eco,period_ns,0.833
hawthorn_nse_1200-eco,power_mw,42.2803
hawthorn_nse_1200-eco,setup_slack_ns,0.028482
hawthorn_nse_1200-eco,synth_cells,34233
hawthorn_nse_1200-eco,timed_endpoints,45956
hawthorn_nse_1200-eco,wire_length_um,479166
