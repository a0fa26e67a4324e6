source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
source $flow_dir/procs.tcl

# CORNER
set corner [setting_from_env CORNER slow]
set tags {slow _SS_ typical _TT_ fast _FF_}
if {![dict exists $tags $corner]} {
  error "CORNER is $corner, not slow, typical or fast"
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
set ::clock_tree_built 1
read_sdc_strict $func_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# GATED SINKS
# Each gate's clock pins, found through the buffers and inverters of its gated tree.
proc gate_sinks {gate} {
  set sinks {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend sinks [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

# Gate group by instance name, with the entry and word indices taken out.
proc gate_group {name} {
  set plain [string map {\\ {}} $name]
  regsub -all {\[[0-9]+\]} $plain {[]} plain
  regsub {\.u_gate\.u_icg$} $plain {} plain
  return $plain
}

proc arrival {pin_name} {
  set pattern [string map {[ \\[ ] \\]} [string map {\\ {}} $pin_name]]
  return [get_property [get_pins $pattern] arrival_max_rise]
}

set gated {}
set groups {}
foreach inst [$block getInsts] {
  if {![string match $clock_gate_cells [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set group [gate_group $name]
  set slack [get_property [get_pins $name/ENA] slack_max]
  set sinks [gate_sinks $inst]
  if {![llength $sinks]} {
    error "$name clocks nothing"
  }
  foreach sink $sinks {
    dict set gated $sink $group
  }
  dict lappend groups $group [list $name $slack [arrival $name/CLK] [lmap sink $sinks {arrival $sink}]]
}

# TABLE
# Per group of gates: the worst enable setup slack, the gates' clock arrival and their sinks' arrivals (ps).
puts "corner $corner"
puts [format "%-34s %5s %5s %10s %10s %10s %10s %10s" group gates sinks enable_ps gate_clk_ps sink_min sink_mean sink_max]
set gate_count 0
dict for {group members} $groups {
  set worst ""
  set clock_arrivals {}
  set sink_arrivals {}
  foreach member $members {
    lassign $member name slack clock_arrival arrivals
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    lappend clock_arrivals $clock_arrival
    lappend sink_arrivals {*}$arrivals
  }
  incr gate_count [llength $members]
  set sum [tcl::mathop::+ {*}$sink_arrivals]
  puts [format "%-34s %5d %5d %10.1f %10.1f %10.1f %10.1f %10.1f" $group [llength $members] [llength $sink_arrivals] \
    $worst [expr {[tcl::mathop::+ {*}$clock_arrivals] / [llength $clock_arrivals]}] \
    [tcl::mathfunc::min {*}$sink_arrivals] [expr {$sum / [llength $sink_arrivals]}] [tcl::mathfunc::max {*}$sink_arrivals]]
}

# Every other register clock pin is on the free-running tree.
set free {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set name [string map {\\ {}} [get_full_name $pin]]
  if {![dict exists $gated $name]} {
    lappend free [get_property $pin arrival_max_rise]
  }
}
set all [concat $free [lmap {sink group} $gated {arrival $sink}]]
puts [format "%-34s %5s %5d %10s %10s %10.1f %10.1f %10.1f" "free-running tree" - [llength $free] - - \
  [tcl::mathfunc::min {*}$free] [expr {[tcl::mathop::+ {*}$free] / [llength $free]}] [tcl::mathfunc::max {*}$free]]
puts [format "gates %d, gated clock pins %d, free clock pins %d, spread of all clock pins %.1f ps" $gate_count \
  [dict size $gated] [llength $free] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
