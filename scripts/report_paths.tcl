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

# FAILING ENDPOINTS
# Every endpoint below ENDPOINT_SLACK (ps, default 0), its worst path's startpoint and depth, for the grouping by
# unit and family.
if {[setting_from_env ENDPOINTS 0]} {
  set slack_limit [setting_from_env ENDPOINT_SLACK 0]
  set table [open $reports/${mode}_${corner}_${check}_endpoints.tsv w]
  puts $table "slack_ps\tendpoint\tstartpoint\tdepth"
  foreach path_end [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_limit] {
    set points [get_property $path_end points]
    set cells 0
    foreach point $points {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        incr cells
      }
    }
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    puts $table "[format %.1f [get_property $path_end slack]]\t$end\t$start\t[expr {$cells - 1}]"
  }
  close $table
  puts "wrote $reports/${mode}_${corner}_${check}_endpoints.tsv"
}
