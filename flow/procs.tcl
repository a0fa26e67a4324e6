proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc stage_dir {stage} {
  set dir $::build_dir/$stage
  file mkdir $dir
  return $dir
}

proc read_timing_libraries {} {
  foreach lib [concat $::slow_libs $::macro_layout_libs] {
    read_liberty $lib
  }
  set_dont_use $::dont_use_cells
}

# Both corners, so that repair sees setup at the slow one and hold at both. The SRAM has one typical view,
# which serves both.
proc read_corner_libraries {} {
  define_corners slow fast
  foreach library [concat $::slow_libs $::macro_layout_libs] {
    read_liberty -corner slow $library
  }
  foreach library $::slow_libs {
    read_liberty -corner fast [string map {_SS_ _FF_} $library]
  }
  foreach library $::macro_layout_libs {
    read_liberty -corner fast $library
  }
}

proc load_stage {stage} {
  set_thread_count $::threads
  read_timing_libraries
  read_db $::build_dir/$stage/$::design.odb
}

proc save_stage {stage} {
  set dir [stage_dir $stage]
  write_db $dir/$::design.odb
  write_def $dir/$::design.def
}

# An unmatched object in the constraints is only a warning to the reader, so the
# object queries fail here while the file is read.
proc read_sdc_strict {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename $query strict_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [strict_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename $query {}
    rename strict_$query $query
  }
  if {$failed} {
    error "$file: $message"
  }
}

proc check_constraints {report} {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
  set stream [open $report]
  set text [read $stream]
  close $stream
  if {[regexp -line {^Warning: .*} $text warning]} {
    error "constraints: $warning (see $report)"
  }
}

# Registers, without the clock gates and the SRAMs.
proc flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    if {[$inst getOrient] ni $::sram_orientations} {
      lappend faults "$name is turned to [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name leaves the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other ne $inst && [$other isPlaced]
          && [[$other getBBox] xMin] < [$box xMax] && [[$other getBBox] xMax] > [$box xMin]
          && [[$other getBBox] yMin] < [$box yMax] && [[$other getBBox] yMax] > [$box yMin]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macros: [join $faults {; }]"
  }
  puts "macros: [llength $macros] legal"
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Every supply pin of every instance is on its net, and each net is one piece.
proc check_supplies {report_dir {placed 0}} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] supply pins are on no net, such as [join [lrange $loose 0 4] {, }]"
  }
  foreach net {VDD VSS} {
    if {$placed} {
      check_power_grid -net $net -error_file $report_dir/$net.grid.rpt
    } else {
      check_power_grid -net $net -floorplanning -error_file $report_dir/$net.grid.rpt
    }
  }
}

# Voltage source file of one rail for the drop analysis, from the bump points that the power grid stage
# wrote for sign-off.
proc write_bump_sources {net voltage path} {
  set stream [open $::build_dir/pdn/power_sources.toml]
  set sources [read $stream]
  close $stream
  if {![regexp "sources\\.$net = \\\[(\[^=\]*)\\\]\n" $sources -> points]} {
    error "no sources for $net in $::build_dir/pdn/power_sources.toml"
  }
  set stream [open $path w]
  foreach {point x y} [regexp -all -inline {\[\s*"M9",\s*([-0-9.]+),\s*([-0-9.]+)\s*\]} $points] {
    puts $stream "$x,$y,1.0,$voltage"
  }
  close $stream
}
