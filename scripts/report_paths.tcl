source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
source $flow_dir/procs.tcl

# MODE AND CORNER
set mode [setting_from_env MODE func]
set corner [setting_from_env CORNER slow]
set count [setting_from_env PATHS 5]
set tags {slow _SS_ fast _FF_}
if {![dict exists $tags $corner] || $mode ni {func shift}} {
  error "MODE is $mode and CORNER $corner, not func or shift and slow or fast"
}

set_thread_count $threads
foreach library [concat $slow_libs $macro_slow_libs] {
  read_liberty [string map [list _SS_ [dict get $tags $corner]] $library]
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/final/$design.def
read_spef $build_dir/final/$design.spef
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc_strict [expr {$mode eq "func" ? $func_sdc : "$root_dir/constraints/shift.sdc"}]
set_propagated_clock [all_clocks]

set reports [stage_dir paths]
set check [expr {$corner eq "slow" ? "max" : "min"}]
report_checks -path_delay $check -group_path_count $count -endpoint_path_count 1 -fields {fanout} -digits 1 \
  > $reports/${mode}_${corner}_$check.rpt
puts "wrote $reports/${mode}_${corner}_$check.rpt"
