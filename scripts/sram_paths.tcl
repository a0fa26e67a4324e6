source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
source $flow_dir/procs.tcl

# CORNER AND VIEW
set corner [setting_from_env CORNER slow]
set view [setting_from_env SRAM_VIEW scaled]
set period $::env(CORE_PERIOD)
set tags {slow SS fast FF}
if {![dict exists $tags $corner] || $view ni {scaled typical}} {
  error "CORNER is $corner and SRAM_VIEW $view, not slow or fast and scaled or typical"
}
set tag [dict get $tags $corner]

# LIBRARIES
# The scaled view comes as a pair: the late one gives the setup figures and the early one the hold figures.
set_thread_count $threads
foreach library $slow_libs {
  read_liberty [string map [list _SS_ _${tag}_] $library]
}
if {$view eq "typical"} {
  foreach library $macro_slow_libs {
    read_liberty $library
  }
} else {
  set liberty_dir [setting_from_env SRAM_LIBERTY_DIR $build_dir/sram_paths/liberty]
  foreach side {max min} {
    set library $liberty_dir/$sram_master.$corner.$side.lib
    if {![file readable $library]} {
      error "no derived SRAM view $library"
    }
    read_liberty -$side $library
  }
}

# LAYOUT AND PARASITICS
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/final/$design.def
set spef $::env(SRAM_SPEF)
read_spef $spef

# CONSTRAINTS
# As sign-off reads them: the mode and corner as variables, propagated clocks and on-chip variation. The
# parasitics are read again after the constraints, because the port budgets ask for arrivals while the file is
# read, and the reduced nets of those arrivals would otherwise stay.
foreach {name value} [list SIGNOFF_MODE func SIGNOFF_CORNER $tag SIGNOFF_ROLE $corner CORE_PERIOD $period] {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
read_sdc_strict $func_sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $spef

# WORST PATH OF EACH PIN GROUP
set groups {
  address {-to addr_in*}
  enables {-to {ce_in we_in}}
  write_data {-to wd_in*}
  read_data {-through rd_out*}
}
set out_dir [setting_from_env SRAM_PATHS_DIR $build_dir/sram_paths]
set stem $out_dir/${view}_${corner}_$period
file mkdir $out_dir
file delete -force $stem.rpt
set table [open $stem.tsv.new w]
puts $table "view\tcorner\tperiod_ps\tsram\tgroup\tcheck\tslack_ps\tstartpoint\tendpoint\tparasitics"

set srams [get_cells -filter "ref_name == $sram_master" *]
if {[llength $srams] != 6} {
  error "[llength $srams] instances of $sram_master, not 6"
}
foreach sram $srams {
  set name [get_full_name $sram]
  dict for {group selection} $groups {
    lassign $selection option patterns
    set pins {}
    foreach pattern $patterns {
      lappend pins {*}[get_pins $name/$pattern]
    }
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -path_delay $side $option $pins -group_path_count 1 -endpoint_path_count 1 \
        -sort_by_slack]
      if {![llength $ends]} {
        puts $table "$view\t$corner\t$period\t$name\t$group\t$check\tnone\t-\t-\t$spef"
        continue
      }
      set worst [lindex $ends 0]
      set slack [format %.1f [get_property $worst slack]]
      set start [get_full_name [get_property $worst startpoint]]
      set end [get_full_name [get_property $worst endpoint]]
      puts $table "$view\t$corner\t$period\t$name\t$group\t$check\t$slack\t$start\t$end\t$spef"
      report_checks -path_delay $side $option $pins -format full_clock_expanded -fields {slew cap fanout} \
        -digits 1 >> $stem.rpt
    }
  }
}

# SRAM CLOCK PERIOD
sta::redirect_string_begin
report_check_types -min_period -digits 1
set periods [sta::redirect_string_end]
if {![regexp -line {^(\S+/clk)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $periods -> pin _ limit slack]} {
  error "no minimum period check in: $periods"
}
puts $table "$view\t$corner\t$period\tall\tclock_period\tperiod\t$slack\t$pin\t$pin\t$spef"
close $table

# EVERY SRAM INPUT PIN
# Worst setup and hold slack at each address, enable and write data pin, for the run records of pin repairs.
set pin_table [open $stem.pins.tsv.new w]
puts $pin_table "view\tcorner\tperiod_ps\tpin\tsetup_ps\thold_ps"
foreach sram $srams {
  foreach pin [get_pins [get_full_name $sram]/*] {
    if {[get_property $pin direction] ne "input" || [get_property $pin lib_pin_name] eq "clk"} {
      continue
    }
    puts $pin_table [format "%s\t%s\t%s\t%s\t%.1f\t%.1f" $view $corner $period [get_full_name $pin] \
      [get_property $pin slack_max] [get_property $pin slack_min]]
  }
}
close $pin_table
file rename -force $stem.pins.tsv.new $stem.pins.tsv
file rename -force $stem.tsv.new $stem.tsv
puts "wrote $stem.tsv, $stem.pins.tsv and $stem.rpt"
