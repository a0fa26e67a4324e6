source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/procs.tcl

set_thread_count $threads
set reports [stage_dir final]

# DESIGN
set fast_libs [lmap library $slow_libs { string map {_SS_ _FF_} $library }]
define_corners slow fast
foreach library [concat $slow_libs $macro_slow_libs] {
    read_liberty -corner slow $library
}
foreach library [concat $fast_libs $macro_slow_libs] {
    read_liberty -corner fast $library
}
read_db $build_dir/route/$design.odb
set ::clock_tree_built 1
read_sdc_strict $func_sdc
set_propagated_clock [all_clocks]
source $rc_script
set block [ord::get_db_block]

# FILL
# Every flavour, so each gap gets the implant of its neighbours. Decap cells bring M1 of their own next to wires
# that are already routed, so the check below decides whether they stay clean.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
connect_supplies

# CHECKS
check_placement -verbose -report_file_name $reports/check_placement.rpt
check_macros
check_supplies $reports 1
drt::check_drc -output_file $reports/drc.rpt
set violations [[$block findMarkerCategory DRC] getMarkerCount]
set antenna_count [check_antennas -report_file $reports/antenna.rpt]
puts "final checks: $violations routing violations, $antenna_count antenna violations"
if {$violations > 0 || $antenna_count > 0} {
    error "the final layout has $violations routing and $antenna_count antenna violations"
}

# OUTPUT
# Written ahead of extraction, which drops the router's patches from the database.
save_stage final
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $reports/$design.v

# EXTRACTED TIMING
# The kit has one set of extraction rules. Each corner reads the result on its own, or the fast corner's hold
# is timed with the parasitics of the first read only.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports/$design.spef
foreach corner {slow fast} {
    read_spef -corner $corner $reports/$design.spef
}

report_worst_slack -max > $reports/slack.rpt
report_tns -max >> $reports/slack.rpt
report_worst_slack -min >> $reports/slack.rpt
report_tns -min >> $reports/slack.rpt
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay min_max -format slack_only >> $reports/slack.rpt
}
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap} -digits 1 > $reports/setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -fields {slew cap} -digits 1 > $reports/hold.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout -digits 1 > $reports/violators.rpt
report_clock_latency > $reports/latency.rpt
report_design_area > $reports/area.rpt

# DROP ESTIMATE
# The platform gives M8 and M9 no resistance, and the drop analysis stops without one. These are the values of
# the extraction rules. The grid is fed at the bump points that the power grid stage wrote for sign-off. Cell
# power here has default activity, so the figure is a look ahead of sign-off and gates nothing.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set stream [open $build_dir/pdn/power_sources.toml]
set sources [read $stream]
close $stream
foreach {net voltage} {VDD 0.63 VSS 0.0} {
    if {![regexp "sources\\.$net = \\\[(\[^=\]*)\\\]\n" $sources -> points]} {
        error "no sources for $net in $build_dir/pdn/power_sources.toml"
    }
    set stream [open $reports/$net.vsrc w]
    foreach {point x y} [regexp -all -inline {\[\s*"M9",\s*([-0-9.]+),\s*([-0-9.]+)\s*\]} $points] {
        puts $stream "$x,$y,1.0,$voltage"
    }
    close $stream
    set_pdnsim_net_voltage -net $net -voltage $voltage -corner slow
    analyze_power_grid -net $net -corner slow -vsrc $reports/$net.vsrc
}
