source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/procs.tcl

set_thread_count $threads
set reports [stage_dir route]

# DESIGN
read_corner_libraries
read_db $build_dir/cts/$design.odb
set ::clock_tree_built 1
read_sdc_strict $func_sdc
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# LAYERS
# Signals on M2 to M7, with M1 only inside pin access, and clock trunks from M4 up. M8 and M9 hold the grid alone.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# GLOBAL ROUTE
# Edges past the adjusted capacity still have free tracks, and eat into the room kept for detailed routing.
proc report_crowding {step} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    set count [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
    puts "$step: $count gcell edges over the adjusted capacity"
}

# Overflow past the layers' real capacity stops the stage here, with the congestion report beside it.
global_route -congestion_report_file $reports/congestion.rpt -verbose
report_crowding "global route"
estimate_parasitics -global_routing

report_worst_slack -max > $reports/slack_global.rpt
report_tns -max >> $reports/slack_global.rpt
report_worst_slack -min >> $reports/slack_global.rpt
report_tns -min >> $reports/slack_global.rpt
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay min_max -format slack_only >> $reports/slack_global.rpt
}
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap} -digits 1 \
    > $reports/setup_global.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -fields {slew cap} -digits 1 \
    > $reports/hold_global.rpt

# REPAIR ON GLOBAL ROUTES
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_design.rpt
estimate_parasitics -global_routing

# Detailed routing and sign-off's extraction took about 7 ps of hold off the scan_in paths, which start at zero
# minimum delay from the mean clock arrival, so the margin here is larger than after the tree.
repair_timing -setup -hold -hold_margin 18
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_timing.rpt
estimate_parasitics -global_routing
check_placement -verbose -report_file_name $reports/check_placement.rpt
connect_supplies

report_worst_slack -max > $reports/slack_repaired.rpt
report_tns -max >> $reports/slack_repaired.rpt
report_worst_slack -min >> $reports/slack_repaired.rpt
report_tns -min >> $reports/slack_repaired.rpt
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay min_max -format slack_only >> $reports/slack_repaired.rpt
}
report_check_types -violators -max_slew -max_capacitance -max_fanout -digits 1 > $reports/violators.rpt
report_crowding "global route after repair"

# ANTENNAS
# The kit's technology LEF states no antenna rules, so this finds nothing today. It stays so that a LEF with
# rules is repaired and checked.
set antenna_count [check_antennas -report_file $reports/antenna_global.rpt]
if {$antenna_count > 0} {
    repair_antennas -jumper_only
    set antenna_count [check_antennas -report_file $reports/antenna_repaired.rpt]
}
puts "antenna violations after global route: $antenna_count"

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
drt::check_drc -output_file $reports/drc.rpt
set violations [[$block findMarkerCategory DRC] getMarkerCount]
set antenna_count [check_antennas -report_file $reports/antenna_routed.rpt]
puts "detailed route: $violations violations, $antenna_count antenna violations"

save_stage route
if {$violations > 0 || $antenna_count > 0} {
    error "the routed design has $violations routing and $antenna_count antenna violations"
}
