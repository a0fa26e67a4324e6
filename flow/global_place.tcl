source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/procs.tcl

load_stage bitslice
set reports [stage_dir global_place]
read_sdc_strict $func_sdc
source $rc_script
set_routing_layers -signal $signal_layers

# CHECKS BEFORE PLACEMENT
check_constraints $reports/check_setup.rpt
check_macros
check_supplies $reports

# PLACEMENT
# The placement is legalized at once, so that the scan chains are stitched on
# legal places and the stage can be held to the legality checks.
global_placement -timing_driven -routability_driven -density $place_density
detailed_placement
check_placement -verbose -report_file_name $reports/check_placement.rpt
check_macros
check_supplies $reports 1

save_stage global_place
