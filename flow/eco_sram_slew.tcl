source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/procs.tcl
source $flow_dir/finish.tcl

set_thread_count $threads
set reports [stage_dir final]

# DESIGN
# The frozen final layout, with sign-off's extraction of it at the slow and fast corners.
read_corner_libraries
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc_strict $func_sdc
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
set_dont_use $dont_use_cells
set block [ord::get_db_block]
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

# SRAM INPUT TRANSITIONS
# The SRAM view's tables and its default_max_transition end at 227 ps, and the view puts no limit on its input
# pins, so no repair has held them to it. Every net with an SRAM input above 85% of that at SS is buffered at all
# of its SRAM pins, so that no pin is left within a few per cent of the limit.
set sram_limit 227.0
set sram_target [expr {0.85 * $sram_limit}]

proc sram_inputs {} {
  set pins {}
  foreach sram [get_cells -filter "ref_name == $::sram_master" *] {
    foreach pin [get_pins [get_full_name $sram]/*] {
      if {[get_property $pin direction] eq "input"} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc pin_transition {pin} {
  expr {max([get_property $pin slew_max], [get_property $pin slew_min])}
}

proc report_sram_inputs {path floor} {
  set stream [open $path w]
  set count 0
  foreach pin [sram_inputs] {
    set transition [pin_transition $pin]
    if {$transition > $floor} {
      puts $stream [format "%-44s %7.1f ps  net %s" [get_full_name $pin] $transition \
        [get_full_name [get_nets -of_objects $pin]]]
      incr count
    }
  }
  close $stream
  return $count
}

set repairs {}
foreach pin [sram_inputs] {
  set net_name [get_full_name [get_nets -of_objects $pin]]
  if {[pin_transition $pin] > $sram_target && ![dict exists $repairs $net_name]} {
    set loads {}
    foreach load [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
      if {[get_property [get_cells -of_objects $load] ref_name] eq $sram_master} {
        lappend loads [get_full_name $load]
      }
    }
    dict set repairs $net_name $loads
  }
}
report_sram_inputs $reports/sram_inputs_before.rpt [expr {0.8 * $sram_limit}]
puts [format "ECO: %d nets into SRAM inputs above %.1f ps at SS" [dict size $repairs] $sram_target]
if {![dict size $repairs]} {
  error "no SRAM input above [format %.1f $sram_target] ps: this layout needs no SRAM slew ECO"
}

report_checks -corner slow -path_delay max -group_path_count 10 -digits 1 > $reports/setup_before.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 > $reports/hold_before.rpt

# SNAPSHOT
# Every net's pins and every cell's master and place, to find afterwards what the ECO touched.
remove_fillers
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set net_snapshot {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set net_snapshot [$net getName] [net_pins $net]
}

# BUFFERS AT THE SRAM PIN GROUPS
# Each of these nets runs from its driver beside the write data register to pins on both output SRAMs, which
# face each other across the pin channel. A buffer at the mean place of the net's SRAM pins drives both pins
# across the channel, and the long wire ends at its input. Two SRAM pins (10 fF) and the channel wire make about
# 15 fF, where a BUFx3 gives 81 ps at SS with a 260 ps input, a third of the limit.
set buffer_cell BUFx3_ASAP7_75t_R
global_route -start_incremental
set index 0
dict for {net_name pin_names} $repairs {
  set x 0.0
  set y 0.0
  foreach name $pin_names {
    set iterm [$block findITerm $name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      error "no place for the pin $name"
    }
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set count [llength $pin_names]
  set location [list [um [expr {round($x / $count)}]] [um [expr {round($y / $count)}]]]
  insert_buffer -net [get_nets $net_name] -load_pins [get_pins $pin_names] -buffer_cell $buffer_cell \
    -location $location -buffer_name sram_slew_buffer -net_name sram_slew_net
  puts "ECO: $net_name buffered at $location for $pin_names"
  incr index
}

# Only the new cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $cells [$inst getName]]} {
    lappend added $inst
    lassign [$inst getLocation] x y
    puts [format "ECO: %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
  }
}

# TOUCHED NETS
# A net keeps its wires only if its pins and the cells on them are as they were.
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set changed [expr {![dict exists $net_snapshot $name] || [dict get $net_snapshot $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    if {![dict exists $cells $inst_name]} {
      set changed 1
      continue
    }
    lassign [dict get $cells $inst_name] master location
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
      set changed 1
    }
  }
  if {$changed} {
    lappend touched $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "ECO: [llength $added] cells added, [llength $touched] nets to route again: [join $touched {, }]"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# ROUTE
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
fill_and_check $reports ECO
save_routed_stage final
report_extracted_timing $reports
report_checks -corner slow -path_delay max -group_path_count 10 -fields {slew cap} -digits 1 > $reports/setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -fields {slew cap} -digits 1 > $reports/hold.rpt
report_clock_latency > $reports/latency.rpt
report_design_area > $reports/area.rpt

# The flow's extraction reads about 8% more capacitance than sign-off's, so this is the pessimistic reading.
# The SRAM pin check judges the layout on sign-off's extraction.
report_sram_inputs $reports/sram_inputs_after.rpt [expr {0.8 * $sram_limit}]
set over [report_sram_inputs $reports/sram_inputs_over.rpt $sram_limit]
if {$over > 0} {
  error "$over SRAM inputs above $sram_limit ps at SS after the ECO ($reports/sram_inputs_over.rpt)"
}
puts "ECO: every SRAM input within $sram_limit ps at SS with the flow's extraction"
