source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
source $flow_dir/procs.tcl

# CORNER
set corner [setting_from_env CORNER slow]
set tags {slow SS typical TT fast FF}
if {![dict exists $tags $corner]} {
  error "CORNER is $corner, not slow, typical or fast"
}
set tag [dict get $tags $corner]

# LIBRARIES
# The SRAM has a typical view only, which every corner reads.
set_thread_count $threads
foreach library $slow_libs {
  read_liberty [string map [list _SS_ _${tag}_] $library]
}
foreach library $macro_slow_libs {
  read_liberty $library
}

# LAYOUT AND PARASITICS
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set def $::env(SRAM_PIN_DEF)
read_def $def
set spef $::env(SRAM_PIN_SPEF)
read_spef $spef

# CONSTRAINTS
# As sign-off reads the func mode. The parasitics are read again after the constraints, because the port budgets
# ask for arrivals while the file is read.
foreach {name value} [list SIGNOFF_MODE func SIGNOFF_CORNER $tag SIGNOFF_ROLE $corner] {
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
read_spef $spef

# EVERY SRAM PIN
# Transitions in ps, the worst of rise and fall in late and early analysis, and net loads in fF.
proc driver_of {net} {
  set drivers {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    lappend drivers "[get_full_name $pin]:[get_property [get_cells -of_objects $pin] ref_name]"
  }
  set db_net [[ord::get_db_block] findNet [get_full_name $net]]
  foreach bterm [$db_net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers "[$bterm getName]:port"
    }
  }
  if {![llength $drivers]} {
    return none
  }
  return [join $drivers ,]
}

set table_path $::env(SRAM_PIN_TABLE)
file mkdir [file dirname $table_path]
set table [open $table_path.new w]
puts $table "corner\tsram\tpin\tdirection\ttransition_ps\tload_ff\tnet\tdriver"
set srams [get_cells -filter "ref_name == $sram_master" *]
if {[llength $srams] != 6} {
  error "[llength $srams] instances of $sram_master, not 6"
}
set count 0
foreach sram $srams {
  set name [get_full_name $sram]
  foreach pin [get_pins $name/*] {
    set port [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      puts $table "$tag\t$name\t$port\t$direction\tunconnected\t-\t-\tnone"
      continue
    }
    set transition [expr {max([get_property $pin slew_max], [get_property $pin slew_min])}]
    set load [expr {1e15 * [$net capacitance [sta::cmd_scene] max]}]
    puts $table [format "%s\t%s\t%s\t%s\t%.2f\t%.2f\t%s\t%s" $tag $name $port $direction $transition $load \
      [get_full_name $net] [driver_of $net]]
    incr count
  }
}
close $table
file rename -force $table_path.new $table_path
puts "wrote $table_path, $count pins at $tag with $spef"
