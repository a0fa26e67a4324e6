name,figure,value
hawthorn_nse,bench_channel_cycles,92821
hawthorn_nse,bench_tone_cycles,369
hawthorn_nse,cell_area_um2,7708.78
hawthorn_nse,core_area_um2,30901.2
hawthorn_nse,die_area_um2,31810.1
hawthorn_nse,excepted_endpoints,4
hawthorn_nse,exceptions,6
hawthorn_nse,hold_slack_ns,0.010504
hawthorn_nse,max_delays_ns,0.943
hawthorn_nse,period_ns,0.943
hawthorn_nse,power_mw,39.5403
hawthorn_nse,setup_slack_ns,0.138482
hawthorn_nse,synth_cells,34233
hawthorn_nse,timed_endpoints,45956
hawthorn_nse,wire_length_um,479028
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
hawthorn_nse_1200,cell_area_um2,7708.78
hawthorn_nse_1200,core_area_um2,30901.2
hawthorn_nse_1200,die_area_um2,31810.1
hawthorn_nse_1200,excepted_endpoints,4
hawthorn_nse_1200,exceptions,6
hawthorn_nse_1200,hold_slack_ns,0.010504
hawthorn_nse_1200,max_delays_ns,0.833
hawthorn_nse_1200,period_ns,0.833
hawthorn_nse_1200,power_mw,42.271
hawthorn_nse_1200,setup_slack_ns,0.028482
hawthorn_nse_1200,synth_cells,34233
hawthorn_nse_1200,timed_endpoints,45956
hawthorn_nse_1200,wire_length_um,479028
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
