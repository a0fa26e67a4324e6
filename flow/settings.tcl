# ENVIRONMENT
set design hawthorn_nse
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set threads [setting_from_env THREADS 8]
set build_dir [file normalize [setting_from_env BUILD_DIR $root_dir/build/$design]]
set netlist [file normalize [setting_from_env NETLIST $build_dir/synth/$design.v]]
set func_sdc [file normalize [setting_from_env FUNC_SDC $root_dir/constraints/func.sdc]]
set platform_dir [setting_from_env PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]

# LIBRARIES
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set slow_libs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz
                 SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}VT] $group]
  }
}
set sram_master fakeram_256x128
set macro_lefs [list $platform_dir/lef/$sram_master.lef]
set macro_slow_libs [list $platform_dir/lib/NLDM/$sram_master.lib]
# The view gives its input pins no slew limit, so repair would leave them past the end of its tables (227 ps).
# The layout stages read make's copy of it with a limit on every input pin, at 85% of that end, the threshold
# of the release 2.3 ECO, which leaves room between the repair's estimated wires and the routed ones.
set macro_layout_libs [list $build_dir/sram_view/$sram_master.lib]
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# CELLS
# The synthesis list without its scan flops, which the layout swaps in and sizes.
set dont_use_cells {DFFHQx4_* DFFLQ* DFFASR* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

set port_buffer_cell BUFx4f_ASAP7_75t_R      ;# the budgets' driver is a BUFx4
set clock_gate_cells ICG*
set sram_gate_cell ICGx5_ASAP7_75t_L          ;# 25 fF SRAM clock pin at about 50 ps slew at the slow corner

# FLOORPLAN
set site_name asap7sc7p5t
set core_utilization 0.48                 ;# cells and SRAMs over the core
set core_aspect 1.4                       ;# width over height
set core_size {210.384 146.880}             ;# {width height}, frozen with the RTL
set core_margin 2.16                      ;# die to core, north and south
set height_grid 2.16                      ;# rows (0.27) and M4 tracks (0.048) meet here
set width_grid 0.432                      ;# sites (0.054) and M5 tracks (0.048) meet here

set feedback_srams {u_feedback?*}
set output_srams {u_output_buffer?*}
set sram_west_gap 18.0                    ;# west edge to the first feedback SRAM
set sram_channel 18.0                     ;# pin channel between facing SRAMs
set sram_back_gap 0.108                   ;# two sites between the banks, over the M4 wide-metal spacing (0.072)
set macro_halo 2.0
set min_row_width 14.0
set sram_orientations {R0 MY}             ;# MX and R180 would take the M4 pins off their tracks

set tap_cell TAPCELL_ASAP7_75t_R
set tap_step 25.0
set tap_rule 30.0                         ;# kit limit, cell to tap along each well

# PINS
set pin_edges {
  north {s_axis_* clk rst_n scan_en scan_in*}
  south {m_axis_* scan_out*}
  west  {sample_bus_in*}
  east  {sample_bus_out*}
}
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_corner_gap 2.0

# POWER GRID
set rail_layers {M1 M2}
set rail_width 0.018
set strap_layers {M8 M9}
set m8_width 1.6
set m8_pitch 10.0                       ;# one VDD and one VSS strap each pitch
set m9_width 1.6
set m9_pitch 9.984                        ;# longest stretch of rail between feeds, 156 M7 tracks
set m9_first_centre 3.520                 ;# the bump feed points stand on these centres, kept from release 1.0
set rail_feed_limit 10.0                  ;# longest rail from a feed to the next feed or its end
set m8_offset 5.0
set bridge_clearance 0.08                 ;# M8 fill to the other net, the deck's spacing at 80 nm pad ends
set jumper_layer M7
set jumper_width 0.544
set jumper_reach 2.5                      ;# past each edge of the strap that it crosses
set jumper_landing 1.0                    ;# end of the jumper that takes the via to M9
set jumper_overhang 0.09                  ;# past the last rail that it covers
set jumper_feet 2                         ;# stacks that take each end of an SRAM jumper to M9
set row_end_reach 2.5                     ;# a row end farther than this from a stack of a net gets a column
set row_end_offset {VDD 0.8 VSS 1.8}      ;# column centre from the row end, before it clears other M7
set row_end_spacing 0.1                   ;# M7 to the other net, and between pieces
set row_end_piece 9.8                     ;# longest piece, under the floorplan check's 10 um for supply off M8/M9
set cut_pitch_m7_m8 0.078
set cut_pitch_m8_m9 0.114
set bump_pitch 50.0
set bump_pad 16.0
set bump_point_step 4.0

# SCAN
set scan_chain_count 16
set scan_flop_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set scan_enable_port scan_en
set scan_in_ports scan_in
set scan_out_ports scan_out
set scan_tie_cell TIELOx1_ASAP7_75t_R
set sync_first_stage {*u_reset_sync?stage1*}

# BIT-SLICED REGISTERS
set regfile_registers {u_solver?u_regfile?word?*}
set lane_registers {u_solver?u_lane?*}
set stage1_registers {u_passthrough?stage1_reg*}
set stage2_registers {u_passthrough?stage2_reg*}
set lane_stages {operand product cross sum accumulator element saturated}
set regfile_bits_per_column 2
set slice_pitch_max 2.4

# PLACEMENT
set place_density 0.62

# ROUTING LAYERS
set signal_layers M2-M7
set clock_layers M4-M7
