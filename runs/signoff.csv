name,figure,value
hawthorn_nse,bench_channel_cycles,66075
hawthorn_nse,bench_tone_cycles,262
hawthorn_nse,cell_area_um2,9353.86
hawthorn_nse,core_area_um2,33390.8
hawthorn_nse,die_area_um2,34331.4
hawthorn_nse,excepted_endpoints,4
hawthorn_nse,exceptions,6
hawthorn_nse,hold_slack_ns,0.0109
hawthorn_nse,max_delays_ns,0.943
hawthorn_nse,period_ns,0.943
hawthorn_nse,power_mw,65.4257
hawthorn_nse,setup_slack_ns,0.040025
hawthorn_nse,synth_cells,50844
hawthorn_nse,timed_endpoints,49716
hawthorn_nse,wire_length_um,494121
