source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/procs.tcl

load_stage scan_stitch
set reports [stage_dir detail_place]
read_sdc_strict $func_sdc
source $rc_script
set_routing_layers -signal $signal_layers
check_constraints $reports/check_setup.rpt

# PORT BUFFERS
# Every port but the clock meets a buffer, so the budget's driver and load see one
# cell. The scripted registers are dont-touch, so those on a port net are released
# for the buffering and held again after it.
set released {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend released $inst
    }
  }
}
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
foreach inst [lsort -unique $released] {
  $inst setDoNotTouch 1
}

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
