source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/procs.tcl

set_thread_count $threads
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_timing_libraries
read_verilog $netlist
link_design $design
read_sdc_strict $func_sdc
check_constraints [stage_dir floorplan]/check_setup.rpt

set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $site_name]] ne "NULL"} {
    break
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# OUTLINE
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]
set sram_names {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master eq $sram} {
    lappend sram_names [$inst getName]
  } else {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set sram_area [expr {[llength $sram_names] * $sram_width * $sram_height}]

# The core takes the cells and SRAMs at the starting utilization, A = area / 0.48.
# The die, with a margin m north and south that keeps the edge rails inside it,
# is held to the aspect a, so W = a (H + 2m) and W H = A, which gives H below.
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
} else {
  set core_area [expr {($cell_area + $sram_area) / $core_utilization}]
  set margins [expr {2.0 * $core_margin}]
  set height [expr {(-$margins + sqrt($margins * $margins + 4.0 * $core_area / $core_aspect)) / 2.0}]
  set best {}
  foreach core_height [list [snap_down $height $height_grid] [snap_up $height $height_grid]] {
    set core_width [expr {round($core_area / $core_height / $width_grid) * $width_grid}]
    set miss [expr {abs($core_width / ($core_height + $margins) - $core_aspect)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $core_width $core_height]
    }
  }
  lassign $best - core_width core_height
}
set die_height [expr {$core_height + 2.0 * $core_margin}]
puts [format "outline: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%, aspect %.3f" \
  $cell_area $sram_area $core_width $core_height $core_width $die_height \
  [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}] [expr {$core_width / $die_height}]]

initialize_floorplan -die_area [list 0 0 $core_width $die_height] \
  -core_area [list 0 $core_margin $core_width [expr {$core_margin + $core_height}]] -site $site_name
source $tracks_script

# SRAM GROUPS
set feedback {}
set output {}
foreach name [lsort -dictionary $sram_names] {
  if {[string match $feedback_srams $name]} {
    lappend feedback $name
  } elseif {[string match $output_srams $name]} {
    lappend output $name
  } else {
    error "SRAM $name belongs to neither group"
  }
}
if {[llength $feedback] != 4 || [llength $output] != 2} {
  error "expected 4 feedback and 2 output SRAMs, found [llength $feedback] and [llength $output]"
}

# Width of the rows that the row cut leaves in a slot between two macro edges,
# less the endcaps, which the cut does not count as row.
set endcap_width [um [[[ord::get_db] findMaster $tap_cell] getWidth]]
proc slot_rows {left right} {
  return [expr {[snap_down [expr {$right - $::macro_halo}] $::site_width]
              - [snap_up [expr {$left + $::macro_halo}] $::site_width] - 2 * $::endcap_width}]
}

# Each bank is a mirrored SRAM and an upright one with their pins facing across
# the channel. The two banks stand back to back, a small gap apart, because the
# router counts macros whose obstructions meet as hemming in their pins.
set core_top [expr {$core_margin + $core_height}]
set feedback_y [expr {$core_top - $sram_height}]
set x [snap_up $sram_west_gap $site_width]
foreach {foreign own} $feedback {
  place_macro -macro_name $foreign -location [list $x $feedback_y] -orientation MY -exact
  set edge [expr {$x + $sram_width}]
  set x [snap_up [expr {$edge + $sram_channel}] $site_width]
  while {[slot_rows $edge $x] < $min_row_width} {
    set x [expr {$x + $site_width}]
  }
  place_macro -macro_name $own -location [list $x $feedback_y] -orientation R0 -exact
  set feedback_east [expr {$x + $sram_width}]
  set x [snap_up [expr {$feedback_east + $sram_back_gap}] $site_width]
}

# The output pair sits in the south-east corner, pins facing across its channel.
set output_west_x [expr {$core_width - $sram_width}]
set x [snap_down [expr {$output_west_x - $sram_channel - $sram_width}] $site_width]
while {[slot_rows [expr {$x + $sram_width}] $output_west_x] < $min_row_width} {
  set x [expr {$x - $site_width}]
}
place_macro -macro_name [lindex $output 0] -location [list $x $core_margin] -orientation MY -exact
place_macro -macro_name [lindex $output 1] -location [list $output_west_x $core_margin] -orientation R0 -exact
set output_channel [list [expr {$x + $sram_width}] $output_west_x]
set output_west $x

# Each SRAM and its halo is a hard blockage, which keeps the global placement
# out of the halo, where the row cut leaves no rows.
set core [$block getCoreArea]
foreach name $sram_names {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max([um [$core xMin]], [um [$box xMin]] - $macro_halo)}] [expr {max([um [$core yMin]], [um [$box yMin]] - $macro_halo)}] \
    [expr {min([um [$core xMax]], [um [$box xMax]] + $macro_halo)}] [expr {min([um [$core yMax]], [um [$box yMax]] + $macro_halo)}]]
}
check_macros

# ROWS AND TAPS
tapcell -distance $tap_step -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# PINS
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spreads ports evenly, in the order given, over a stretch of one edge.
proc place_pin_run {names edge layer from to} {
  set pitch [expr {($to - $from) / [llength $names]}]
  set position [expr {$from + $pitch / 2.0}]
  foreach name $names {
    switch $edge {
      north {set location [list $position $::die_height]}
      south {set location [list $position 0]}
      west  {set location [list 0 $position]}
      east  {set location [list $::core_width $position]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# The clock enters at the centre of the north edge, the ingest east of the feedback group.
set clock_x [expr {$core_width / 2.0}]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $clock_x $die_height] -force_to_die_boundary
set north [ports_matching {s_axis_* rst_n scan_en scan_in*}]
set north_from [expr {max($feedback_east + $macro_halo, $clock_x + $pin_corner_gap)}]
place_pin_run $north north $pin_layer_vertical $north_from [expr {$core_width - $pin_corner_gap}]

# The output stream leaves below the output channel, the scan outputs below the datapath.
place_pin_run [ports_matching m_axis_*] south $pin_layer_vertical \
  [expr {[lindex $output_channel 0] + 1.0}] [expr {[lindex $output_channel 1] - 1.0}]
place_pin_run [ports_matching scan_out*] south $pin_layer_vertical \
  $pin_corner_gap [expr {$output_west - $macro_halo}]

# Pass-through pins pair up by row, two bits to a row, as the folded columns behind them.
set column_rows [expr {int(ceil([llength [ports_matching sample_bus_in*]] / 2.0))}]
set column_height [expr {$column_rows * $row_height}]
set west_base [snap_down [expr {$feedback_y + ($sram_height - $column_height) / 2.0}] $row_height]
set east_base [snap_down [expr {$core_margin + $sram_height + $macro_halo
  + ($core_height - $sram_height - $macro_halo - $column_height) / 2.0}] $row_height]
foreach {edge ports base} [list west [ports_matching sample_bus_in*] $west_base \
                                east [ports_matching sample_bus_out*] $east_base] {
  set bit 0
  foreach name $ports {
    set y [expr {$base + ($bit / 2) * $row_height + (0.25 + 0.5 * ($bit % 2)) * $row_height}]
    set x [expr {$edge eq "west" ? 0 : $core_width}]
    place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $x $y] -force_to_die_boundary
    incr bit
  }
}

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}

save_stage floorplan
