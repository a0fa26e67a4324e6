source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
source $flow_dir/procs.tcl

# TYPICAL CORNER
set_thread_count $threads
foreach library [concat $slow_libs $macro_slow_libs] {
  read_liberty [string map {_SS_ _TT_} $library]
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/final/$design.def
set spef $::env(SRAM_SPEF)
read_spef $spef
puts "parasitics $spef"
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc_strict $func_sdc
set_propagated_clock [all_clocks]

# SLEWS AND LOADS AT THE SRAM PINS
# Slews in ps as the timer reports them, net loads in fF.
proc load_ff {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  return [expr {1e15 * [$net capacitance [sta::cmd_scene] max]}]
}

proc spread {values} {
  if {![llength $values]} {
    error "no values"
  }
  set sorted [lsort -real $values]
  return [format "%.2f\t%.2f" [lindex $sorted 0] [lindex $sorted end]]
}

set table_path [setting_from_env SRAM_PINS $build_dir/sram_paths/sram_pins.tsv]
file mkdir [file dirname $table_path]
set table [open $table_path w]
puts $table "sram\tquantity\tminimum\tmaximum"
set srams [get_cells -filter "ref_name == $sram_master" *]
if {[llength $srams] != 6} {
  error "[llength $srams] instances of $sram_master, not 6"
}
foreach sram $srams {
  set name [get_full_name $sram]
  set clock_slews {}
  set input_slews {}
  set input_loads {}
  set output_loads {}
  foreach pin [get_pins $name/*] {
    set port [get_property $pin lib_pin_name]
    if {$port eq "clk"} {
      lappend clock_slews [get_property $pin slew_max] [get_property $pin slew_min]
    } elseif {[get_property $pin direction] eq "input"} {
      lappend input_slews [get_property $pin slew_max] [get_property $pin slew_min]
      lappend input_loads {*}[load_ff $pin]
    } else {
      lappend output_loads {*}[load_ff $pin]
    }
  }
  puts $table "$name\tclock_slew_ps\t[spread $clock_slews]"
  puts $table "$name\tinput_slew_ps\t[spread $input_slews]"
  puts $table "$name\tinput_load_ff\t[spread $input_loads]"
  puts $table "$name\toutput_load_ff\t[spread $output_loads]"
}
close $table
puts "wrote $table_path"
