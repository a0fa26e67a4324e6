source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/procs.tcl
source $flow_dir/finish.tcl

set_thread_count $threads
set reports [stage_dir final]

# DESIGN
read_corner_libraries
read_db $build_dir/route/$design.odb
set ::clock_tree_built 1
read_sdc_strict $func_sdc
set_propagated_clock [all_clocks]
source $rc_script
set block [ord::get_db_block]

fill_and_check $reports final
save_routed_stage final
report_extracted_timing $reports
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap} -digits 1 > $reports/setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -fields {slew cap} -digits 1 > $reports/hold.rpt
report_clock_latency > $reports/latency.rpt
report_design_area > $reports/area.rpt

# DROP ESTIMATE
# The platform gives M8 and M9 no resistance, and the drop analysis stops without one. These are the values of
# the extraction rules. The grid is fed at the bump points that the power grid stage wrote for sign-off. Cell
# power here has default activity, so the figure is a look ahead of sign-off and gates nothing.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach {net voltage} {VDD 0.63 VSS 0.0} {
    write_bump_sources $net $voltage $reports/$net.vsrc
    set_pdnsim_net_voltage -net $net -voltage $voltage -corner slow
    analyze_power_grid -net $net -corner slow -vsrc $reports/$net.vsrc
}
