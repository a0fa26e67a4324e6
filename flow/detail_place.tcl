source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/procs.tcl

load_stage scan_stitch
set reports [stage_dir detail_place]
read_sdc_strict $func_sdc
source $rc_script
set_routing_layers -signal $signal_layers
check_constraints $reports/check_setup.rpt

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup
connect_supplies

# LEGALIZE
detailed_placement
check_placement -verbose -report_file_name $reports/check_placement.rpt
check_macros
check_supplies $reports 1

save_stage detail_place
