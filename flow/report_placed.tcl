source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/procs.tcl

set stage [setting_from_env REPORT_STAGE detail_place]
load_stage $stage
set reports [stage_dir $stage]
read_sdc_strict $func_sdc
source $rc_script
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# TIMING AT THE SLOW CORNER
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/worst_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/worst_hold_paths.rpt
set worst_slack [sta::worst_slack -max]
set total_negative_slack [sta::total_negative_slack -max]

# AREA AND FLAVOURS
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}

set figures [open $reports/placed_figures.txt w]
foreach {name value} [list \
    worst_setup_slack_ps [format %.1f $worst_slack] \
    total_negative_slack_ps [format %.1f $total_negative_slack] \
    cells $cells \
    cell_area_um2 [format %.1f $cell_area] \
    sram_area_um2 [format %.1f $macro_area] \
    core_area_um2 [format %.1f $core_area] \
    utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
    slvt_share_pct [format %.1f [expr {100.0 * $slvt / $cells}]]] {
  puts $figures "$name $value"
  puts "$name $value"
}
close $figures
