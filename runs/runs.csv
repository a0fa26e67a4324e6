run,commit,stage reached,WNS,TNS,hold,overflow,DRC count,area,cells,note
synth_first,working tree,synth,-0.128,-23.813,not timed,,,7481.3,50129,"LANES 4, first complete RTL; 11412 registers; SLVT 13.8%; equal to the RTL only with an x of the RTL left free"
synth_6e37d25d_lanes4,working tree (RTL 6e37d25d),synth,-0.148,-34.651,not timed,,,7616.1,50939,"LANES 4; 11705 registers; SLVT 13.0%; layout estimate misses by 33 ps; equal to the RTL only with an x of the RTL left free"
synth_6e37d25d_lanes2,working tree (RTL 6e37d25d),synth,-0.246,-34.700,not timed,,,6510.8,42617,"LANES 2; 10910 registers; SLVT 10.4%; layout estimate meets with 3 ps"
synth_6e37d25d_lanes4_high,working tree (RTL 6e37d25d),synth,-0.251,-44.474,not timed,,,7546.3,49798,"LANES 4 at high effort, not adopted; SLVT 11.1%; layout estimate meets with 1 ps"
synth_6e37d25d_lanes2_high,working tree (RTL 6e37d25d),synth,-0.163,-32.280,not timed,,,6456.6,41449,"LANES 2 at high effort, not adopted; SLVT 7.6%; layout estimate meets with 3 ps"
synth_5071238d_lanes4,working tree (RTL 5071238d),synth,-0.105,-10.444,not timed,,,7631.9,50947,"LANES 4; 11787 registers; SLVT 10.4%; layout estimate meets with 1 ps; equal to the RTL; runs/synth_trial.rst"
synth_5071238d_lanes2,working tree (RTL 5071238d),synth,-0.141,-20.219,not timed,,,6383.9,41235,"LANES 2; 10909 registers; SLVT 7.2%; layout estimate meets with 3 ps; runs/synth_trial.rst"
place_5071238d_lanes4,working tree (RTL 5071238d),detail_place,0.021,0.000,-0.007,,,,60434,"LANES 4; 55581 logic cells and 4853 taps and end caps; SLVT 11.9%; ideal clocks, hold misses at the sample bus inputs; 16 chains of 736 to 737; runs/synth_trial.rst"
place_5071238d_lanes2,working tree (RTL 5071238d),detail_place,0.047,0.000,-0.007,,,,50343,"LANES 2; 45634 logic cells and 4709 taps and end caps; SLVT 9.0%; ideal clocks, hold misses at the sample bus inputs; 16 chains of 681 to 682; runs/synth_trial.rst"
synth_cc05c60f_lanes4,working tree (RTL cc05c60f),synth,-0.122,-18.049,not timed,,,7615.2,50844,"LANES 4, make synth; 11787 registers; SLVT 10.2%; layout estimate meets with 3 ps; equal to the RTL"
place_59c40f2,59c40f2,detail_place,0.0435,0.000,not timed,,,,56287,"first flow on the real netlist; ideal clocks; 4,236 scripted registers on their sites; SLVT 13.5%; floorplan check 20 of 20"
route_59c40f2,59c40f2,route,0.0125,0.000,0.0144,0,102,,55162,"first tree and route; 102 router violations all on VDD/VSS (M7 Rect Only, M8 Min Step and spacing); runs/route_power_grid.rst"
release_8fba7c9,8fba7c9,signoff,0.02362,0.000,0.007214,0,0,9323.6,60364,"make signoff from a clean clone; SIGNOFF FAIL on crossings (shift entry for rst_n matched nothing), electrical (9 ports without a buffer) and record (no runs/signoff.csv); IR 1.70% VDD, 1.77% VSS; power 65.2 mW; runs/release_fd8d4c9.rst"
record_fd8d4c9,fd8d4c9,signoff,0.040025,0.000,0.0109,0,0,9353.9,60650,"make signoff layout from a clean clone, whole sign-off with --record: SIGNOFF PASS, 29 checks; IR 2.08% VDD, 1.60% VSS; power 65.4 mW; own checks all pass; runs/release_fd8d4c9.rst"
synth_de6dc0a,de6dc0a,synth,0.001,0.000,not timed,,,6392.8,41355,"LANES 2, frozen RTL; 10909 registers; layout estimate meets with 1 ps; outline 210.384 x 151.200 um; runs/lanes2_layout.rst"
place_5fd3bb6,5fd3bb6,detail_place,0.0483,0.000,not timed,,,7646.7,46441,"first 2-lane placement; ideal clocks; SLVT 9.8%; floorplan check 21 of 21 after the M9 offset change (rail_feeds failed at 10.194 um before it); runs/lanes2_layout.rst"
route_5fd3bb6,5fd3bb6,route,0.01118,0.000,0.01514,0,0,7962.5,49808,"global route estimate after repair; 1253 gcell edges over the adjusted capacity, none short of tracks; sign-off slack check +34.3 ps setup, +9.3 ps hold; runs/lanes2_layout.rst"
signoff_5fd3bb6,5fd3bb6,signoff,0.034339,0.000,0.009295,0,0,7962.5,49808,"whole sign-off in the working tree: SIGNOFF FAIL on record only (4-lane figures recorded); mutant 20 survives; runs/lanes2_layout.rst"
record_4cea7b2,4cea7b2,signoff,0.034339,0.000,0.009295,0,0,7962.5,49808,"make signoff SIGNOFF_FLAGS=--record from a clean clone: SIGNOFF PASS, 29 checks; cells without the 4709 taps and end caps; IR 2.67% VDD, 2.10% VSS; power 61.9 mW; own checks pass but the three timing-model checks (m_axis_tready setup 12.8 ps over); runs/record_4cea7b2.rst"
release_84324c8,84324c8,signoff,0.034339,0.000,0.009295,0,0,7962.5,49808,"signoff run --release on the build of record_4cea7b2 with the models rewritten: SIGNOFF PASS, 30 checks; own checks all pass; runs/release_84324c8.rst"
eco_rvt_trial,working tree (after 6df1be6),eco,-0.02795,-0.102,0.01326,0,0,,49824,"first ECO stage for release 1.1: RVT NOR2x1 and AO21x1 at the mean of their nets; flow extraction, area not recorded; setup missed by 28.0 ps through both new gates into beat_data[45]; runs/eco_dropped_masks.rst"
eco_dev,working tree (ECO stage as in 64947fa),signoff,0.034339,0.000,0.008763,0,0,7964,49824,"SLVT gates at their late inputs' drivers, on the 1.0 final database of record_4cea7b2; signoff --only of the layout, timing and logic checks on hawthorn_nse-eco: all pass, goals need the bench; 16 cells added, 43 nets rerouted; runs/eco_dropped_masks.rst"
record_de22566,de22566,signoff,0.034339,0.000,0.009295,0,0,7962.5,49808,"release 1.0 of make signoff SIGNOFF_FLAGS=--record from a clean clone: SIGNOFF PASS, 29 checks; final DEF and GDS digest equal to record_4cea7b2's; own checks all pass; runs/record_de22566.rst"
record_de22566_eco,de22566,signoff,0.034339,0.000,0.008763,0,0,7964.0,49824,"release 1.1 of the same run: SIGNOFF PASS on hawthorn_nse-eco, 30 checks with frozen; 16 cells added, 0 moved or removed, 43 nets rerouted; own checks all pass; runs/record_de22566.rst, runs/eco_dropped_masks.rst"
release_9c8bc7d,9c8bc7d,signoff,0.034339,0.000,0.008763,0,0,7964.0,49824,"signoff run --release on hawthorn_nse-eco on the build of record_de22566: SIGNOFF PASS, 31 checks, record 17 of 17, nothing pending; release 1.1; runs/record_de22566.rst"
base833_flow,9c8bc7d (final layout of record_de22566),timing at 833 ps,-0.0829,-19.927,not timed,0,0,7964.0,49824,"release 1.1 layout timed at 833 ps with the flow's extraction at SS: 489 failing endpoints, lane and normalization families; runs/baseline_833.rst"
base833_signoff,9c8bc7d (final layout of record_de22566),signoff --only slack power ir,-0.075661,-15.98,0.008763,0,0,7964.0,49824,"the same layout under hawthorn_nse_1200: 416 of 22664 endpoints miss; 67.6 mW; IR VDD 3.01% at 124.0 147.7 um, VSS 2.35%; runs/baseline_833.rst"
t0,working tree (after f490266),final,0.01471,0.000,0.01234,0,0,16608,50975,"1.1 RTL synthesized and laid out at 833 ps with the 1.1 grid, flow extraction; SLVT 12.15%; runs/rtl_trials_833.rst"
x_norm,working tree (after f490266),final,0.02204,0.000,0.00535,0,0,16762,51876,"shift amount of the coefficient narrowing registered in two copies; SLVT 13.52%; no equivalence proof, not kept; runs/rtl_trials_833.rst"
x_booth1,working tree (after f490266),final,0.01878,0.000,0.01317,0,0,16783,51412,"x_norm and the lane operand registered as radix-4 digits; SLVT 10.04%; no equivalence proof, not kept; runs/rtl_trials_833.rst"
x_booth2,working tree (after f490266),final,0.01781,0.000,0.01249,0,0,16822,52105,"x_booth1 with two copies of the digits; SLVT 10.15%; not kept; runs/rtl_trials_833.rst"
grid_1_1,working tree (x_norm RTL),signoff --only power ir,0.02204,0.000,0.00535,0,0,16762,51876,"1.1 grid at 833 ps: 69.2 mW; IR VDD 3.02%, VSS 4.08% at clkbuf_5_11__f_clk 89.26 147.69 um; runs/power_grid_833.rst"
grid_m8_10,working tree (x_norm RTL),signoff --only power ir,0.01545,0.000,0.01327,0,0,16670,,"M8 straps every 10 um: 69.3 mW; IR VDD 3.115% at 124.2 143.91 um, VSS within 3%; runs/power_grid_833.rst"
grid_columns,working tree (x_norm RTL),signoff --only layout and timing checks,0.02000,0.000,0.01146,0,0,,,"M8 every 10 um and 18 long M7 row-end columns: IR VDD 1.36%, VSS 1.52%; routing, lvs, slack, electrical pass; the floorplan check fails supply_layers and rail_feeds; runs/power_grid_833.rst"
record_8619552,8619552,signoff,0.140176,0.000,0.004798,0,0,8033.2,50475,"release 2.0 under hawthorn_nse (943 ps) of make signoff SIGNOFF_FLAGS=--record from a clean clone: SIGNOFF PASS, 29 checks; 62.4 mW; IR VDD 1.32%, VSS 1.51%; own checks all pass; runs/record_8619552.rst"
record_8619552_1200,8619552,signoff,0.030176,0.000,0.004798,0,0,8033.2,50475,"the same layout under hawthorn_nse_1200 (833 ps): SIGNOFF PASS, 29 checks; 68.2 mW; IR VDD 1.48%, VSS 1.68%; drop estimate at placement 1.39% and 1.51%; runs/record_8619552.rst"
release_8619552,8619552,signoff,0.140176,0.000,0.004798,0,0,8033.2,50475,"signoff run signoff/hawthorn_nse.toml --release on the build of record_8619552: SIGNOFF PASS, 30 checks, record 17 of 17, nothing pending; release 2.0 at 943 ps; runs/record_8619552.rst"
release_8619552_1200,8619552,signoff,0.030176,0.000,0.004798,0,0,8033.2,50475,"signoff run signoff/hawthorn_nse_1200.toml --release on the same build: SIGNOFF PASS, 30 checks, record 17 of 17, nothing pending; release 2.0 at 833 ps; runs/record_8619552.rst"
synth_d26a17a,d26a17a,synth,,,not timed,,,,34239,"2.1 RTL with 134 new clock gates and no hold multiplexers on the information arrays; 10909 registers; stitched netlist proved equal to the RTL"
gates_tree,working tree (RTL d26a17a),final,0.01457,0.000,0.01136,0,,,,"SRAM gates left on the tree builder's net: SRAMs clocked at 93.6 ps against 251.6 ps at the registers; not kept; runs/clock_gates_layout.rst"
gates_leaf,working tree (RTL d26a17a),final,0.01818,0.000,0.01176,0,,,,"SRAM gates (ICGx1) hung beside the nearest register leaf: 288 ps slew at the SRAM clock pin, SRAMs +162.7 ps after the register mean, clock tree check fails; runs/clock_gates_layout.rst"
gates_sized,working tree (= dc67451),signoff --only power parasitics slack clocks electrical goals,0.13848,0.000,0.010504,0,,,44962,"SRAM gates sized to ICGx5 LVT under hawthorn_nse (943 ps): 39.54 mW; flow extraction setup +20.7 ps, hold +13.1 ps; clock tree check passes; runs/clock_gates_layout.rst"
gates_sized_1200,working tree (= dc67451),signoff --only power parasitics slack clocks electrical goals,0.028482,0.000,0.010504,0,,,44962,"the same layout under hawthorn_nse_1200 (833 ps): 42.27 mW; runs/clock_gates_layout.rst"
record_30362ad,30362ad,signoff,0.138482,0.000,0.010504,0,0,7708.8,44962,"release 2.1 under hawthorn_nse (943 ps) of make signoff SIGNOFF_FLAGS=--record from a clean clone: SIGNOFF PASS, 29 checks; 39.54 mW (goal 46.0); IR VDD 1.03%, VSS 1.53%; hold FF +10.5 ps; own checks all pass; runs/record_30362ad.rst"
record_30362ad_1200,30362ad,signoff,0.028482,0.000,0.010504,0,0,7708.8,44962,"the same layout under hawthorn_nse_1200 (833 ps): SIGNOFF PASS, 29 checks; 42.27 mW (goal 50.0); IR VDD 1.16%, VSS 1.71%; drop estimate at placement 1.16% and 1.30%; runs/record_30362ad.rst"
release_30362ad,30362ad,signoff,0.138482,0.000,0.010504,0,0,7708.8,44962,"signoff run signoff/hawthorn_nse.toml --release on the build of record_30362ad: SIGNOFF PASS, 30 checks, goals 5 of 5, record 17 of 17, nothing pending; release 2.1 at 943 ps; runs/record_30362ad.rst"
release_30362ad_1200,30362ad,signoff,0.028482,0.000,0.010504,0,0,7708.8,44962,"signoff run signoff/hawthorn_nse_1200.toml --release on the same build: SIGNOFF PASS, 30 checks, goals 5 of 5, record 17 of 17, nothing pending; release 2.1 at 833 ps; runs/record_30362ad.rst"
record_39f30a0,39f30a0,signoff,0.138482,0.000,0.010504,0,0,7708.8,44962,"clean-clone record run of the 2.1 checkout with its records, to test the rebuild: final DEF and GDS digests equal to record_30362ad, SIGNOFF PASS at 943 ps with the same figures, runs/signoff.csv unchanged; own checks all pass; runs/record_c5c4d42.rst"
record_39f30a0_1200,39f30a0,signoff,0.028482,0.000,0.010504,0,0,7708.8,44962,"the same build under hawthorn_nse_1200 (833 ps): SIGNOFF PASS, 29 checks, the figures of record_30362ad_1200"
views_flow_spef,39f30a0,views,0.131320,,0.013140,,,7708.8,44962,"make views-timing on the hand-off of release 2.1 (the router's SPEF) on the build of record_39f30a0: VIEWS FAIL, hold read 1.18 ps better than sign-off at SS and 2.63 ps at FF, setup 7.16 ps worse at SS; WNS and hold are the views' figures at 943 ps; runs/views_parasitics.rst"
so_1200,a4c13e5,function,,,,,,,,"signoff run signoff/hawthorn_nse_1200.toml --only lock,design,bench,coverage,mutants on the 2.2 bench (working tree of a4c13e5): all pass, mutants 30 of 30 and 19 of 20, 100% of lines and branches; runs/mutants.rst"
so_943,a4c13e5,function,,,,,,,,"the same under signoff/hawthorn_nse.toml: all pass, mutants 30 of 30 and 19 of 20; runs/mutants.rst"
so_gatesim_1200,a4c13e5,gatesim,,,,,,,,"signoff gatesim of the 2.2 bench on the synthesized netlist and final layout of record_39f30a0: 24 of 24, access counts held on both netlists; runs/mutants.rst"
record_c5c4d42,c5c4d42,signoff,0.138482,0.000,0.010504,0,0,7708.8,44962,"release 2.2 under hawthorn_nse (943 ps) of make signoff SIGNOFF_FLAGS=--record from a clean clone: SIGNOFF PASS, 29 checks; layout of 2.1 rebuilt with the same DEF and GDS digests; 39.54 mW; mutants 30 of 30 and 19 of 20; views timing and SRAM paths pass; runs/record_c5c4d42.rst"
record_c5c4d42_1200,c5c4d42,signoff,0.028482,0.000,0.010504,0,0,7708.8,44962,"the same layout under hawthorn_nse_1200 (833 ps): SIGNOFF PASS, 29 checks; 42.27 mW; runs/record_c5c4d42.rst"
release_c5c4d42,c5c4d42,signoff,0.138482,0.000,0.010504,0,0,7708.8,44962,"signoff run signoff/hawthorn_nse.toml --release on the build of record_c5c4d42: SIGNOFF PASS, 30 checks, goals 5 of 5, record 17 of 17, nothing pending; release 2.2 at 943 ps; runs/record_c5c4d42.rst"
release_c5c4d42_1200,c5c4d42,signoff,0.028482,0.000,0.010504,0,0,7708.8,44962,"signoff run signoff/hawthorn_nse_1200.toml --release on the same build: SIGNOFF PASS, 30 checks, goals 5 of 5, record 17 of 17, nothing pending; release 2.2 at 833 ps; runs/record_c5c4d42.rst"
eco_sram_slew_try1,working tree (before 0d0bcfb),eco,0.020660,0.000,0.013110,,0,,,"first SRAM slew ECO: 13 nets above 90% of 227 ps at SS buffered, only the pins over the threshold, so wd_in[1] was split between two drivers; its check after routing (router's extraction) found wd_in[18] at 206.5 ps over 204.3 and stopped; WNS and hold are the router's extraction at 833 ps; not kept; runs/eco_sram_slew.rst"
sram_pins_2.1,0d0bcfb,check,,,,,,7708.8,44962,"make sram-pins RELEASE=2.2 on the 2.1 layout (DEF 8c649714...1d054): SRAM PINS FAIL, 12 faults, wd_in[2,3,10,11,13] of both output SRAMs at 239.3 to 259.5 ps at SS and wd_in[10,13] of u_sram1 at 229.0 and 227.9 ps at TT; runs/eco_sram_slew.rst"
record_0d0bcfb_frozen,0d0bcfb,signoff,0.138482,0.000,0.010504,0,0,7708.8,44962,"make signoff SIGNOFF_FLAGS=--record from a clean clone, the frozen 2.1 layout under hawthorn_nse: SIGNOFF PASS, 29 checks; DEF and GDS digests equal to record_30362ad; figures of record_c5c4d42; runs/record_11b134d.rst"
record_0d0bcfb_frozen_1200,0d0bcfb,signoff,0.028482,0.000,0.010504,0,0,7708.8,44962,"the same layout under hawthorn_nse_1200 (833 ps): SIGNOFF PASS, 29 checks; runs/record_11b134d.rst"
record_0d0bcfb,0d0bcfb,signoff,0.138482,0.000,0.010504,0,0,7710.0,44976,"release 2.3, the ECO layout under hawthorn_nse-eco (943 ps) in the same run: SIGNOFF PASS, 30 checks, frozen 7 of 7, goals 9 of 9 (14 cells added, 28 nets rerouted, 0 moved or removed); 39.55 mW; worst SRAM input 191.4 ps at SS; DEF c919762a...bd993; runs/record_11b134d.rst"
record_0d0bcfb_1200,0d0bcfb,signoff,0.028482,0.000,0.010504,0,0,7710.0,44976,"the ECO layout under hawthorn_nse_1200-eco (833 ps): SIGNOFF PASS, 30 checks, frozen 7 of 7, goals 9 of 9; 42.28 mW; runs/record_11b134d.rst"
views_timing_0d0bcfb,0d0bcfb,views,0.245070,,0.010504,,,7710.0,44976,"make views-timing in record_0d0bcfb on the ECO layout's hand-off: VIEWS FAIL, func setup at TT read 1.24 ps better than sign-off at 943 and 833 ps (the views' SDC named another register near the mean clock arrival); fixed in 0ccfc3f and 11b134d; WNS is the views' TT figure at 943 ps; runs/record_11b134d.rst"
release_0d0bcfb,0d0bcfb,signoff,0.138482,0.000,0.010504,0,0,7710.0,44976,"signoff run signoff/hawthorn_nse_eco.toml --release on the build of record_0d0bcfb: SIGNOFF PASS, 31 checks, frozen 7 of 7, goals 9 of 9, record 17 of 17, nothing pending; release 2.3 at 943 ps; runs/record_11b134d.rst"
release_0d0bcfb_1200,0d0bcfb,signoff,0.028482,0.000,0.010504,0,0,7710.0,44976,"signoff run signoff/hawthorn_nse_1200_eco.toml --release on the same build: SIGNOFF PASS, 31 checks, frozen 7 of 7, goals 9 of 9, record 17 of 17, nothing pending; release 2.3 at 833 ps; runs/record_11b134d.rst"
record_11b134d_frozen,11b134d,signoff,0.138482,0.000,0.010504,0,0,7708.8,44962,"make signoff SIGNOFF_FLAGS=--record from a clean clone of 11b134d (152 min), the frozen 2.1 layout under hawthorn_nse: SIGNOFF PASS, 29 checks; digests equal to record_30362ad; runs/record_11b134d.rst"
record_11b134d_frozen_1200,11b134d,signoff,0.028482,0.000,0.010504,0,0,7708.8,44962,"the same layout under hawthorn_nse_1200: SIGNOFF PASS, 29 checks; runs/record_11b134d.rst"
record_11b134d,11b134d,signoff,0.138482,0.000,0.010504,0,0,7710.0,44976,"release 2.3, the ECO layout under hawthorn_nse-eco in the same run: SIGNOFF PASS, 30 checks, frozen 7 of 7, goals 9 of 9; figures and DEF c919762a...bd993 equal to record_0d0bcfb; every own check passes, views timing 24 of 24 equal to sign-off; runs/record_11b134d.rst"
record_11b134d_1200,11b134d,signoff,0.028482,0.000,0.010504,0,0,7710.0,44976,"the ECO layout under hawthorn_nse_1200-eco: SIGNOFF PASS, 30 checks, frozen 7 of 7, goals 9 of 9; runs/record_11b134d.rst"
reset_layout_1,working tree (cb92129 with the 2.1 flow),check,,,,,0,,,"first layout of the two-stage reset tree with the flow of release 2.1: make sram-pins SRAM PINS FAIL, 11 faults, wd_in[8,9,12,13,14,16] of the output SRAMs at 228.7 to 258.7 ps at SS and wd_in[9] at 229.7 ps at TT; not kept; runs/reset_tree.rst"
reset_layout_2,94e3477,signoff,0.019788,0.000,0.008119,,0,,,"layout stages read the SRAM view with a 193 ps input limit: SRAM PINS PASS, worst input 83.6 ps at SS; signoff --only slack,electrical at 833 ps: setup +19.8 ps at SS, hold +8.1 ps at FF on scan_in[9] into u_ingest.input_data[14] (below the +8.8 ps floor); 881 hold buffers; not kept; runs/reset_tree.rst"
reset_layout_3,abe645e,signoff,0.018520,0.000,0.012673,,0,,46610,"hold margin 18 ps at the last repair before detailed routing: 1926 hold buffers; signoff --only slack,electrical at 833 ps: setup +18.5 ps at SS, hold +12.7 ps at FF; the layout of release 2.4; runs/reset_tree.rst"
record_abe645e,abe645e,signoff,0.128520,0.000,0.012673,0,0,7814.0,46610,"release 2.4: make signoff SIGNOFF_FLAGS=--record from a clean clone, hawthorn_nse (943 ps): SIGNOFF PASS, 29 checks; 40.01 mW; DEF 0590a8bc... equal to the working build; own checks all passed but the word index proof (harness mended in f275ffc); runs/reset_tree.rst"
record_abe645e_1200,abe645e,signoff,0.018520,0.000,0.012673,0,0,7814.0,46610,"the same layout under hawthorn_nse_1200 (833 ps): SIGNOFF PASS, 29 checks; 42.80 mW; mutants 29 of 30 (survivor 30, answered by make output-full) and 20 of 20; runs/reset_tree.rst"
release_abe645e,5aac77e,signoff,0.128520,0.000,0.012673,0,0,7814.0,46610,"signoff run signoff/hawthorn_nse.toml --release on the build of record_abe645e: SIGNOFF PASS, 30 checks, goals 5 of 5, record 17 of 17, nothing pending; release 2.4 at 943 ps; runs/reset_tree.rst"
release_abe645e_1200,5aac77e,signoff,0.018520,0.000,0.012673,0,0,7814.0,46610,"signoff run signoff/hawthorn_nse_1200.toml --release on the same build: SIGNOFF PASS, 30 checks, goals 5 of 5, record 17 of 17, nothing pending; release 2.4 at 833 ps; runs/reset_tree.rst"
scan_tie_4d6261c,4d6261c,scan_stitch,not timed,not timed,not timed,,,,43154,"4 threads; reference for the patched run; runs/scan_tie.rst"
scan_tie_patched,4d6261c with tests/cases/scan_tie/scan_out_high.patch,scan_stitch,not timed,not timed,not timed,,,,43410,"4 threads; no tie-high cell after stitching, scan_out[0] on the last flop of chain 0; placed proof EQUIVALENT, scan shift PASS; runs/scan_tie.rst"
signoff_f7820c0,f7820c0,signoff,0.128520,0.000,0.012673,0,0,7814.0,46610,"make signoff in a clean clone: final DEF 0590a8bc... as release 2.4; SIGNOFF PASS, 30 checks at 943 ps; 21 of 21 own checks with scan_tie; runs/scan_tie.rst"
signoff_f7820c0_1200,f7820c0,signoff,0.018520,0.000,0.012673,0,0,7814.0,46610,"the same run under hawthorn_nse_1200 (833 ps): SIGNOFF PASS, 30 checks; runs/scan_tie.rst"
